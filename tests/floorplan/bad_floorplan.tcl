# Broken floorplan for the floorplan check

set source_db $env(SOURCE_DB)
set bad_db $env(BAD_DB)
read_db $source_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# move u_wgt into the middle of the logic
set wgt [$block findInst u_wgt/u_macro]
$wgt setPlacementStatus PLACED
$wgt setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 3}]
$wgt setPlacementStatus FIRM
puts "bad: u_wgt moved to the middle of the core"

# turn u_snap1 upright
set snap [$block findInst u_snap1/u_macro]
$snap setPlacementStatus PLACED
$snap setOrient R0
$snap setPlacementStatus FIRM
puts "bad: u_snap1 turned to R0"

# move the clk_core pin to the east end of the south edge
set bpin [lindex [[$block findBTerm clk_core] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set width [$box getDX]
set height [$box getDY]
odb::dbBox_destroy $box
set x [expr {[$core xMax] - 50 * $dbu}]
odb::dbBox_create $bpin $layer $x [$box yMin] [expr {$x + $width}] [expr {[$box yMin] + $height}]
puts "bad: clk_core pin moved east"

write_db $bad_db
puts "bad: wrote $bad_db"
