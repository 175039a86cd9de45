# Floorplan check, bad case
# Turns the second delay-line macro the wrong way, pulls the frequency macro
# 5 um off the north edge and records a synthesized area 60 % of the core,
# above the listed miss of the starting utilization. The floorplan check must
# fail on all three.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc find_one {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]]} {
      return $inst
    }
  }
  error "no instance matches $pattern"
}

# turn u_dly.u_mem[1] so that its pins face away from the channel
set turned [find_one {u_dly.u_mem*1*.u_ram}]
set origin [$turned getLocation]
$turned setPlacementStatus PLACED
$turned setOrient MY
$turned setLocation {*}$origin
$turned setPlacementStatus FIRM

# move u_state.u_frq 5 um south
set moved [find_one {u_state.u_frq.u_ram}]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation $x [expr {$y - 5 * $dbu}]
$moved setPlacementStatus FIRM

# record a synthesized area of 60 % of the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
[odb::dbDoubleProperty_find $block synthesized_area_um2] setValue [expr {0.60 * $core_area}]
