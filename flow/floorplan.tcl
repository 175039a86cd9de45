# Typhoon-ACQ floorplan
source flow/setup.tcl

# read the netlist
foreach lef $lef_files {
  read_lef $lef
}
read_verilog $results/1_synth.v
link_design $top
restrict_cells
source $platform/setRC.tcl
read_constraints constraints/func.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# sum cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Keep the core that was sized at RTL freeze from the synthesized area at the
# planned utilization and aspect, since the top level has fixed the outline.
# Both sides are multiples of 2.16 um, which is 8 rows, 40 sites and 45 M4
# tracks, so that macros flush with any core edge keep their M4 pins on the
# track grid.
set core_width $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
odb::dbDoubleProperty_create $block synthesized_area_um2 [expr {$cell_area + $macro_area}]
puts [format "flow: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Drop the buffers that synthesis left, since placement repair sizes its own.
remove_buffers

set core_left $margin
set core_bottom $margin
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]

# find the macros by name
proc find_macros {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap item [lsort -dictionary -index 0 $found] {lindex $item 1}]
}

set line_macros [find_macros {u_dly.u_mem*.u_ram}]
set rotation_macro [find_macros {u_state.u_rot*}]
set frequency_macro [find_macros {u_state.u_frq*}]
set statistics_macro [find_macros {u_state.u_sta*}]
if {[llength $line_macros] != 6 || [llength $rotation_macro] != 1 ||
    [llength $frequency_macro] != 1 || [llength $statistics_macro] != 1} {
  error "expected six line macros and three state macros"
}

