include = "signoff/typhoon_acq.limits.toml"
design = "design.json"
patience = 4

# The logic checks can run early on another stage's database:
# signoff run ... -D final=4_cts --only crossings,structure
[vars]
final = "6_final"

[files]
synth = "build/typhoon_acq/1_synth.v"
odb = "build/typhoon_acq/$final.odb"
gds = "build/typhoon_acq/$final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs, with the project's behavioural models for simulation
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by placement in the flow, so the RTL and the synthesized netlist have no chains"

# Power is averaged over the part of the workload run in which both sides
# carry bursts, from the first burst word at smp_out to the end of the last
# one at smp_in. The run prints these ends as FIGURE smp_out_burst_start_ns
# and smp_in_burst_end_ns (make power-span compares them with these).
[power]
from_ns = 3248.802
to_ns = 8774.354

# Bump feed points, eight along each M9 strap under a 16 um pad, copied from
# build/flow/reports/power_sources.toml of the power grid stage
sources.VDD = [["M9", 41.592, 16.280], ["M9", 41.592, 18.280], ["M9", 41.592, 20.280], ["M9", 41.592, 22.280], ["M9", 41.592, 24.280], ["M9", 41.592, 26.280], ["M9", 41.592, 28.280], ["M9", 41.592, 30.280], ["M9", 41.592, 116.280], ["M9", 41.592, 118.280], ["M9", 41.592, 120.280], ["M9", 41.592, 122.280], ["M9", 41.592, 124.280], ["M9", 41.592, 126.280], ["M9", 41.592, 128.280], ["M9", 41.592, 130.280], ["M9", 95.352, 66.280], ["M9", 95.352, 68.280], ["M9", 95.352, 70.280], ["M9", 95.352, 72.280], ["M9", 95.352, 74.280], ["M9", 95.352, 76.280], ["M9", 95.352, 78.280], ["M9", 95.352, 80.280], ["M9", 95.352, 166.280], ["M9", 95.352, 168.280], ["M9", 95.352, 170.280], ["M9", 95.352, 172.280], ["M9", 95.352, 174.280], ["M9", 95.352, 176.280], ["M9", 95.352, 178.280], ["M9", 95.352, 180.280], ["M9", 149.112, 16.280], ["M9", 149.112, 18.280], ["M9", 149.112, 20.280], ["M9", 149.112, 22.280], ["M9", 149.112, 24.280], ["M9", 149.112, 26.280], ["M9", 149.112, 28.280], ["M9", 149.112, 30.280], ["M9", 138.360, 16.280], ["M9", 138.360, 18.280], ["M9", 138.360, 20.280], ["M9", 138.360, 22.280], ["M9", 138.360, 24.280], ["M9", 138.360, 26.280], ["M9", 138.360, 28.280], ["M9", 138.360, 30.280], ["M9", 149.112, 116.280], ["M9", 149.112, 118.280], ["M9", 149.112, 120.280], ["M9", 149.112, 122.280], ["M9", 149.112, 124.280], ["M9", 149.112, 126.280], ["M9", 149.112, 128.280], ["M9", 149.112, 130.280], ["M9", 138.360, 116.280], ["M9", 138.360, 118.280], ["M9", 138.360, 120.280], ["M9", 138.360, 122.280], ["M9", 138.360, 124.280], ["M9", 138.360, 126.280], ["M9", 138.360, 128.280], ["M9", 138.360, 130.280], ["M9", 192.120, 66.280], ["M9", 192.120, 68.280], ["M9", 192.120, 70.280], ["M9", 192.120, 72.280], ["M9", 192.120, 74.280], ["M9", 192.120, 76.280], ["M9", 192.120, 78.280], ["M9", 192.120, 80.280], ["M9", 192.120, 166.280], ["M9", 192.120, 168.280], ["M9", 192.120, 170.280], ["M9", 192.120, 172.280], ["M9", 192.120, 174.280], ["M9", 192.120, 176.280], ["M9", 192.120, 178.280], ["M9", 192.120, 180.280]]
sources.VSS = [["M9", 46.968, 66.280], ["M9", 46.968, 68.280], ["M9", 46.968, 70.280], ["M9", 46.968, 72.280], ["M9", 46.968, 74.280], ["M9", 46.968, 76.280], ["M9", 46.968, 78.280], ["M9", 46.968, 80.280], ["M9", 36.216, 66.280], ["M9", 36.216, 68.280], ["M9", 36.216, 70.280], ["M9", 36.216, 72.280], ["M9", 36.216, 74.280], ["M9", 36.216, 76.280], ["M9", 36.216, 78.280], ["M9", 36.216, 80.280], ["M9", 46.968, 166.280], ["M9", 46.968, 168.280], ["M9", 46.968, 170.280], ["M9", 46.968, 172.280], ["M9", 46.968, 174.280], ["M9", 46.968, 176.280], ["M9", 46.968, 178.280], ["M9", 46.968, 180.280], ["M9", 36.216, 166.280], ["M9", 36.216, 168.280], ["M9", 36.216, 170.280], ["M9", 36.216, 172.280], ["M9", 36.216, 174.280], ["M9", 36.216, 176.280], ["M9", 36.216, 178.280], ["M9", 36.216, 180.280], ["M9", 89.976, 16.280], ["M9", 89.976, 18.280], ["M9", 89.976, 20.280], ["M9", 89.976, 22.280], ["M9", 89.976, 24.280], ["M9", 89.976, 26.280], ["M9", 89.976, 28.280], ["M9", 89.976, 30.280], ["M9", 89.976, 116.280], ["M9", 89.976, 118.280], ["M9", 89.976, 120.280], ["M9", 89.976, 122.280], ["M9", 89.976, 124.280], ["M9", 89.976, 126.280], ["M9", 89.976, 128.280], ["M9", 89.976, 130.280], ["M9", 143.736, 66.280], ["M9", 143.736, 68.280], ["M9", 143.736, 70.280], ["M9", 143.736, 72.280], ["M9", 143.736, 74.280], ["M9", 143.736, 76.280], ["M9", 143.736, 78.280], ["M9", 143.736, 80.280], ["M9", 143.736, 166.280], ["M9", 143.736, 168.280], ["M9", 143.736, 170.280], ["M9", 143.736, 172.280], ["M9", 143.736, 174.280], ["M9", 143.736, 176.280], ["M9", 143.736, 178.280], ["M9", 143.736, 180.280], ["M9", 197.496, 16.280], ["M9", 197.496, 18.280], ["M9", 197.496, 20.280], ["M9", 197.496, 22.280], ["M9", 197.496, 24.280], ["M9", 197.496, 26.280], ["M9", 197.496, 28.280], ["M9", 197.496, 30.280], ["M9", 186.744, 16.280], ["M9", 186.744, 18.280], ["M9", 186.744, 20.280], ["M9", 186.744, 22.280], ["M9", 186.744, 24.280], ["M9", 186.744, 26.280], ["M9", 186.744, 28.280], ["M9", 186.744, 30.280], ["M9", 197.496, 116.280], ["M9", 197.496, 118.280], ["M9", 197.496, 120.280], ["M9", 197.496, 122.280], ["M9", 197.496, 124.280], ["M9", 197.496, 126.280], ["M9", 197.496, 128.280], ["M9", 197.496, 130.280], ["M9", 186.744, 116.280], ["M9", 186.744, 118.280], ["M9", 186.744, 120.280], ["M9", 186.744, 122.280], ["M9", 186.744, 124.280], ["M9", 186.744, 126.280], ["M9", 186.744, 128.280], ["M9", 186.744, 130.280]]

