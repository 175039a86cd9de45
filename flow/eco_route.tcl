# Typhoon-ACQ held route of the ECO's new nets
set corners {ss ff}
set ::clock_tree_built 1
source flow/setup.tcl
source flow/routed.tcl
# the routing rounds run on fourteen threads, as detailed routing does
set_thread_count 14

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set eco_target [setting ECO_TARGET 5_2_eco]
set round [setting ECO_ROUND 1]

# Each round runs in a session of its own, because the detailed router keeps
# its copy of the design between calls in one session and never sees a net
# turn from special to regular (DRT-0218 on the released nets, run eco-k).
# The first round reads the placed delay cells, a later one the last round's
# route.
if {$round == 1} {
  load_stage ${eco_target}_cells
} else {
  load_stage ${eco_target}_route
}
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

# The first round routes the nets that the edits changed. A later round
# routes the nets that the last round or its check named: held nets that a
# marker names, and the new nets beside them, which it routes afresh. Every
# other net, the new nets of earlier rounds that no marker names included,
# keeps its wire and is held. The changed list gathers every net that any
# round routed, for the held-wire check.
set changed [dict create]
foreach name [read_names $results/${eco_target}_changed_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 64 "no net $name to route"
  }
  dict set changed $name $net
}
if {$round == 1} {
  set route $changed
} else {
  set route [dict create]
  foreach name [read_names $results/${eco_target}_reroute_nets.txt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 65 "no net $name to route again"
    }
    dict set route $name $net
    dict set changed $name $net
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  if {[dict size $route] == 0} {
    utl::error FLW 67 "round $round of the held route has no net to route"
  }
}
puts "flow: round $round of the held route, [dict size $route] nets to route"

# The detailed router rips up any regular net near a new wire (run eco-f), so
# every other net is held as a special net for the route. Its wire is set
# aside unchanged and copied into special shapes, which the router treats as
# fixed, and its guides are set aside too, since the router reads the guides
# of special nets and stops on them.
proc hold_net {net} {
  global held
  set wire [$net getWire]
  set swire [odb::dbSWire_create $net ROUTED]
  if {$wire ne "NULL"} {
    set path_itr [odb::dbWirePathItr]
    $path_itr begin $wire
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    while {[$path_itr getNextPath $path]} {
      while {[$path_itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          set box [$shape getBox]
          odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
      }
    }
    $wire detach
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  $net clearGuides
  $net setSpecial
  dict set held [$net getName] [list $net $wire $guides]
}

# Give a held net back its wire and guides.
proc release_net {name} {
  global held
  lassign [dict get $held $name] net wire guides
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  if {$wire ne "NULL"} {
    $wire attach $net
  }
  foreach entry $guides {
    lassign $entry layer via_layer box congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
}

set start [clock seconds]
set held [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $route [$net getName]]} {
    hold_net $net
  }
}
puts "flow: [dict size $held] nets held in [expr {[clock seconds] - $start}] s"
set handle [open $results/${eco_target}_round_nets.txt w]
foreach name [lsort [dict keys $route]] {
  puts $handle $name
}
close $handle

# Keep the nets of this round off the places where the checker found a marker
# in an earlier round: a blockage on the marker's layer over its box, grown by
# 10 nm on each side, for this round's route only.
set blockages {}
set block_file $results/${eco_target}_blockages.txt
if {$round > 1 && [file exists $block_file]} {
  set tech [ord::get_db_tech]
  set margin [ord::microns_to_dbu 0.010]
  foreach line [read_names $block_file] {
    lassign $line layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      utl::error FLW 68 "no layer $layer_name for a blockage"
    }
    lappend blockages [odb::dbObstruction_create $block $layer \
      [expr {[ord::microns_to_dbu $x1] - $margin}] [expr {[ord::microns_to_dbu $y1] - $margin}] \
      [expr {[ord::microns_to_dbu $x2] + $margin}] [expr {[ord::microns_to_dbu $y2] + $margin}]]
  }
  puts "flow: [llength $blockages] blockages at earlier markers"
}

# Clear the stored pin access of every cell. The swaps leave their cells
# without pin access beside the access points that the route stored, and the
# router crashed on that mix as it wrote its own (run eco-j).
set last_index -1
set masters [dict create]
foreach inst [$block getInsts] {
  set last_index [expr {max($last_index, [$inst getPinAccessIdx])}]
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
  $inst setPinAccessIdx -1
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      for {set index 0} {$index <= $last_index} {incr index} {
        $mpin clearPinAccess $index
      }
    }
  }
}
foreach access_point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $access_point
}

# Route, and list every held net that a marker names, so that the next round
# routes it again with the new nets.
set_routing_layers -signal M2-M7 -clock M4-M7
set drc_report $reports/${eco_target}_drc_$round.rpt
set start [clock seconds]
global_route -allow_congestion -congestion_report_file $reports/${eco_target}_congestion_$round.rpt
detailed_route -output_drc $drc_report -droute_end_iter 10 -verbose 1
set handle [open $drc_report]
set text [read $handle]
close $handle
# A marker against a blockage is left to the checker, since the blockage goes
# before the route is saved (run eco-m: end-of-line keep-outs of M2 line ends
# at their blockage).
set markers 0
set at_blockage 0
set released {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*srcs:} $line]} {
    if {[string first "obstruction:" $line] >= 0} {
      incr at_blockage
      continue
    }
    incr markers
    # The report names a net as the database does, escapes included.
    foreach source [regexp -all -inline {net:\S+} $line] {
      set name [string range $source 4 end]
      if {[dict exists $held $name] && $name ni $released} {
        lappend released $name
      }
    }
  }
}
set all_markers [regexp -all -line {^violation type} $text]
if {$all_markers != $markers + $at_blockage} {
  utl::error FLW 69 "$drc_report has $all_markers markers, of which $markers + $at_blockage were read"
}
puts "flow: round $round of the held route took [expr {[clock seconds] - $start}] s, $markers markers,\
  $at_blockage more at a blockage"
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# Give every held net its wire back.
set start [clock seconds]
foreach name [dict keys $held] {
  release_net $name
}
puts "flow: held nets restored in [expr {[clock seconds] - $start}] s"

foreach name $released {
  dict set changed $name [$block findNet $name]
}
set handle [open $results/${eco_target}_changed_nets.txt w]
foreach name [lsort [dict keys $changed]] {
  puts $handle $name
}
close $handle
# With markers, the next round routes this round's nets again with the held
# nets that the markers name.
set handle [open $results/${eco_target}_reroute_nets.txt w]
if {$markers > 0} {
  foreach name [lsort [concat [dict keys $route] $released]] {
    puts $handle $name
  }
}
close $handle
set handle [open $results/${eco_target}_markers.txt w]
puts $handle $markers
close $handle

# Hand a route with markers to the next round. A route without them goes to
# the router's checker in a session of its own (flow/eco_check.tcl), which
# sees the held nets as regular wires again.
save_stage ${eco_target}_route
if {$markers > 0} {
  if {[llength $released] == 0} {
    utl::error FLW 62 "the held route ends with $markers markers between new nets in $drc_report"
  }
  puts "flow: [llength $released] held nets released to the next round: [join $released { }]"
} else {
  set handle [open $results/${eco_target}_markers.txt w]
  puts $handle check
  close $handle
  puts "flow: round $round of the held route has no marker of its own, the checker follows"
}
