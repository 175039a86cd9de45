# Typhoon-ACQ utilization and free M7 tracks
set ::counts_quiet 1
source scripts/cell_counts.tcl

set database build/typhoon_acq/5_route.odb
if {[info exists ::env(MEASURE_DATABASE)]} {
  set database $::env(MEASURE_DATABASE)
}
if {![file exists $database]} {
  puts "layout: FAIL  $database does not exist"
  exit 1
}
set report build/measure/layout_[file rootname [file tail $database]].rpt
if {[info exists ::env(MEASURE_REPORT)]} {
  set report $::env(MEASURE_REPORT)
}
file mkdir [file dirname $report]

puts "layout: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# A kept bad case edits the design here, to show that the measurement fails on it.
if {[info exists ::env(MEASURE_CASE)]} {
  puts "layout: applying $::env(MEASURE_CASE)"
  source $::env(MEASURE_CASE)
}

set failures 0
set misses 0
set lines {}
proc record {ok message} {
  if {$ok eq "note"} {
    set text "layout: note  $message"
  } elseif {$ok eq "miss"} {
    set text "layout: MISS  $message (listed miss)"
    incr ::misses
  } elseif {$ok} {
    set text "layout: pass  $message"
  } else {
    set text "layout: FAIL  $message"
    incr ::failures
  }
  puts $text
  lappend ::lines $text
}

# limits
set start_utilization 0.53
set start_tolerance 0.01
# The loop's frequency detector came after the core was fixed: up to this
# share above the target the starting utilization is a listed miss.
set start_listed 0.56
set free_share_min [expr {1.0 / 3}]

# Tell the stage from the content: no placed cell before placement, wires after routing.
set placed_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" && ![$master isFiller] && [$inst isPlaced]} {
    incr placed_cells
  }
}
set wired_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr wired_nets
  }
}
if {$placed_cells == 0} {
  set stage floorplan
} elseif {$wired_nets == 0} {
  set stage placed
} else {
  set stage routed
}
record note "$database is a $stage database ($placed_cells placed cells, $wired_nets nets with wires)"