# clock-domain crossings, all in the register bridge and the reset trees
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_rst_core_sync.stage_1", "u_rst_core_sync.stage_2"]
reason = "the core reset pin clears the core reset synchronizer asynchronously and is released through it"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_rst_reg_sync.stage_1", "u_rst_reg_sync.stage_2"]
reason = "the register-port reset pin clears its synchronizer asynchronously and is released through it"

[[crossing]]
scheme = "reset"
from = ["rst_core_stage[1]", "rst_reg_stage[1]"]
reason = "each domain's synchronous reset reaches the bridge on the other clock only through a sync_2ff, which blocks new transfers while either side is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.req_level", "u_bridge.ack_level"]
reason = "the bridge hands over one request level and one acknowledge level, each through a sync_2ff"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.hold_we", "u_bridge.hold_addr", "u_bridge.hold_wdata"]
to = ["u_bridge.acc_we", "u_bridge.acc_addr", "u_bridge.acc_wdata"]
reason = "address, data and direction are held on clk_reg from before the request level rises until the acknowledge returns, and clk_core loads them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.rdata_hold"]
to = ["u_bridge.rdata_flop"]
reason = "read data is held on clk_core from before the acknowledge level rises, and clk_reg loads it only once the synchronized acknowledge is seen"

# code that no input reaches
[[coverage.exclude]]
module = "acq_burst_in"
text = ["default: begin"]
reason = "the state register is only ever loaded with the six named states, so codes 6 and 7 never occur"

[[coverage.exclude]]
module = "acq_burst_out"
text = ["end else if (last_train && !seed_aided) begin", "end else if (seed_late) begin", "if (last_train && !seed_aided) begin"]
reason = "late seed: the solution is ready 108 cycles (2 + L_CORR + L_EST + L_SOLVE + 1) after word w0 + 63 is sampled, that word reaches the line output D - 2 >= 190 cycles after it, and a hit waits while the solver is busy"

[[coverage.exclude]]
module = "acq_state"
text = ["assign ld_go_onu = ld_wait ? ld_wait_onu : ld_onu;", "if (!ld_wait) begin"]
reason = "ld_req is tstart one cycle later, and tstart clears tracking, so no write-back falls in the cycle of a load and ld_wait is never set"

[[coverage.exclude]]
module = "acq_state"
text = ["default: host_rdata <= 128'd0;"]
reason = "the register file accepts MEM_CMD only for memories 0 to 2 and keeps MEM_SEL while a command is busy, so the captured selection is never 3"

[[coverage.exclude]]
module = "acq_track"
text = ["theta <= take ? f12_start : 32'd0;"]
reason = "trk_start comes only with a valid line word while trk_run is 1, so take is 1 whenever trk_start is"

[[coverage.exclude]]
module = "acq_track"
text = ["rows_entry <= forward ? {new_im, new_re} : kept_entry;"]
reason = "block captures are at least 4 cycles apart, so an entry is written 3 or more cycles before the next update registers it and the forward never carries data; it keeps rows_entry equal to the entry in M in every cycle"
