# Typhoon-ACQ power grid
source flow/setup.tcl

load_stage 2_1_floorplan
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The strap pitch is 5.376 um, a whole number of M5 tracks (112) and M7 tracks
# (84), so the M7 bands of the floorplan fall between the strap pairs.
set pitch 5.376
define_pdn_grid -name core -voltage_domains CORE -pins M9

# followpins
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 and M6 straps over the whole core
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset 0.3

# Double the M5 straps over the west third, where the ingress, correlator and
# estimators draw the most current. The extra pairs sit 1.92 um east of the
# regular ones, which keeps them clear of the M7 bands.
set west_straps [expr {int($core_width / 3 / $pitch)}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset 2.22 \
  -number_of_straps $west_straps

# Double the M6 straps above the delay line, over the estimator field. Within
# each 5.376 um pitch the VSS M8 strap spans 1.0 to 2.6 um and the VDD one 3.688
# to 5.288 um, and pdngen leaves out a whole M5 to M8 stack wherever an M6
# strap of the other net lies under the M8 strap. The extra pair (0.672 um,
# VSS at 2.806 to 3.094 um, VDD at 3.19 to 3.478 um) therefore sits in the
# middle of the 1.088 um gap between the two M8 straps, 0.2 um from each.
# Offsets of 1.5 to 2.8 um lost 969 VSS stacks there and 3.1 to 4.3 um lost
# up to 907 VDD stacks; 2.9 to 3.0 um lost none (the stack count below).
set line_top 0.0
foreach inst [$block getInsts] {
  if {[string match {u_dly.u_mem*} [$inst getName]] && [[$inst getMaster] isBlock]} {
    set line_top [expr {max($line_top, double([[$inst getBBox] yMax] - [$core yMin]) / $dbu)}]
  }
}
set north_offset [expr {$pitch * ceil($line_top / $pitch) + 2.95}]
set north_straps [expr {int(($core_height - $north_offset) / $pitch)}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $pitch -offset $north_offset \
  -number_of_straps $north_straps

# Wide straps for the bumps, with no M7 strap. M8 and M9 hold no signal wire
# and carry each bump's current out to cells up to 50 um away, most of the
# drop. M9 takes the deck's 2 um maximum width. M8 wider than 1.6 um got no
# M5 to M8 stack at all from pdngen, so M8 takes the strap pitch of M5
# instead, twice the straps of M9.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.088 -pitch $pitch -offset 1.8
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 3.376 -pitch [expr {2 * $pitch}] -offset 1.8

# vias; the cut pitches keep V6 and V8 arrays within the deck's spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Cap the M5 to M8 stacks at seven cuts a layer. A stack as tall as the M8
# strap leaves an M6 landing 1.5 um high, over the deck's 0.64 um maximum
# width of M6, and a V7 array longer than the V6 one, whose end cuts then lack
# the 11 nm M7 enclosure. Seven rows at 0.078 um keep the M6 landing at
# 0.5 um and give both arrays the same rows.
set stack_rows 7
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows

# Join each macro's M4 rails with M5 straps of its own, and those to the core
# M6 and up to M8. The straps take the x positions of the core's M5 pairs, so
# their via stacks stay out of the M7 bands. Without the stacks the SRAM
# current reached M8 only through M6 to the channels, the worst drop of the
# block in the first estimate.
set core_x0 [expr {double([$core xMin]) / $dbu}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set macro_x0 [expr {double([[$inst getBBox] xMin]) / $dbu}]
  set offset [expr {fmod($core_x0 + 0.3 - $macro_x0 + 100 * $pitch, $pitch)}]
  set grid "macro_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]"
  # The grid takes its instance as a regular expression.
  set pattern "^[regsub -all {[][\\.*+?(){}^$|]} [$inst getName] {\\&}]\$"
  define_pdn_grid -name $grid -voltage_domains CORE -macro -instances [list $pattern] -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch $pitch -offset $offset
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
  add_pdn_connect -grid $grid -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
}

pdngen

# Every supply pin must sit on the grid.
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are on no net"
}
check_power_grid -net VDD
check_power_grid -net VSS

source scripts/stack_check.tcl
check_stacks $block

# Every M5 strap and every via to M8 must stay out of the M7 bands.
set m7_bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7"} {
    lappend m7_bands [list [$box xMin] [$box xMax]]
  }
}
set in_bands 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set name [[$via getBottomLayer] getName]
        if {$name ni {M5 M6 M7}} { continue }
      } elseif {[[$shape getTechLayer] getName] ne "M5"} {
        continue
      }
      foreach band $m7_bands {
        lassign $band left right
        if {[$shape xMax] > $left && [$shape xMin] < $right} {
          incr in_bands
        }
      }
    }
  }
}
if {$in_bands > 0} {
  error "$in_bands supply shapes on M5 or vias above it lie inside the M7 bands"
}
puts "flow: no supply strap or via stack inside the [llength $m7_bands] M7 bands"

# Bumps stand on a 50 um array, half a pitch off the die's centre lines, with
# VDD where i + j is even. Each feeds the M9 straps of its net that lie wholly
# under its 16 um pad; those points are written out as the supply sources.
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set bump_pitch 50.0
set pad 16.0
set m9_straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9" && [$shape getWireShapeType] eq "STRIPE"} {
        dict lappend m9_straps $net_name [list [expr {([$shape xMin] + [$shape xMax]) / 2.0 / $dbu}] \
          [expr {double([$shape xMax] - [$shape xMin]) / $dbu}]]
      }
    }
  }
}
set sources {VDD {} VSS {}}
set bumps 0
for {set i -8} {$i <= 8} {incr i} {
  set x [expr {$die_width / 2 + $bump_pitch / 2 + $bump_pitch * $i}]
  if {$x - $pad / 2 < 0 || $x + $pad / 2 > $die_width} {
    continue
  }
  for {set j -8} {$j <= 8} {incr j} {
    set y [expr {$die_height / 2 + $bump_pitch / 2 + $bump_pitch * $j}]
    if {$y - $pad / 2 < 0 || $y + $pad / 2 > $die_height} {
      continue
    }
    set net_name [expr {($i + $j) % 2 == 0 ? "VDD" : "VSS"}]
    set fed 0
    foreach strap [dict get $m9_straps $net_name] {
      lassign $strap centre width
      if {abs($centre - $x) + $width / 2 <= $pad / 2} {
        # Feed the strap over the pad's whole length, one point a strap width.
        set points [expr {int(floor($pad / $width))}]
        for {set k 0} {$k < $points} {incr k} {
          set point_y [expr {$y - $pad / 2 + $width * ($k + 0.5) + ($pad - $points * $width) / 2}]
          dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $centre $point_y]
        }
        incr fed
      }
    }
    if {$fed == 0} {
      error [format "the %s bump at (%.1f, %.1f) um covers no %s strap" $net_name $x $y $net_name]
    }
    puts [format "flow: %s bump at (%.1f, %.1f) um feeds %d M9 straps" $net_name $x $y $fed]
    incr bumps
  }
}
set handle [open $reports/power_sources.toml w]
foreach net_name {VDD VSS} {
  puts $handle "sources.$net_name = \[[join [dict get $sources $net_name] {, }]\]"
}
close $handle
puts "flow: $bumps bumps, sources in $reports/power_sources.toml"

save_stage 2_floorplan