# utilization
set area [utilization_counts]
set core [$block getCoreArea]
set core_area [dict get $area core_area]
set cell_area [dict get $area cell_area]
set tap_area [dict get $area tap_area]
set macro_area [dict get $area macro_area]
set free_area [expr {$core_area - $macro_area}]
set cell_share [expr {($cell_area + $tap_area) / $free_area}]
set total_share [expr {($cell_area + $macro_area) / $core_area}]
set total_with_taps [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
record note [format "core %.1f um2, macros %.1f um2, cells %.1f um2 (%d), taps %.1f um2 (%d)" \
  $core_area $macro_area $cell_area [dict get $area cells] $tap_area [dict get $area taps]]
record note [format "standard cells and taps over the core free of macros %.2f%%" [expr {100 * $cell_share}]]
record note [format "cells and macros over the core %.2f%% (%.2f%% with taps)" [expr {100 * $total_share}] [expr {100 * $total_with_taps}]]
if {$stage eq "floorplan"} {
  set message [format "starting utilization %.2f%% against %.0f%% within %.0f point" [expr {100 * $total_share}] \
    [expr {100 * $start_utilization}] [expr {100 * $start_tolerance}]]
  if {abs($total_share - $start_utilization) <= $start_tolerance} {
    record 1 $message
  } elseif {$total_share > $start_utilization && $total_share < $start_listed} {
    record miss [format "%s, under the listed %.0f%%" $message [expr {100 * $start_listed}]]
  } else {
    record 0 $message
  }
} else {
  record note [format "%s utilization %.2f%%, reported only" $stage [expr {100 * $total_with_taps}]]
}

# M7 track grid over the core
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
if {$grid eq "NULL" || [$grid getNumGridPatternsX] == 0} {
  record 0 "the database has no M7 track grid"
  set tracks {}
} else {
  set tracks {}
  foreach x [$grid getGridX] {
    if {$x > [$core xMin] && $x < [$core xMax]} {
      lappend tracks $x
    }
  }
}
set track_count [llength $tracks]
if {$track_count < 2} {
  record 0 "fewer than two M7 tracks over the core"
  set track_count 0
} else {
  set origin [lindex $tracks 0]
  set step [expr {[lindex $tracks 1] - $origin}]
  for {set index 1} {$index < $track_count} {incr index} {
    if {[lindex $tracks $index] - [lindex $tracks [expr {$index - 1}]] != $step} {
      record 0 "the M7 tracks over the core are not evenly spaced"
      set track_count 0
      break
    }
  }
}
set half [expr {$track_count > 0 ? $step / 2 : 0}]
set core_bottom [$core yMin]
set core_top [$core yMax]

# Mark the tracks that a shape from x0 to x1 comes within half a pitch of,
# if the shape reaches into the core.
array set used {}
array set used_by {}
proc occupy {x0 x1 y0 y1 kind} {
  global origin step half track_count core_bottom core_top used used_by
  if {$y1 <= $core_bottom || $y0 >= $core_top || $track_count == 0} {
    return
  }
  set first [expr {max(0, int(floor(double($x0 - $half - $origin) / $step)) + 1)}]
  set last [expr {min($track_count - 1, int(ceil(double($x1 + $half - $origin) / $step)) - 1)}]
  for {set index $first} {$index <= $last} {incr index} {
    if {![info exists used($index)]} {
      set used($index) 1
      incr used_by($kind)
    }
  }
}

# Return the boxes of a via on one layer, placed at x y, as x0 x1 y0 y1.
# The boxes of each via are looked up once, since routed designs hold
# millions of vias.
array set via_cache {}
proc via_boxes {via layer x y} {
  global via_cache
  if {![info exists via_cache($via)]} {
    set via_cache($via) {}
    foreach box [$via getBoxes] {
      if {[$box getTechLayer] eq $layer} {
        lappend via_cache($via) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  set found {}
  foreach box $via_cache($via) {
    lassign $box x0 x1 y0 y1
    lappend found [list [expr {$x + $x0}] [expr {$x + $x1}] [expr {$y + $y0}] [expr {$y + $y1}]]
  }
  return $found
}

# special wires and their vias
set special_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [via_boxes $via $m7 $x $y] {
          occupy {*}$box special
          incr special_shapes
        }
      } elseif {[$shape getTechLayer] eq $m7} {
        occupy [$shape xMin] [$shape xMax] [$shape yMin] [$shape yMax] special
        incr special_shapes
      }
    }
  }
}
puts "layout: $special_shapes special shapes on M7"

# block pins on M7
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $m7} {
        occupy [$box xMin] [$box xMax] [$box yMin] [$box yMax] pin
      }
    }
  }
}

# Instance pins on M7 are not counted, so a master with one stops the measurement.
set masters_on_m7 {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] eq $m7} {
            dict set masters_on_m7 [$master getName] 1
          }
        }
      }
    }
  }
}
if {[dict size $masters_on_m7] > 0} {
  record 0 "masters with M7 pins, not counted: [dict keys $masters_on_m7]"
}

