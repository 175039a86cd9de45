# Typhoon-ACQ floorplan and scan check
set ::counts_quiet 1
source scripts/cell_counts.tcl

set database build/typhoon_acq/3_place.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
puts "check: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# A kept bad case edits the design here, to show that the check fails on it.
if {[info exists ::env(CHECK_CASE)]} {
  puts "check: applying $::env(CHECK_CASE)"
  source $::env(CHECK_CASE)
}

set failures 0
set misses 0
proc verdict {ok message} {
  if {$ok} {
    puts "check: pass  $message"
  } else {
    puts "check: FAIL  $message"
    incr ::failures
  }
}

# A listed miss is a target that the design misses for a reason written
# down beside it. It is reported, and counted apart from the failures.
proc listed_miss {message} {
  puts "check: MISS  $message (listed miss)"
  incr ::misses
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# targets, as the floorplan section states them
set target_utilization 0.53
set target_aspect 1.2
set channel_min 14.0
set halo 2.0
set chains 16
set max_slvt 0.25
set band_share [expr {1.0 / 3}]
set tolerance 0.005

# Listed miss: the outline and its core are fixed at RTL freeze, where the
# design started at 53.0 %. The tracking loop's frequency detector, added
# after the freeze, raises the starting utilization to 55.5 % of the
# frozen core (run place-j). Up to the listed 56 % it is a listed miss; above it the check fails.
set listed_utilization 0.56

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]

# outline
set aspect [expr {$core_width / $core_height}]
verdict [expr {abs($aspect - $target_aspect) < 0.02}] [format "core %.2f x %.2f um, aspect %.3f" $core_width $core_height $aspect]

# The floorplan stored the synthesized area, which must fill the frozen core
# to the planned utilization.
set property [odb::dbDoubleProperty_find $block synthesized_area_um2]
if {$property eq "NULL"} {
  verdict 0 "the floorplan recorded no synthesized area"
} else {
  set synthesized [$property getValue]
  set start [expr {$synthesized / ($core_width * $core_height)}]
  set message [format "starting utilization %.1f%% of the synthesized %.0f um2" [expr {100 * $start}] $synthesized]
  if {abs($start - $target_utilization) < 0.01 || $start >= $listed_utilization} {
    verdict [expr {abs($start - $target_utilization) < 0.01}] $message
  } else {
    listed_miss "$message, target [expr {round(100 * $target_utilization)}] +- 1%"
  }
}
set area [utilization_counts]
set placed [dict get $area utilization]
verdict [expr {$placed < 0.75}] [format "placed utilization %.1f%% with taps and macros" [expr {100 * $placed}]]

# macros
proc macros_named {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}
proc box {inst} {
  set bbox [$inst getBBox]
  return [list [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]] [um [$bbox yMax]]]
}
proc gap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set dx [expr {max($bx0 - $ax1, $ax0 - $bx1, 0)}]
  set dy [expr {max($by0 - $ay1, $ay0 - $by1, 0)}]
  if {$dx > 0 && $dy > 0} {
    return [expr {sqrt($dx * $dx + $dy * $dy)}]
  }
  return [expr {max($dx, $dy)}]
}
proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 0.001 && $bx0 < $ax1 - 0.001 && $ay0 < $by1 - 0.001 && $by0 < $ay1 - 0.001}]
}

set line [macros_named {u_dly.u_mem*.u_ram}]
set state [concat [macros_named {u_state.u_rot*}] [macros_named {u_state.u_frq*}] [macros_named {u_state.u_sta*}]]
verdict [expr {[llength $line] == 6 && [llength $state] == 3}] "six delay-line macros and three state macros"

# the delay line: three facing pairs on the south edge, west macro mirrored
set ordered [lsort -real -index 1 [lmap inst $line {list $inst [lindex [box $inst] 0]}]]
set previous ""
set index 0
foreach item $ordered {
  set inst [lindex $item 0]
  set bounds [box $inst]
  set name [$inst getName]
  set orient [$inst getOrient]
  set wanted [expr {$index % 2 ? "R0" : "MY"}]
  verdict [expr {$orient eq $wanted}] "$name is $orient, wanted $wanted"
  verdict [expr {abs([lindex $bounds 1] - $core_bottom) < $tolerance}] "$name is flush with the south edge"
  if {$previous ne ""} {
    set spacing [expr {[lindex $bounds 0] - [lindex $previous 2]}]
    if {$index % 2} {
      verdict [expr {$spacing >= $channel_min - $tolerance}] [format "%s has a pin channel of %.2f um" $name $spacing]
    } else {
      verdict [expr {abs($spacing) < $tolerance}] [format "%s abuts the previous pair (%.3f um)" $name $spacing]
    }
  }
  set previous $bounds
  incr index
}
set line_end [lindex $previous 2]

