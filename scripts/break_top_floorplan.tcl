# ============================================================================
# break_top_floorplan.tcl    Broken copy of the top floorplan for its check
# ============================================================================

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

set part [$block findInst u_part2]
$part setPlacementStatus PLACED
$part setOrient R0
$part setPlacementStatus FIRM

foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M3" && [$box xMax] == [[$block getDieArea] xMax]} {
    odb::dbObstruction_destroy $obstruction
  }
}

write_db $::env(CHECK_BAD)
