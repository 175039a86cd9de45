# Typhoon-ACQ ECO edits on the route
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
set eco_source [setting ECO_SOURCE 5_route]
set eco_target [setting ECO_TARGET 5_2_eco]
set delay_cells [setting ECO_DELAY_CELLS 0]

load_stage $eco_source
set db [ord::get_db]
set block [ord::get_db_block]

# Apply the flavour swaps that flow/eco.tcl chose. The database's names keep
# their brackets escaped, so each line is split as text, not read as a list.
# A swap to a master of another width (a clock buffer made larger for its
# pins' slew by flow/eco_clock.tcl) is a resize: that cell is placed again and
# its nets are routed afresh below.
set handle [open $results/5_2_eco_swaps.txt]
set count 0
set resized {}
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} { continue }
  lassign [split [string trim $line]] name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 60 "no instance $name or master $master_name for a swap"
  }
  if {[$master getWidth] != [[$inst getMaster] getWidth]} {
    lappend resized $inst
  }
  $inst swapMaster $master
  incr count
}
close $handle
puts "flow: $count swaps applied to $eco_source, [llength $resized] of them to another width"
write_def $results/${eco_target}_before.def

# read the loads that flow/eco.tcl split off for their slew, one group a net
set slew_groups [dict create]
set handle [open $results/${eco_source}_slew_splits.txt]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} { continue }
  if {![regexp {^(\d+) (\S+)$} [string trim $line] -> group pin_name]} {
    utl::error FLW 68 "unparsed line in ${eco_source}_slew_splits.txt: $line"
  }
  dict lappend slew_groups $group $pin_name
}
close $handle

# read the hold endpoints that get a delay cell
set handle [open $results/${eco_source}_hold_cells.txt]
set hold_pins {}
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne ""} {
    lappend hold_pins [string trim $line]
  }
}
close $handle
if {!$delay_cells} {
  set hold_pins_listed [llength $hold_pins]
  set hold_pins {}
} else {
  set hold_pins_listed [llength $hold_pins]
}
if {[llength $hold_pins] == 0 && [dict size $slew_groups] == 0 && [llength $resized] == 0} {
  puts "flow: $hold_pins_listed hold endpoints listed, no delay cells inserted, no slew edit, the wires stay as routed"
  save_stage $eco_target
  close [open $results/${eco_target}_changed_nets.txt w]
  write_def $results/${eco_target}_after.def
  set handle [open $results/${eco_target}_markers.txt w]
  puts $handle 0
  close $handle
  exit
}

# Place one delay cell ahead of each listed endpoint, with every other cell
# locked, so that only the new cells move. A cell goes beside the pin, not the
# instance's origin, since an SRAM's pins lie up to 60 um from its corner and
# a delay cell there took 209 ps at SS into a long wire (run eco-k).
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
unset_dont_use [get_lib_cells HB1xp67_ASAP7_75t_R]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $resized} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set new_cells {}
set index 0
foreach name $hold_pins {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2000.0}]
  insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -net $net -load_pins $pin \
    -location [list $x $y] \
    -buffer_name eco_hold_$index -net_name eco_hold_net_$index
  foreach iterm [[[sta::sta_to_db_pin $pin] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend new_cells [$iterm getInst]
    }
  }
  incr index
}
# a BUFx6f SLVT at the centre of each group of loads split off for slew
set slew_cells {}
dict for {group pin_names} $slew_groups {
  set pins [get_pins $pin_names]
  set net [get_nets -of_objects [lindex $pins 0]]
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2000.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2000.0}]
  }
  set n [llength $pins]
  insert_buffer -buffer_cell BUFx6f_ASAP7_75t_SL -net $net -load_pins $pins \
    -location [list [expr {$sum_x / $n}] [expr {$sum_y / $n}]] \
    -buffer_name eco_slew_$group -net_name eco_slew_net_$group
  # insert_buffer may number the name that it is given, so the new cell is
  # found as the driver of the loads' net
  set cell ""
  foreach iterm [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set cell [$iterm getInst]
    }
  }
  if {$cell eq "" || [[$cell getMaster] getName] ne "BUFx6f_ASAP7_75t_SL"} {
    utl::error FLW 69 "no BUFx6f_ASAP7_75t_SL drives [get_full_name [lindex $pins 0]] after the insertion"
  }
  lappend slew_cells $cell
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
puts "flow: [llength $new_cells] delay cells, [llength $slew_cells] slew buffers and [llength $resized] resized cells placed"

# Route again only the nets that the new and the resized cells touch.
set changed [dict create]
foreach inst [concat $new_cells $slew_cells $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "flow: [dict size $changed] nets to route"

# Hand the edits to the held route of flow/eco_route.tcl.
save_stage ${eco_target}_cells
set handle [open $results/${eco_target}_changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $handle $name
}
close $handle
close [open $results/${eco_target}_reroute_nets.txt w]
file delete -force $results/${eco_target}_markers.txt $results/${eco_target}_blockages.txt $results/${eco_target}_round_nets.txt