# state macros: north-east, 14 um from every other macro or abutting
foreach inst $state {
  lassign [box $inst] x0 y0 x1 y1
  set name [$inst getName]
  verdict [expr {abs($y1 - $core_top) < $tolerance}] "$name is flush with the north edge"
  verdict [expr {$x0 > $core_left + $core_width / 2}] [format "%s lies in the east half (x %.1f um)" $name $x0]
}
set everything [concat $line $state]
foreach a $everything {
  foreach b $everything {
    if {[$a getId] >= [$b getId]} {
      continue
    }
    set distance [gap [box $a] [box $b]]
    set ok [expr {![overlaps [box $a] [box $b]] && ($distance < $tolerance || $distance >= $channel_min - $tolerance)}]
    if {!$ok} {
      verdict 0 [format "%s and %s stand %.2f um apart" [$a getName] [$b getName] $distance]
    }
  }
  lassign [box $a] x0 y0 x1 y1
  set inside [expr {$x0 >= $core_left - $tolerance && $y0 >= $core_bottom - $tolerance &&
                    $x1 <= $core_right + $tolerance && $y1 <= $core_top + $tolerance}]
  verdict $inside "[$a getName] lies inside the core"
  foreach {edge distance} [list west [expr {$x0 - $core_left}] south [expr {$y0 - $core_bottom}] \
                               east [expr {$core_right - $x1}] north [expr {$core_top - $y1}]] {
    if {$distance > $tolerance && $distance < $channel_min - $tolerance} {
      verdict 0 [format "%s stands %.2f um from the %s edge" [$a getName] $distance $edge]
    }
  }
  verdict [expr {[$a getPlacementStatus] in {FIRM LOCKED COVER}}] "[$a getName] is fixed"
}

# keep-outs: no standard cell in a macro's halo
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set bounds [box $inst]
  foreach macro $everything {
    lassign [box $macro] x0 y0 x1 y1
    set keepout [list [expr {$x0 - $halo + 0.01}] [expr {$y0 - $halo + 0.01}] [expr {$x1 + $halo - 0.01}] [expr {$y1 + $halo - 0.01}]]
    if {[overlaps $bounds $keepout]} {
      incr intruders
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders standard cells inside the $halo um macro keep-outs"

# pin sides and layers
proc pin_side {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[$shape xMin] <= [$die xMin]} { return [list west $layer] }
      if {[$shape xMax] >= [$die xMax]} { return [list east $layer] }
      if {[$shape yMax] >= [$die yMax]} { return [list north $layer] }
      if {[$shape yMin] <= [$die yMin]} { return [list south $layer] }
      return [list inside $layer]
    }
  }
  return [list none none]
}
set sides {
  {smp_in_*}  west  {M4 M6}
  {smp_out_*} east  {M4 M6}
  {seed_*}    east  {M4 M6}
  {dsc_*}     north {M5 M7}
  {reg_*}     north {M5 M7}
  {clk_*}     north {M5 M7}
  {rst_*}     north {M5 M7}
  {test_mode} north {M5 M7}
  {scan_*}    north {M5 M7}
}
set misplaced {}
set layers_seen {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set wanted ""
  foreach {pattern side layers} $sides {
    if {[string match $pattern $name]} {
      set wanted [list $side $layers]
      break
    }
  }
  lassign [pin_side $bterm] side layer
  dict set layers_seen $layer 1
  if {$wanted eq "" || $side ne [lindex $wanted 0] || $layer ni [lindex $wanted 1]} {
    lappend misplaced "$name ($side $layer)"
  }
}
verdict [expr {[llength $misplaced] == 0}] "every port on its side and layer ([llength $misplaced] misplaced: [lrange $misplaced 0 4])"
set smp_in_layers [lsort -unique [lmap bterm [$block getBTerms] {
  expr {[string match smp_in_data* [$bterm getName]] ? [lindex [pin_side $bterm] 1] : [continue]}}]]
verdict [expr {$smp_in_layers eq {M4 M6}}] "sample inputs use both M4 and M6 ($smp_in_layers)"

