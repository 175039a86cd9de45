# Typhoon-ACQ clock tree
set corners {ss ff}
set allow_slvt 1
source flow/setup.tcl

load_stage 3_place
read_constraints constraints/func.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

# The platform models clock wires at 51 ohm/um, while M5 has 19.
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree while it is built. The tree builder
# would otherwise put them on a macro tree of their own, and once reconnected
# to a gate output they load an ICGx1 with six 25 fF pins (2.7 ns of slew in
# run cts-a).
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}

# Keep leaf clusters within 35 um. At the default 50 um one delay-line leaf
# reached 67 ps of slew at TT after routing, against the 60 ps limit (run
# signoff-a).
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_max_diameter 35

# The clock buffers that the tree builder made below a gated net, found by
# connectivity: each entry is a buffer instance whose input lies on the tree.
proc tree_buffers {root_net} {
  set found {}
  set front [list $root_net]
  while {[llength $front] > 0} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match BUF* [$master getName]]} { continue }
        set out [$inst findITerm Y]
        if {$out eq "NULL" || [$out getNet] eq "NULL"} { continue }
        lappend found $inst
        lappend next [$out getNet]
      }
    }
    set front $next
  }
  return $found
}

# A leaf buffer drives at least one register clock pin.
proc is_leaf {buffer} {
  foreach iterm [[[$buffer findITerm Y] getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ![$master isBlock] && ![string match BUF* [$master getName]]} {
      return 1
    }
  }
  return 0
}

# Hang each SRAM clock pin on the register tree of its own gate: a new buffer
# beside the pin, driven by the net that feeds the nearest leaf buffer, so
# that the macro sees the registers' insertion delay.
set tech_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set macro_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set count 0
foreach entry $macro_clocks {
  lassign $entry iterm net
  set macro [$iterm getInst]
  set pin_box [$iterm getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_dist 0
  foreach buffer [tree_buffers $net] {
    if {![is_leaf $buffer]} { continue }
    lassign [$buffer getLocation] bx by
    set dist [expr {abs($bx - $px) + abs($by - $py)}]
    if {$best eq "" || $dist < $best_dist} {
      set best $buffer
      set best_dist $dist
    }
  }
  if {$best eq ""} {
    utl::error FLW 10 "no leaf clock buffer below [$net getName] for [$macro getName]"
  }
  set parent [[$best findITerm A] getNet]
  set name "clkbuf_macro_$count"
  set buffer [odb::dbInst_create $block $macro_buffer $name]
  set leaf_net [odb::dbNet_create $block "${name}_net"]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $leaf_net
  $iterm connect $leaf_net
  # beside the pin, outside the macro's edge
  set mbox [$macro getBBox]
  if {$px < ([$mbox xMin] + [$mbox xMax]) / 2} {
    set x [expr {[$mbox xMin] - 3 * $tech_dbu}]
  } else {
    set x [expr {[$mbox xMax] + 2 * $tech_dbu}]
  }
  $buffer setLocation $x $py
  $buffer setPlacementStatus PLACED
  puts [format "flow: %s clock on %s beside leaf %s (%.1f um away)" [$macro getName] $name [$best getName] \
    [expr {double($best_dist) / $tech_dbu}]]
  incr count
}
global_connect
repair_clock_nets

# Give each register that the tree builder hung on a branch net a buffer of
# its own beside it. Such a register shares its net with the next level's
# buffers, and that wire spans the branch: u_burst_in.est_lanes[80] had
# 61.3 ps of clock slew at TT after routing (run signoff-d, limit 60), and
# this stage's placement estimate read 145 ps there and 52 to 73 ps on three
# more such registers (run cts-g).
set branch_count 0
set branch_loads {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF|DHL|DLL)} [[$inst getMaster] getName]]} { continue }
  set clock_iterm [$inst findITerm CLK]
  if {$clock_iterm eq "NULL" || [$clock_iterm getNet] eq "NULL"} { continue }
  set clock_net [$clock_iterm getNet]
  # A tree buffer drives a net; the builder's dummy loads (clkload*) do not.
  set on_branch 0
  foreach iterm [$clock_net getITerms] {
    set other [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$other getMaster] getName]]
        && [[$other findITerm Y] getNet] ne "NULL"} {
      set on_branch 1
      break
    }
  }
  if {!$on_branch} { continue }
  set load ""
  foreach pin [get_pins -of_objects [get_nets [$clock_net getName]] -filter "direction == input"] {
    # The database keeps the escapes of bus brackets in its names, the timer not.
    if {[get_full_name [get_cells -of_objects $pin]] eq [string map {\\ {}} [$inst getName]]} {
      set load $pin
    }
  }
  if {$load eq ""} {
    utl::error FLW 11 "no timing pin for the clock of [$inst getName]"
  }
  lappend branch_loads [list $inst $clock_net $load]
}
foreach entry $branch_loads {
  lassign $entry inst clock_net load
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [list $load] \
    -location [list [expr {double($x) / $tech_dbu}] [expr {double($y) / $tech_dbu}]] \
    -buffer_name clkbuf_branch_$branch_count -net_name clknet_branch_$branch_count
  set new_net [[$inst findITerm CLK] getNet]
  if {$new_net eq "NULL" || [$new_net getName] eq [$clock_net getName]} {
    utl::error FLW 12 "no buffer was put ahead of [$inst getName]"
  }
  $new_net setSigType CLOCK
  set buffer ""
  foreach iterm [$new_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [[$iterm getInst] getName]
    }
  }
  puts "flow: [$inst getName] hung on branch net [$clock_net getName], given $buffer on [$new_net getName]"
  incr branch_count
}
puts "flow: $branch_count registers on branch nets given a clock buffer of their own"

