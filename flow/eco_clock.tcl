# Typhoon-ACQ clock-pin slew ECO on the routed design
#
# The specification limits the slew at the registers' clock pins at the
# typical corner, so this session loads TT alone: a session with several
# corners reads a pin's slew as the worst over all of them. The clock buffer
# that drives a pin over the margin is swapped to SLVT, one flavour faster.
# The flavours share one layout, so no cell moves and no wire changes. The
# swaps go to a list that flow/eco.tcl applies before it repairs timing, so
# that the earlier clock at those registers is timed with the rest.
set corners {tt}
set allow_slvt 1
set ::clock_tree_built 1
source flow/setup.tcl
source flow/routed.tcl

# 57 ps leaves 3 ps to the 60 ps limit.
set margin_ps 57.0

set eco_source 5_route
if {[info exists ::env(ECO_SOURCE)] && $::env(ECO_SOURCE) ne ""} {
  set eco_source $::env(ECO_SOURCE)
}
load_stage $eco_source
read_constraints constraints/func.sdc
set db [ord::get_db]
set block [ord::get_db_block]
extract_routed $results/5_2_eco_clock.spef

# The worst slew of each register clock pin, and the instance that drives it.
proc clock_pin_slews {} {
  set found {}
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set slew [expr {max([sta::time_sta_ui [$vertex slew rise max]], [sta::time_sta_ui [$vertex slew fall max]])}]
    lappend found [list $slew [get_full_name $pin]]
  }
  return [lsort -real -decreasing -index 0 $found]
}

proc driver_of {pin_name} {
  set net [get_nets -of_objects [get_pins $pin_name]]
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    return [get_cells -of_objects $pin]
  }
  return ""
}

set slews [clock_pin_slews]
puts [format "flow: worst clock-pin slew at TT %.1f ps at %s" {*}[lindex $slews 0]]
set swaps {}
set unmended {}
foreach entry $slews {
  lassign $entry slew pin_name
  if {$slew <= $margin_ps} {
    break
  }
  set driver [driver_of $pin_name]
  if {$driver eq ""} {
    lappend unmended "$pin_name (no driver)"
    continue
  }
  set name [get_full_name $driver]
  set inst [$block findInst $name]
  if {[dict exists $swaps $name]} {
    continue
  }
  if {[regexp {^BUF.*_ASAP7_75t_SL$} [[$inst getMaster] getName]]} {
    # already SLVT: the larger sizes below
    continue
  }
  if {![regexp {^(BUF.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base]} {
    lappend unmended "$pin_name ([[$inst getMaster] getName])"
    continue
  }
  dict set swaps $name [$db findMaster ${base}_ASAP7_75t_SL]
  puts [format "flow: %s has %.1f ps at TT; its driver %s goes to SLVT" $pin_name $slew $name]
}
dict for {name master} $swaps {
  [$block findInst $name] swapMaster $master
}
set after [lindex [clock_pin_slews] 0]
puts [format "flow: %d clock buffers to SLVT; worst clock-pin slew at TT now %.1f ps at %s" [dict size $swaps] {*}$after]

# A buffer that leaves a pin over the margin as SLVT gets a larger SLVT
# buffer: the first of these sizes that brings every register clock pin of
# its net under the margin on the same wires. On route-g the leaf driving
# 30 registers over 16 um read 60.6 ps as BUFx8 SLVT and 54.9 ps as BUFx12f
# (probes on route-g). The larger sizes have wider footprints, so flow/eco_apply.tcl
# places such a buffer again, with every other cell locked, and the held
# route routes its input and output nets afresh.
set upsizes {BUFx10 BUFx12f BUFx16f BUFx24}
proc net_clock_pin_slew {driver} {
  set worst 0.0
  set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set vertex [lindex [$pin vertices] 0]
    set worst [expr {max($worst, [sta::time_sta_ui [$vertex slew rise max]], [sta::time_sta_ui [$vertex slew fall max]])}]
  }
  return $worst
}
set resized 0
set resized_names [dict create]
foreach entry [clock_pin_slews] {
  lassign $entry slew pin_name
  if {$slew <= $margin_ps} {
    break
  }
  set driver [driver_of $pin_name]
  if {$driver eq ""} {
    continue
  }
  set name [get_full_name $driver]
  set inst [$block findInst $name]
  if {[dict exists $resized_names $name]} {
    continue
  }
  # a driver that is no buffer is listed as not mended above
  if {![regexp {^(BUFx(\d+)f?)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base size]} {
    continue
  }
  dict set resized_names $name 1
  set chosen ""
  foreach larger $upsizes {
    regexp {\d+} $larger larger_size
    if {$larger_size <= $size} { continue }
    $inst swapMaster [$db findMaster ${larger}_ASAP7_75t_SL]
    set reached [net_clock_pin_slew $driver]
    if {$reached <= $margin_ps} {
      set chosen ${larger}_ASAP7_75t_SL
      break
    }
  }
  if {$chosen eq ""} {
    $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
    lappend unmended "$pin_name (no size up to BUFx24 brings it under $margin_ps ps)"
    continue
  }
  dict set swaps $name [$db findMaster $chosen]
  incr resized
  puts [format "flow: %s has %.1f ps at TT with %s SLVT; its driver %s becomes %s, %.1f ps" \
    $pin_name $slew $base $name $chosen $reached]
}
if {$resized > 0} {
  set after [lindex [clock_pin_slews] 0]
  puts [format "flow: %d clock buffers resized; worst clock-pin slew at TT now %.1f ps at %s" $resized {*}$after]
}
foreach item $unmended {
  puts "flow: not mended: $item"
}

set handle [open $results/5_2_eco_clock_swaps.txt w]
dict for {name master} $swaps {
  puts $handle "$name [$master getName]"
}
close $handle
puts "flow: [dict size $swaps] swaps written to $results/5_2_eco_clock_swaps.txt"