proc macro_width {inst} {
  return [expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc macro_height {inst} {
  return [expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Place the delay line along the south edge as three pairs. The west macro of
# each pair is mirrored, so both face one pin channel, and the backs of
# neighbouring pairs abut.
set channel 14.04
set x $core_left
foreach {west east} $line_macros {
  place_macro -macro_name [$west getName] -location [list $x $core_bottom] -orientation MY
  set x [expr {$x + [macro_width $west] + $channel}]
  place_macro -macro_name [$east getName] -location [list $x $core_bottom] -orientation R0
  set x [expr {$x + [macro_width $east]}]
}
set line_end $x
set line_top [expr {$core_bottom + [macro_height [lindex $line_macros 0]]}]

# Place the state macros flush with the north edge, east of the line's end.
# The frequency macro is mirrored to face the rotation macro across a channel,
# and the statistics macro abuts its back.
set rotation_x [expr {$line_end + $channel}]
set rotation_y [expr {$core_top - [macro_height $rotation_macro]}]
place_macro -macro_name [$rotation_macro getName] -location [list $rotation_x $rotation_y] -orientation R0

set frequency_x [expr {$rotation_x - $channel - [macro_width $frequency_macro]}]
set frequency_y [expr {$core_top - [macro_height $frequency_macro]}]
place_macro -macro_name [$frequency_macro getName] -location [list $frequency_x $frequency_y] -orientation MY

set statistics_x [expr {$frequency_x - [macro_width $statistics_macro]}]
set statistics_y [expr {$core_top - [macro_height $statistics_macro]}]
place_macro -macro_name [$statistics_macro getName] -location [list $statistics_x $statistics_y] -orientation R0

# The east strip holds the egress registers and must keep rows with taps.
set east_strip [expr {$core_right - $rotation_x - [macro_width $rotation_macro]}]
if {$east_strip < $channel} {
  error [format "the east strip is %.2f um, less than %.2f um" $east_strip $channel]
}
if {$frequency_y - $line_top < $channel} {
  error "the state macros are closer than $channel um to the delay line"
}
foreach inst [concat $line_macros $rotation_macro $frequency_macro $statistics_macro] {
  $inst setPlacementStatus FIRM
}

# Reserve one third of the M7 tracks for the top level. The bands repeat with
# the M5 strap pitch of the power grid (5.376 um, 84 M7 tracks) and each covers
# 28 tracks between the strap pairs, so no power via lands inside a band.
set band_pitch 5.376
set band_tracks 28
set band_offset 2.896
set band_width [expr {$band_tracks * 0.064}]
set band_edges {}
for {set left [expr {$core_left + $band_offset}]} {$left + $band_width <= $core_right} {set left [expr {$left + $band_pitch}]} {
  set snapped [expr {0.016 - 0.032 + 0.064 * round(($left - 0.016) / 0.064)}]
  lappend band_edges [list $snapped [expr {$snapped + $band_width}]]
}

proc in_m7_band {x} {
  foreach edges $::band_edges {
    lassign $edges left right
    if {$x > $left - 0.064 && $x < $right + 0.064} {
      return 1
    }
  }
  return 0
}

suppress_message PPL 70

# Spread a group of pins evenly along one edge, on the track grid, alternating
# between the given layers so that neighbouring pins sit on different metals.
proc place_edge_pins {pins side layers from to} {
  set tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_right [expr {double([$die xMax]) / $dbu}]
  set die_top [expr {double([$die yMax]) / $dbu}]
  set count [llength $pins]
  set step [expr {($to - $from) / $count}]
  for {set index 0} {$index < $count} {incr index} {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set position [expr {$from + ($index + 0.5) * $step}]

    # Keep north pins off the M7 bands, where the top level's wires run.
    if {$side eq "north" && $layer eq "M7" && [in_m7_band $position]} {
      set layer M5
    }
    lassign [dict get $tracks $layer] offset pitch
    set position [expr {$offset + $pitch * round(($position - $offset) / $pitch)}]
    set width [expr {$pitch / 2}]
    switch $side {
      west  { set location [list 0 $position]; set size [list 0.4 $width] }
      east  { set location [list $die_right $position]; set size [list 0.4 $width] }
      north { set location [list $position $die_top]; set size [list $width 0.4] }
    }
    place_pin -pin_name [lindex $pins $index] -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
  }
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [lsort -dictionary [lmap bterm [[ord::get_db_block] getBTerms] {
        expr {[string match $pattern [$bterm getName]] ? [$bterm getName] : [continue]}}]] {
      lappend names $port
    }
  }
  return $names
}

# west: samples in, above the delay line so that the pins stay clear of the macros
set west_pins [port_names {smp_in_valid smp_in_data*}]
place_edge_pins $west_pins west {M4 M6} [expr {$line_top + 4}] [expr {$core_top - 2}]

# east: samples and seeds out
set east_pins [port_names {smp_out_valid smp_out_first smp_out_lane* smp_out_data* seed_valid seed_data*}]
place_edge_pins $east_pins east {M4 M6} [expr {$core_bottom + 2}] [expr {$core_top - 2}]

# north: descriptors, register port, clocks, resets and test, west of the state macros
set north_pins [port_names {scan_in* test_mode scan_en dsc_valid dsc_data* dsc_ready \
  rst_core_n clk_core clk_reg rst_reg_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata* scan_out*}]
place_edge_pins $north_pins north {M5 M7} [expr {$core_left + 10}] [expr {$statistics_x - 4}]

set unplaced [lmap bterm [$block getBTerms] {
  expr {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}}]
if {[llength $unplaced] > 0} {
  error "ports without a side: [lrange $unplaced 0 9]"
}

# M7 bands
set m7 [[ord::get_db_tech] findLayer M7]
foreach edges $band_edges {
  lassign $edges left right
  odb::dbObstruction_create $block $m7 [expr {round($left * $dbu)}] [expr {round($core_bottom * $dbu)}] \
    [expr {round($right * $dbu)}] [expr {round($core_top * $dbu)}]
}
puts "flow: [llength $band_edges] M7 bands of $band_tracks tracks every $band_pitch um"

# rows, taps and end caps
set halo 2.0
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

# Stop on a macro outside the core, off the manufacturing grid or overlapping another.
set macros [concat $line_macros $rotation_macro $frequency_macro $statistics_macro]
set core [$block getCoreArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % 1 || $y % 1} {
    error "[$inst getName] is off the manufacturing grid"
  }
  foreach other $macros {
    set second [$other getBBox]
    if {[$other getId] > [$inst getId] && [$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] &&
        [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
}
report_design_area

save_stage 2_1_floorplan
