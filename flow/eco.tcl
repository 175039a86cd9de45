# Typhoon-ACQ timing ECO on the routed design
set corners {ss ff}
set allow_slvt 1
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
# Margins that the swaps aim for on the routed database's own extraction.
# Setup: 15 ps, so that a path keeps about one cell's delay beyond sign-off's
# uncertainty. Hold: 8 ps, since flat timing at a top can read a block's
# internal hold some picoseconds worse than the block's own timing; the swaps
# reach what one flavour step on the path's own cells can give.
set eco_hold_margin [setting ECO_HOLD_MARGIN 8]
set eco_setup_margin [setting ECO_SETUP_MARGIN 15]
# Delay cells: 12 ps, so that the scan hops that no swap can slow keep 4 ps
# more than the swaps' aim.
set eco_delay_margin [setting ECO_DELAY_MARGIN 12]

load_stage $eco_source
set block [ord::get_db_block]

proc report_slack {label} {
  puts [format "flow: %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
}

# Apply the clock buffers' swaps that flow/eco_clock.tcl chose at TT first,
# so that the repair below times their registers' earlier clock.
set clock_swaps {}
set handle [open $results/5_2_eco_clock_swaps.txt]
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq ""} { continue }
  lassign [split [string trim $line]] name master_name
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 61 "no instance $name or master $master_name for a clock buffer swap"
  }
  $inst swapMaster $master
  lappend clock_swaps $name $master_name
}
close $handle
puts "flow: [expr {[llength $clock_swaps] / 2}] clock buffers swapped to SLVT for the clock-pin slew"

# Time on parasitics extracted from the routed wires. The constraints are
# read after the extraction, as sign-off reads them: their port budgets count
# from the mean clock arrival at the registers when they are read, and read
# ahead of it they took the clock estimates of the placement. On route-g
# that read the input path of dsc_data[5] at +3.5 ps after the swaps, where
# sign-off read -8.1 ps (runs eco-q and signoff-o).
extract_routed $results/$eco_source.spef
read_constraints constraints/func.sdc
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
report_slack "routed, before the ECO"

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
unset_case_analysis [get_ports test_mode]
set slew_misses [sta::max_slew_violation_count]
set_case_analysis 0 [get_ports test_mode]
puts "flow: $slew_misses pins over their slew limit"

# Pass a clean route through unchanged.
# The swaps are written to a list that flow/eco_apply.tcl makes on a fresh
# copy of the route, because extract_parasitics drops the router's patches
# from this session's database (sign-off's routing check on run eco-c).
set swaps $clock_swaps
proc write_swaps {} {
  global results swaps
  set handle [open $results/5_2_eco_swaps.txt w]
  foreach {name master} $swaps {
    puts $handle "$name $master"
  }
  close $handle
  puts "flow: [expr {[llength $swaps] / 2}] swaps written to $results/5_2_eco_swaps.txt"
}

if {$setup_wns >= $eco_setup_margin && $hold_wns >= max($eco_hold_margin, $eco_delay_margin) && $slew_misses == 0} {
  puts "flow: nothing to repair, the ECO makes no edit"
  write_swaps
  close [open $results/${eco_source}_hold_cells.txt w]
  close [open $results/${eco_source}_slew_splits.txt w]
  exit
}

# The cells of a path's data part, from its startpoint on. A path also holds
# the clock network ahead of the startpoint, whose buffers must keep their
# flavour, since each of them clocks many other registers.
set clock_ports [lmap port [get_ports {clk_core clk_reg}] {get_full_name $port}]
proc data_path_cells {path_end {with_launch 0}} {
  set cells [dict create]
  set started 0
  set pins [[$path_end path] pins]
  if {[get_full_name [lindex $pins 0]] eq [get_full_name [$path_end pin]]} {
    set pins [lreverse $pins]
  }
  foreach pin $pins {
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {!$started} {
      if {$name eq "" && [get_full_name $pin] ni $::clock_ports} {
        set started 1
      } elseif {$name ne "" && [regexp {^(DFF|SDF|fakeram)} [get_property $inst ref_name]]} {
        set started 1
        if {$with_launch && [regexp {^SDFH} [get_property $inst ref_name]]} {
          dict set cells $name $inst
        }
      }
      continue
    }
    if {$name ne ""} {
      dict set cells $name $inst
    }
  }
  return $cells
}

