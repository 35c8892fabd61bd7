# Placed design with cells where the floorplan check must refuse them: one in the halo of u_wgt and one on the
# blocked channel north of the snapshot column

set source_db $env(SOURCE_DB)
set bad_db $env(BAD_DB)
read_db $source_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# two movable standard cells of the register port
set moved {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] ne "PLACED"} continue
  if {[string match "u_regs/*" [$inst getName]]} {
    lappend moved $inst
  }
  if {[llength $moved] == 2} break
}
if {[llength $moved] != 2} {
  error "bad: no two placed u_regs cells"
}
lassign $moved halo_cell channel_cell

# 2 um under the bottom edge of u_wgt, inside its 10 um halo
set wgt [[$block findInst u_wgt/u_macro] getBBox]
$halo_cell setLocation [expr {([$wgt xMin] + [$wgt xMax]) / 2}] \
  [expr {[$wgt yMin] - 2 * $dbu - [[$halo_cell getMaster] getHeight]}]
puts "bad: [$halo_cell getName] moved into the halo of u_wgt"

# in the routed channel north of the snapshot column
$channel_cell setLocation [expr {[$core xMin] + 5 * $dbu}] [expr {[$core yMax] - 20 * $dbu}]
puts "bad: [$channel_cell getName] moved onto the channel north of the column"

write_db $bad_db
puts "bad: wrote $bad_db"
