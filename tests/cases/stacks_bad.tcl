# Power grid stack count, bad case
# Takes the M7 to M8 cuts out of the VDD stacks north of y = 100 um, as pdngen
# did where an M6 strap of VSS lay under the VDD M8 straps. The stack count
# must fail.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set removed 0
foreach swire [[$block findNet VDD] getSWires] {
  foreach shape [$swire getWires] {
    if {![$shape isVia] || [$shape yMin] < 100 * $dbu} {
      continue
    }
    set via [$shape getTechVia]
    if {$via eq "NULL"} {
      set via [$shape getBlockVia]
    }
    if {[[$via getBottomLayer] getName] eq "M7"} {
      odb::dbSBox_destroy $shape
      incr removed
    }
  }
}
puts "case: $removed VDD M7 to M8 vias taken out north of y = 100 um"
