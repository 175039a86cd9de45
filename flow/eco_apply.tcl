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
set handle [open $results/5_2_eco_swaps.txt]
set count 0
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} { continue }
  lassign [split [string trim $line]] name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 60 "no instance $name or master $master_name for a swap"
  }
  $inst swapMaster $master
  incr count
}
close $handle
puts "flow: $count swaps applied to $eco_source"
write_def $results/${eco_target}_before.def

# read the hold endpoints that get a delay cell
set handle [open $results/${eco_source}_hold_cells.txt]
set hold_pins {}
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] ne ""} {
    lappend hold_pins [string trim $line]
  }
}
close $handle
if {!$delay_cells || [llength $hold_pins] == 0} {
  puts "flow: [llength $hold_pins] hold endpoints listed, no delay cells inserted, the wires stay as routed"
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
  if {[$inst getPlacementStatus] eq "PLACED"} {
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
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
puts "flow: [llength $new_cells] delay cells placed"

# Route again only the nets that the delay cells split.
set changed [dict create]
foreach inst $new_cells {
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

