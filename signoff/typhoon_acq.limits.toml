# Typhoon-ACQ sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"

# planned size, from the first synthesis at E = 2
cells = 100000

[limits]
# 3% at 1.25 times peak-workload power; static drop scales with current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# SRAM power for the drop analysis. The specification takes 3, 2 and 1.5 mW
# per SRAM at full access rate. The SRAM views already charge 1.345 pJ on each
# clock edge, 2.86 mW at 1.0625 GHz before any data pin, and this figure is
# added to that. A 256x128 therefore gets the 0.14 mW that brings it to 3 mW at
# full rate. The 256x64 and 256x32 are not listed, since their views already
# exceed 2 and 1.5 mW there and sign-off takes only figures above zero.
[power.macro_mw]
fakeram_256x128 = 0.14

# core clock, 1.0625 GHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

# register port clock, 125 MHz, asynchronous to the core
[[timing.clock]]
name = "clk_reg"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.008, 0.028]

# scan shift, 100 MHz on both clock ports
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# samples in, west edge
[[timing.port]]
name = "smp_in_*"
modes = ["func"]
input_ns = [0.0, 0.330]

# samples out, east edge
[[timing.port]]
name = "smp_out_*"
modes = ["func"]
output_ns = [0.0, 0.375]

# seeds, east edge
[[timing.port]]
name = "seed_*"
modes = ["func"]
output_ns = [0.0, 0.425]

# descriptors, north edge
[[timing.port]]
name = "dsc_*"
modes = ["func"]
input_ns = [0.0, 0.520]
output_ns = [0.0, 0.520]

# register port, clk_reg
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every other port in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.375]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# throughput: 12 symbols every cycle with samples valid every cycle
[[goal]]
figure = "bench_symbols_per_cycle"
min = 12.0

# outline fixed at RTL freeze: 235.44 x 196.56 um, 1.2:1 from 53% utilization
[[goal]]
figure = "die_area_um2"
max = 46279.0