# Swap the LVT and RVT cells of every path within the setup margin to SLVT,
# the launching scan flop included: SDFHx1 LVT takes 85 ps from clock to QN at
# SS, and its SLVT flavour is faster (run grt-d).
# The flavours share one layout, so no cell moves and no wire changes, and
# the extracted parasitics stay valid. A cell with less than the hold margin
# on its own pins stays, so that no hold path gets faster. Rerouting repairs
# did not converge (runs eco-a and eco-b), so this is the default.
proc swap_to_slvt {setup_margin hold_margin} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  # Collect the cells first: a swap or a slack query renews the timing and
  # frees the paths that are still being read.
  set candidates [dict create]
  set paths [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $setup_margin]
  foreach path_end $paths {
    dict for {name inst} [data_path_cells $path_end 1] {
      set cell [sta::sta_to_db_inst $inst]
      if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$cell getMaster] getName] -> base]} { continue }
      # A delay cell on a setup path may go faster too, where the hold
      # check below leaves it the hold margin: on route-g an input port's
      # path held two HB4xp67 RVT from the hold repair and missed setup.
      if {[regexp {^ICG} $base]} { continue }
      set fast [$db findMaster ${base}_ASAP7_75t_SL]
      if {$fast ne "NULL"} {
        dict set candidates $name [list $fast $inst]
      }
    }
  }

  # Leave out every cell with less than the hold margin on its output.
  set chosen {}
  dict for {name entry} $candidates {
    lassign $entry fast inst
    set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
    if {[get_property $output slack_min] >= $hold_margin} {
      lappend chosen $inst $fast
    }
  }
  foreach {inst fast} $chosen {
    set cell [sta::sta_to_db_inst $inst]
    $cell swapMaster $fast
    lappend ::swaps [$cell getName] [$fast getName]
  }
  return [expr {[llength $chosen] / 2}]
}

# Slow the cells of every path under the hold margin by one flavour (SLVT to
# LVT, LVT to RVT), where the cell keeps the setup margin on its output. The
# launching scan flop is one of them: a scan hop from QN straight to the next
# SI has no other cell (run signoff-d).
proc swap_for_hold {setup_margin hold_margin} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set slower {SL L L R}
  set candidates [dict create]
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $hold_margin]
  foreach path_end $paths {
    dict for {name inst} [data_path_cells $path_end 1] {
      set cell [sta::sta_to_db_inst $inst]
      if {![regexp {^(.*)_ASAP7_75t_(SL|L)$} [[$cell getMaster] getName] -> base flavour]} { continue }
      if {[regexp {^ICG} $base]} { continue }
      set slow [$db findMaster ${base}_ASAP7_75t_[dict get $slower $flavour]]
      if {$slow ne "NULL"} {
        dict set candidates $name [list $slow $inst]
      }
    }
  }
  set chosen {}
  dict for {name entry} $candidates {
    lassign $entry slow inst
    set output [lindex [get_pins -of_objects $inst -filter "direction == output"] 0]
    if {[get_property $output slack_max] >= $setup_margin} {
      lappend chosen $inst $slow
    }
  }
  foreach {inst slow} $chosen {
    set cell [sta::sta_to_db_inst $inst]
    $cell swapMaster $slow
    lappend ::swaps [$cell getName] [$slow getName]
  }
  return [expr {[llength $chosen] / 2}]
}

for {set round 1} {$round <= 6} {incr round} {
  set swapped [swap_to_slvt $eco_setup_margin $eco_hold_margin]
  report_slack "round $round of Vt swaps, $swapped cells to SLVT"
  if {$swapped == 0} {
    break
  }
}

# Several swapped cells on one short path can together take more than the
# hold margin, so mend what hold the swaps took.
for {set round 1} {$round <= 6} {incr round} {
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] >= $eco_hold_margin} {
    break
  }
  set swapped [swap_for_hold [expr {4 * $eco_setup_margin}] $eco_hold_margin]
  report_slack "round $round of hold swaps, $swapped cells one flavour slower"
  if {$swapped == 0} {
    break
  }
}

