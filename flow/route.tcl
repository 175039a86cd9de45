# Typhoon-ACQ detailed routing
set corners {ss ff}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/routed.tcl

# Detailed routing is the longest step: give it fourteen threads, pinned so
# that a run repeats exactly (a route at another count differs).
set_thread_count 14

load_stage 5_1_grt
read_constraints constraints/func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

set start [clock seconds]
detailed_route -output_drc $reports/5_route_drc.rpt \
  -save_guide_updates -verbose 1
puts "flow: detailed route took [expr {[clock seconds] - $start}] s"

repair_antenna_rounds $reports/5_route_drc.rpt

save_stage 5_route

# timing on extracted parasitics
extract_routed $results/5_route.spef
puts [format "flow: routed, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/5_route_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/5_route_hold.rpt