# The clock gates are clocked near the root of clk_core, about 350 ps ahead of
# the registers that launch their enables (run cts-b). Placement buffered
# high-fanout enables such as run in deep trees that no longer fit, so feed
# each gate's enable logic from the root of every buffer chain instead.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set tapped 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} { continue }
  set enable_driver [net_driver [[$inst findITerm ENA] getNet]]
  if {$enable_driver eq ""} { continue }
  foreach input [[$enable_driver getInst] getITerms] {
    if {![$input isInputSignal] || [$input getNet] eq "NULL"} { continue }
    set net [$input getNet]
    set root $net
    while {1} {
      set driver [net_driver $root]
      if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} { break }
      set root [[[$driver getInst] findITerm A] getNet]
    }
    if {$root ne $net} {
      $input disconnect
      $input connect $root
      incr tapped
    }
  }
}
puts "flow: $tapped clock-gate enable inputs moved to the roots of their buffer chains"
detailed_placement
save_stage 4_1_cts

# Read the constraints again on the built tree, so that the port budgets take
# the reference pin at the mean arrival.
set ::clock_tree_built 1
read_constraints constraints/func.sdc

# Free the scan enable, so that hold repair also covers the shift paths.
# Shift runs at 100 MHz and is timed in its own mode, so its setup at the
# core period means nothing.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Ask 20 ps more hold of the core inputs than sign-off does, as at global route.
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk_core]
set_input_delay {*}$core_side -min -20 [get_ports {smp_in_valid smp_in_data[*] dsc_valid dsc_data[*]}]

# Delay each reset pin into its synchronizer by two delay cells. In scan shift
# the pins have their budget against the registers' mean clock arrival, and
# the synchronizers are clocked 48 ps later than that, so removal failed by
# 27 ps at SS with the port buffer alone (run signoff-a).
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
foreach port {rst_core_n rst_reg_n} {
  set nets [get_nets [[[[ord::get_db_block] findBTerm $port] getNet] getName]]
  set front $nets
  while {[llength $front] > 0} {
    set next {}
    foreach pin [get_pins -of_objects $front -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {[string match BUF* [get_property $cell ref_name]]} {
        lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
    lappend nets {*}$next
    set front $next
  }
  set pins {}
  foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] eq "RESETN"} {
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    utl::error FLW 50 "no RESETN pin found behind $port"
  }
  set index 0
  foreach pin $pins {
    # beside the synchronizer, which the legalizer then makes room for
    set flop [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$flop getLocation] x y
    set location [list [expr {double($x) / $tech_dbu}] [expr {double($y) / $tech_dbu}]]
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [list $pin] -location $location \
      -buffer_name ${port}_delay_${index}_1 -net_name ${port}_delayed_${index}_1
    insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -load_pins [get_pins ${port}_delay_${index}_1/A] -location $location \
      -buffer_name ${port}_delay_${index}_0 -net_name ${port}_delayed_${index}_0
    puts "flow: two HB4xp67 put ahead of [get_full_name $pin]"
    incr index
  }
}
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]

estimate_parasitics -placement
# Free test_mode for the design-rule repair only. repair_design skips a net
# held constant by case analysis, which left the test-mode tree 220 ps over
# the slew limit after routing (run route-a), while timing with test_mode free
# opens paths from the reset pins that exist only in test mode.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 30 -cap_margin 10
set_case_analysis 0 [get_ports test_mode]
report_clock_skew -digits 1
puts [format "flow: after the tree, setup WNS %.1f ps, hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

free_flop_sizing
repair_timing -setup -setup_margin 0 -repair_tns 100
bar_flop_sizing
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
set_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_R HB*xp67_ASAP7_75t_L}]
detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_clock_skew -digits 1
puts [format "flow: setup WNS %.1f ps, hold WNS %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/4_cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1 \
  > $reports/4_cts_hold.rpt

# supply pins of the cells that repair added
global_connect

save_stage 4_cts
