# Deliberately bad floorplan for the floorplan check: the queue SRAM turned
# to face west and one queue port moved to the south edge.

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64" && [string match *queue* [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setPlacementStatus FIRM
  }
}

set bterm [$block findBTerm "q_valid"]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set x [$box xMin]
    set width [expr {[$box xMax] - $x}]
    set height [expr {[$box yMax] - [$box yMin]}]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer $x 0 [expr {$x + $width}] $height
  }
}

write_db $::env(FAULT_ODB)
