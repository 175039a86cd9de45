# Typhoon-ACQ global routing
set corners {ss ff}
set allow_slvt 1
set ::clock_tree_built 1
source flow/setup.tcl

load_stage 4_cts
read_constraints constraints/func.sdc

# Free the scan enable, so that hold repair also covers the shift paths.
# Shift runs at 100 MHz and is timed in its own mode, so its setup at the
# core period means nothing.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_wire_rc -clock -layer M5

# Ask 20 ps more hold of the core inputs than sign-off does. This session sets
# the ports' reference to one mean clock arrival for both corners, while
# sign-off takes it per corner, and read the sample inputs 9 ps better than
# sign-off at SS (run route-a).
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk_core]
set_input_delay {*}$core_side -min -20 [get_ports {smp_in_valid smp_in_data[*] dsc_valid dsc_data[*]}]

# Signals stay on M2 to M7, and M8 and M9 carry the supply. M2 and M3 are
# derated a little more than the rest, since the cell pins and the followpin
# vias crowd them. At 0.45 (run grt-a) the overflow took 30 rounds to clear,
# and the detours cost 130 ps of setup against a five-round route.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.30
set_global_routing_layer_adjustment M4-M7 0.20

# Route the most critical tenth of the nets first and give long nets the
# upper layers.
set start [clock seconds]
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_grt_congestion.rpt \
  -critical_nets_percentage 10 -resistance_aware -verbose
puts "flow: global route took [expr {[clock seconds] - $start}] s"

# repair on the global route's parasitics
estimate_parasitics -global_routing
puts [format "flow: at global route, setup WNS %.1f ps, hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# The slew margin covers the detours of detailed routing: the test-mode tree
# came out 70% over its global-route estimate in run route-a.
# Free test_mode for the design-rule repair only. repair_design skips a net
# held constant by case analysis, which left the test-mode tree 220 ps over
# the slew limit after routing (run route-a), while timing with test_mode free
# opens paths from the reset pins that exist only in test mode.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 30 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
free_flop_sizing
repair_timing -setup -setup_margin 0 -repair_tns 100
bar_flop_sizing

# Let hold repair use the platform's delay cells, which give in one cell what
# takes three plain buffers. The margin covers what detailed routing takes:
# a scan hop left at +8.1 ps here ended at -1.2 ps at FF after routing and
# extraction (runs grt-d and signoff-d).
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 12 -max_buffer_percent 10
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
detailed_placement
check_placement -verbose

# reroute what the repair moved
global_route -start_incremental
global_route -end_incremental -congestion_report_file $reports/5_1_grt_incremental.rpt

# Fix antenna faults with diodes now, so that detailed routing starts clean.
repair_antennas -iterations 5 -ratio_margin 10
check_placement -verbose

# reports
estimate_parasitics -global_routing
puts [format "flow: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/5_1_grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/5_1_grt_hold.rpt
report_design_area

# supply pins of the cells that repair added
global_connect

save_stage 5_1_grt
