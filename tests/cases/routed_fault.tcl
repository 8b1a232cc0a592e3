# Deliberately bad top for the routed floorplan check: the second partition
# moved 4 um east, which widens its west channel to 14 um, and a strap on M3
# drawn into the keep-out.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set partition [$block findInst u_matcher1]
lassign [$partition getLocation] x y
$partition setPlacementStatus PLACED
$partition setLocation [expr {$x + 4 * $dbu}] $y
$partition setPlacementStatus FIRM

set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M3]
set net [$block findNet VSS]
set strap [odb::dbSWire_create $net ROUTED]
odb::dbSBox_create $strap $layer [expr {[$die xMax] - 20 * $dbu}] [expr {[$die yMax] - 10 * $dbu}] \
  [expr {[$die xMax] - 2 * $dbu}] [expr {[$die yMax] - 9 * $dbu}] STRIPE

write_db $::env(FAULT_ODB)