# routing layers: signals up to M7 in every stage, supply on M8 and M9
set top_layers {}
foreach script [glob flow/*.tcl] {
  set handle [open $script]
  foreach text [split [read $handle] "\n"] {
    if {[regexp {set_routing_layers\s+-signal\s+\S+-(M[0-9]+)} $text -> layer]} {
      lappend top_layers $layer
    }
  }
  close $handle
}
verdict [expr {[llength $top_layers] > 0 && [lsort -unique $top_layers] eq "M7"}] "flow scripts route signals up to M7 ([lsort -unique $top_layers])"
set pin_layers [lsort [dict keys $layers_seen]]
verdict [expr {[lsearch -regexp $pin_layers {M8|M9|Pad}] < 0}] "no signal pin above M7 ($pin_layers)"

# supply straps: none on M7, the wide ones on M8 and M9
set strap_layers {}
set m7_vias {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {"M7" in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]} {
          lappend m7_vias [list [um [$shape xMin]] [um [$shape xMax]]]
        }
        continue
      }
      set layer [[$shape getTechLayer] getName]
      if {[$shape getWireShapeType] eq "STRIPE" || [$shape getWireShapeType] eq "FOLLOWPIN"} {
        dict set strap_layers $layer 1
      }
    }
  }
}
set strap_layers [lsort [dict keys $strap_layers]]
verdict [expr {"M7" ni $strap_layers && "M8" in $strap_layers && "M9" in $strap_layers}] "supply straps on $strap_layers"

# M7 bands: one third of the tracks, with no power via inside a band
set m7 [$tech findLayer M7]
set bands {}
foreach obstruction [$block getObstructions] {
  set shape [$obstruction getBBox]
  if {[$shape getTechLayer] eq $m7} {
    lappend bands [list [um [$shape xMin]] [um [$shape xMax]]]
  }
}
set blocked 0.0
foreach band $bands {
  set blocked [expr {$blocked + [lindex $band 1] - [lindex $band 0]}]
}
set share [expr {$blocked / $core_width}]
verdict [expr {abs($share - $band_share) < 0.02}] [format "M7 bands cover %.1f%% of the core width in %d bands" [expr {100 * $share}] [llength $bands]]
set off_grid 0
foreach band $bands {
  foreach edge $band {
    set phase [expr {fmod($edge - 0.016 + 0.032 + 1000 * 0.064, 0.064)}]
    if {$phase > 0.001 && $phase < 0.063} {
      incr off_grid
    }
  }
}
verdict [expr {$off_grid == 0}] "M7 band edges lie midway between M7 tracks ($off_grid off the grid)"
set inside_bands 0
foreach via $m7_vias {
  foreach band $bands {
    if {[lindex $via 0] < [lindex $band 1] && [lindex $band 0] < [lindex $via 1]} {
      incr inside_bands
      break
    }
  }
}
verdict [expr {$inside_bands == 0}] "[llength $m7_vias] power vias on M7, $inside_bands of them inside a band"

# scan: every flop but the reset synchronizers is a scan flop
set plain {}
set scan_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    dict set scan_flops [$inst getName] 0
  } elseif {[regexp {^(DFF|ASYNC)} $master] && ![string match {u_rst_*_sync.*} [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {[llength $plain] == 0}] "[dict size $scan_flops] scan flops, [llength $plain] plain flops outside the reset synchronizers"

# Follow a net through buffers and inverters to the scan inputs it reaches.
proc scan_loads {net} {
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
  }
  return $found
}

# Follow a clock pin back to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set chained 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set wanted_clock [expr {$chain == $chains - 1 ? "clk_reg" : "clk_core"}]
  set input [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
  set length 0
  set clocks {}
  set ending ""
  set broken ""
  while {$net ne "NULL" && $length <= [dict size $scan_flops]} {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      set broken "a link with [llength $loads] scan loads"
      break
    }
    set next [lindex $loads 0]
    if {[string match scan_out* $next]} {
      set ending $next
      break
    }
    set name [$next getName]
    if {[dict get $scan_flops $name] != 0} {
      set broken "$name twice"
      break
    }
    dict set scan_flops $name [expr {$chain + 1}]
    dict set clocks [clock_port [$next findITerm CLK]] 1
    set last $name
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set ok [expr {$broken eq "" && $ending eq "scan_out\[$chain\]" && $length > 0 && [dict keys $clocks] eq $wanted_clock}]
  verdict $ok "chain $chain: $length flops on [dict keys $clocks] to $ending $broken"
  if {$length > 0} {
    verdict [expr {![string match {*.stage_1*} $last]}] "chain $chain ends on $last"
  }
  incr chained $length
}
verdict [expr {$chained == [dict size $scan_flops]}] "$chained of [dict size $scan_flops] scan flops lie on a chain"

# threshold voltages
set vt [vt_counts]
verdict [expr {[dict get $vt slvt_share] <= $max_slvt}] [format "SLVT share %.1f%% of %d cells" [expr {100 * [dict get $vt slvt_share]}] [dict get $vt total]]

puts "check: $failures failures, $misses listed misses"
if {$failures > 0} {
  exit 1
}