# Choose a delay cell ahead of each endpoint that is still under the delay
# margin. A scan hop from one flop's QN to the next SI has no cell of its own
# to slow, so only a new cell and a rerouted net mend it. The endpoint must
# keep the setup margin plus what the cell costs at SS. The endpoints are
# collected before any slack query, which frees the paths being read.
set hold_cell_cost 60
set hold_cells {}
set endpoints {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $eco_delay_margin] {
  lappend endpoints [$path_end pin]
}
foreach pin $endpoints {
  set name [get_full_name $pin]
  if {[$pin is_top_level_port]} {
    puts "flow: hold endpoint $name is a port, left to the swaps"
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup < $eco_setup_margin + $hold_cell_cost} {
    puts [format "flow: hold endpoint %s keeps no room for a delay cell (setup slack %.1f ps)" $name $setup]
    continue
  }
  lappend hold_cells $name
}
set handle [open $results/${eco_source}_hold_cells.txt w]
foreach name $hold_cells {
  puts $handle $name
}
close $handle
puts "flow: [llength $hold_cells] hold endpoints for delay cells listed in $results/${eco_source}_hold_cells.txt"

# Loads over their slew limit get a buffer of their own. On route-g a
# BUFx10 drove 102 loads of one select over 88 um of M2 to M4, and the 37
# loads at its far end read up to 354 ps at SS against Liberty's 320 ps limit,
# with 120 ps at the driver: the wire, not the driver, made the slew, and a
# BUFx24 in its place still left 28 pins over (probes on route-g). So the loads that
# miss are split off onto a BUFx6f SLVT at their centre, which
# flow/eco_apply.tcl places and the held route routes, with both nets routed
# afresh. A load is split off only where its setup slack keeps the margin
# plus what the buffer costs at SS. The violators are read from the report,
# whose count must match OpenSTA's.
set slew_buffer_cost 60
unset_case_analysis [get_ports test_mode]
set slew_count [sta::max_slew_violation_count]
with_output_to_variable text {
  report_check_types -max_slew -violators -digits 1
}
set_case_analysis 0 [get_ports test_mode]
set slew_pins {}
set in_table 0
foreach line [split $text "\n"] {
  if {[regexp {^-+$} [string trim $line]]} {
    set in_table 1
    continue
  }
  if {!$in_table || [string trim $line] eq ""} {
    continue
  }
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin_name]} {
    lappend slew_pins $pin_name
  } elseif {![regexp {^max slew|^Pin\s+Limit} [string trim $line]]} {
    utl::error FLW 66 "unparsed line in the slew report: $line"
  }
}
if {[llength $slew_pins] != $slew_count} {
  utl::error FLW 67 "the slew report lists [llength $slew_pins] pins, OpenSTA counts $slew_count"
}
set splits [dict create]
foreach pin_name $slew_pins {
  set pin [get_pins $pin_name]
  if {[get_property $pin direction] ne "input"} {
    puts "flow: slew miss at the output $pin_name, not mended"
    continue
  }
  set setup [get_property $pin slack_max]
  if {$setup < $eco_setup_margin + $slew_buffer_cost} {
    puts [format "flow: slew miss at %s keeps no room for a buffer (setup slack %.1f ps), not mended" $pin_name $setup]
    continue
  }
  set net_name [get_full_name [get_nets -of_objects $pin]]
  dict lappend splits $net_name $pin_name
}
set handle [open $results/${eco_source}_slew_splits.txt w]
set index 0
dict for {net_name pins} $splits {
  foreach pin_name $pins {
    puts $handle "$index $pin_name"
  }
  puts "flow: [llength $pins] loads of $net_name over their slew limit go onto a buffer of their own"
  incr index
}
close $handle
puts "flow: $slew_count pins over their slew limit, [dict size $splits] nets split in $results/${eco_source}_slew_splits.txt"

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/5_2_eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/5_2_eco_hold.rpt
write_swaps
