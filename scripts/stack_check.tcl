# Typhoon-ACQ power grid: M5 to M8 stack count
#
# Sourced by flow/pdn.tcl on the new grid, and run alone by 'make
# pdn-stacks-case', which must fail: STACK_CASE names a script that spoils the
# grid of build/typhoon_acq/2_floorplan.odb first.

# Every crossing of an M5 strap with an M8 strap of the same net must hold an
# M5 to M8 via stack. pdngen drops a stack without a message where another
# net's shape is in its way, and a grid that had lost 859 VDD stacks over the
# estimator field (run signoff-d) drew 10% of drop at 1.25 times the power.
proc stack_shortfall {block net_name} {
  set straps {M5 {} M8 {}}
  set stacks [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "M7" && [[$via getTopLayer] getName] eq "M8"} {
          dict lappend stacks [expr {([$shape xMin] + [$shape xMax]) / 2}] [list [$shape yMin] [$shape yMax]]
        }
      } elseif {[$shape getWireShapeType] eq "STRIPE" && [[$shape getTechLayer] getName] in {M5 M8}} {
        dict lappend straps [[$shape getTechLayer] getName] [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  set crossings 0
  set missing {}
  foreach m5 [dict get $straps M5] {
    lassign $m5 x0 y0 x1 y1
    set centre [expr {($x0 + $x1) / 2}]
    set column [expr {[dict exists $stacks $centre] ? [dict get $stacks $centre] : {}}]
    foreach m8 [dict get $straps M8] {
      lassign $m8 u0 v0 u1 v1
      if {$u1 <= $x0 || $u0 >= $x1 || $v1 <= $y0 || $v0 >= $y1} {
        continue
      }
      incr crossings
      set found 0
      foreach stack $column {
        if {[lindex $stack 1] > $v0 && [lindex $stack 0] < $v1} {
          set found 1
          break
        }
      }
      if {!$found} {
        lappend missing [list $centre [expr {($v0 + $v1) / 2}]]
      }
    }
  }
  return [list $crossings $missing]
}
proc check_stacks {block} {
  set dbu [$block getDbUnitsPerMicron]
  set short 0
  foreach net_name {VDD VSS} {
    lassign [stack_shortfall $block $net_name] crossings missing
    if {$crossings == 0} {
      error "no M5 strap of $net_name crosses an M8 strap of its net"
    }
    puts "flow: $net_name has [expr {$crossings - [llength $missing]}] M5 to M8 stacks on its $crossings strap crossings"
    foreach point [lrange $missing 0 9] {
      lassign $point x y
      puts [format "flow: no %s stack at (%.3f, %.3f) um" $net_name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
    incr short [llength $missing]
  }
  if {$short > 0} {
    error "$short M5 and M8 strap crossings have no via stack"
  }
}

if {[info exists ::env(STACK_CASE)]} {
  read_db build/typhoon_acq/2_floorplan.odb
  source $::env(STACK_CASE)
  check_stacks [ord::get_db_block]
}