# Decode the signal wires. A segment covers its end points plus half the wire
# width (or the extension given), and a via covers its own boxes on M7.
set decoder [odb::dbWireDecoder]
set m7_segments 0
set m7_vias 0
set patches 0
set decoded 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  incr decoded
  if {$decoded % 20000 == 0} {
    puts "layout: decoded $decoded of $wired_nets wires"
  }
  $decoder begin $wire
  set layer NULL
  set previous {}
  set width 0
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    switch -- $op {
      0 - 2 - 3 {
        # path, short, virtual wire: a new start point follows
        set layer [$decoder getLayer]
        set previous {}
        set width [$layer getWidth]
      }
      1 {
        # A branch starts at its junction, which the decoder holds as its point.
        set layer [$decoder getLayer]
        set width [$layer getWidth]
        lassign [$decoder getPoint] x y
        set previous [list $x $y [expr {$width / 2}]]
      }
      4 - 5 {
        if {$op == 4} {
          lassign [$decoder getPoint] x y
          set extension [expr {$width / 2}]
        } else {
          lassign [$decoder getPoint_ext] x y extension
        }
        if {$layer eq $m7 && [llength $previous] > 0} {
          lassign $previous px py pext
          set grow [expr {max($width / 2, $extension, $pext)}]
          occupy [expr {min($x, $px) - $width / 2}] [expr {max($x, $px) + $width / 2}] \
            [expr {min($y, $py) - $grow}] [expr {max($y, $py) + $grow}] signal
          incr m7_segments
        } elseif {$layer eq $m7} {
          occupy [expr {$x - $width / 2}] [expr {$x + $width / 2}] [expr {$y - $extension}] [expr {$y + $extension}] signal
        }
        set previous [list $x $y $extension]
      }
      6 - 7 {
        set via [expr {$op == 7 ? [$decoder getTechVia] : [$decoder getVia]}]
        if {[llength $previous] == 0} {
          record 0 "[$net getName] has a via without a point"
          continue
        }
        lassign $previous x y
        foreach box [via_boxes $via $m7 $x $y] {
          occupy {*}$box signal
          incr m7_vias
        }
        set layer [$decoder getLayer]
        set width [$layer getWidth]
      }
      8 {
        # A patch lies at the current point, whose track is already marked
        # when the patch is on M7.
        incr patches
      }
      11 {
        set rule [$decoder getRule]
        if {$rule ne "NULL"} {
          set width [$rule getWidth]
        }
      }
      9 - 10 {}
      default {
        record 0 "[$net getName] has a wire code $op that is not decoded"
      }
    }
  }
}
puts "layout: $decoded wires decoded, $m7_segments M7 segments, $m7_vias via boxes on M7, $patches patches"

# free tracks, and the bands of the floorplan for comparison
set free [expr {$track_count - [array size used]}]
set band_tracks 0
set bands 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    incr bands
    foreach x $tracks {
      if {$x > [$box xMin] && $x < [$box xMax]} {
        incr band_tracks
      }
    }
  }
}
set used_in_bands 0
for {set index 0} {$index < $track_count} {incr index} {
  if {[info exists used($index)]} {
    set x [lindex $tracks $index]
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[$box getTechLayer] eq $m7 && $x > [$box xMin] && $x < [$box xMax]} {
        incr used_in_bands
        break
      }
    }
  }
}
# Pins on M7 stand outside the core, but one on a band track meets the top
# level's wires on that track at the block edge.
set m7_pins 0
set pins_on_bands 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m7} {
        continue
      }
      incr m7_pins
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      foreach obstruction [$block getObstructions] {
        set band [$obstruction getBBox]
        if {[$band getTechLayer] eq $m7 && $centre > [$band xMin] && $centre < [$band xMax]} {
          incr pins_on_bands
          break
        }
      }
    }
  }
}
foreach kind {special pin signal} {
  if {![info exists used_by($kind)]} {
    set used_by($kind) 0
  }
}
record note [format "M7 bands: %d bands over %d of %d tracks (%.2f%%)" $bands $band_tracks $track_count \
  [expr {$track_count > 0 ? 100.0 * $band_tracks / $track_count : 0}]]
record note "M7 tracks taken by special wires $used_by(special), by pins $used_by(pin), by signal wires $used_by(signal), $used_in_bands of them inside a band"
record note "$pins_on_bands of $m7_pins block pins on M7 stand on the track of a band"
if {$wired_nets == 0} {
  record note "no signal wires yet, so the free tracks show the grid and the pins only"
}
if {$track_count > 0} {
  set share [expr {double($free) / $track_count}]
  record [expr {$share >= $free_share_min}] [format "free M7 tracks %d of %d (%.2f%%), at least %.2f%% wanted" \
    $free $track_count [expr {100 * $share}] [expr {100 * $free_share_min}]]
}

set handle [open $report w]
puts $handle "database $database"
puts $handle [join $lines "\n"]
puts $handle "failures $failures"
puts $handle "listed misses $misses"
close $handle
puts "layout: report in $report"
puts "layout: $failures failures, $misses listed misses"
if {$failures > 0} {
  exit 1
}
