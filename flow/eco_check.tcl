# Typhoon-ACQ router's check of the held route, in a session of its own
#
# The detailed router does not apply the corner-spacing and end-of-line rules
# between its new wires and the held nets' special shapes, and sign-off's
# routing check found 41 such markers on the first held route (run
# signoff-j). This session reads the route with every net regular again,
# runs the router's checker on the whole die, and hands the nets of each
# marker at a new net to a further round of flow/eco_route.tcl, which routes
# them afresh with all other wires held. With no such marker it finishes the
# stage.
set corners {ss ff}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/routed.tcl
set_thread_count 8

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set eco_target [setting ECO_TARGET 5_2_eco]
set round [setting ECO_ROUND 1]

load_stage ${eco_target}_route
set block [ord::get_db_block]

proc read_names {file} {
  set names {}
  set handle [open $file]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] ne ""} {
      lappend names [string trim $line]
    }
  }
  close $handle
  return $names
}
set changed [dict create]
foreach name [read_names $results/${eco_target}_changed_nets.txt] {
  dict set changed $name 1
}

# The checker's report names each marker's nets as the database does.
set drc_report $reports/${eco_target}_check_$round.rpt
set start [clock seconds]
drt::check_drc -output_file $drc_report
set handle [open $drc_report]
set text [read $handle]
close $handle
puts "flow: the router's checker took [expr {[clock seconds] - $start}] s"

# Sort the markers. Each that names a net of this round beside another net
# sends the nets of this round that it names to the next round, which keeps
# them off the marker's place by a blockage (flow/eco_route.tcl). The other
# net keeps its wire, so that no untouched wire moves for a marker. One that
# names a single new net cannot be mended so and is counted; the rest lie
# between untouched wires.
set round_nets [dict create]
foreach name [read_names $results/${eco_target}_round_nets.txt] {
  dict set round_nets $name 1
}
# A marker at exactly the place of an earlier one shows that the blockage
# could not move the net of the ECO, whose wire end is bound there by its
# pin (run eco-m, round 4). It sends the net beside it too, which the next
# round routes as a regular net, so that the router applies the rule between
# the two.
set earlier [dict create]
set block_file $results/${eco_target}_blockages.txt
if {[file exists $block_file]} {
  foreach line [read_names $block_file] {
    dict set earlier [join $line " "] 1
  }
}
set reroute {}
set places {}
set again 0
set beside 0
set new_alone 0
set untouched 0
set current_type ""
set names {}
foreach line [split $text "\n"] {
  if {[regexp {^violation type:\s*(.*)$} $line -> type]} {
    set current_type [string trim $type]
    continue
  }
  if {[regexp {^\s*srcs:} $line]} {
    set names {}
    foreach source [regexp -all -inline {net:\S+} $line] {
      set name [string range $source 4 end]
      if {$name ni $names} {
        lappend names $name
      }
    }
    continue
  }
  if {![regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
        -> x1 y1 x2 y2 layer]} {
    continue
  }
  set new {}
  set now {}
  foreach name $names {
    if {[dict exists $changed $name]} {
      lappend new $name
    }
    if {[dict exists $round_nets $name]} {
      lappend now $name
    }
  }
  if {[llength $new] == 0} {
    incr untouched
    continue
  }
  if {[llength $names] == 1} {
    incr new_alone
    puts "flow: $current_type marker on one new net alone: [join $names { }]"
    continue
  }
  incr beside
  # A marker between new nets of earlier rounds alone sends them all.
  if {[llength $now] == 0} {
    set now $new
  }
  if {[dict exists $earlier [join [list $layer $x1 $y1 $x2 $y2] " "]]} {
    incr again
    set now $names
  }
  foreach name $now {
    if {$name ni $reroute} {
      lappend reroute $name
    }
  }
  lappend places [list $layer $x1 $y1 $x2 $y2]
  puts "flow: $current_type marker on $layer at $x1 $y1 between [join $names { and }]"
}
puts "flow: checker markers: $beside at a new net beside another ($again at the place of an earlier one),\
  $new_alone on one new net alone, $untouched between untouched nets"

if {[llength $reroute] > 0} {
  set handle [open $results/${eco_target}_reroute_nets.txt w]
  foreach name [lsort $reroute] {
    puts $handle $name
  }
  close $handle
  set handle [open $results/${eco_target}_blockages.txt a]
  foreach place $places {
    puts $handle $place
  }
  close $handle
  set handle [open $results/${eco_target}_markers.txt w]
  puts $handle $beside
  close $handle
  puts "flow: [llength $reroute] nets to route again in the next round: [join $reroute { }]"
  exit
}

set faults [check_antennas]
if {$faults > 0} {
  utl::error FLW 63 "$faults antenna faults after the held route"
}
save_stage $eco_target
write_def $results/${eco_target}_after.def
puts "flow: [dict size $changed] nets routed again, listed in $results/${eco_target}_changed_nets.txt"

# time the new route on its own extraction, with the constraints read after
# it, as in flow/eco.tcl
extract_routed $results/$eco_target.spef
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
puts [format "flow: after the delay cells, setup WNS %.1f ps, hold WNS %.1f ps" $setup $hold]
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/${eco_target}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/${eco_target}_hold.rpt
set handle [open $results/${eco_target}_markers.txt w]
puts $handle 0
close $handle
