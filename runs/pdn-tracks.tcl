# Study of the power grid's met4 straps: met4 tracks of a box that lie under a strap (with 0.45 um either side).
# Run from the repository root: DB=build/pdn/3_pdn.odb BOX="x0 y0 x1 y1" THREADS=1 openroad -no_init -exit
# runs/pdn-tracks.tcl
read_db $env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set layer [$tech findLayer met4]
set grid [$block findTrackGrid $layer]
set xs [$grid getGridX]
lassign $env(BOX) x0 y0 x1 y1
set x0 [expr {round($x0*$dbu)}]; set x1 [expr {round($x1*$dbu)}]; set y0 [expr {round($y0*$dbu)}]; set y1 [expr {round($y1*$dbu)}]
set straps {}
foreach net {VPWR VGND} {
  foreach sw [[$block findNet $net] getSWires] {
    foreach w [$sw getWires] {
      if {[$w isVia] || [[$w getTechLayer] getName] ne "met4"} continue
      if {[$w xMax] < $x0 || [$w xMin] > $x1 || [$w yMax] < $y0 || [$w yMin] > $y1} continue
      if {[$w getDY] < [$w getDX]} continue
      lappend straps [list [expr {[$w xMin] - 450}] [expr {[$w xMax] + 450}]]
    }
  }
}
set total 0; set blocked 0
foreach x $xs {
  if {$x < $x0 || $x > $x1} continue
  incr total
  foreach s $straps { if {$x > [lindex $s 0] && $x < [lindex $s 1]} { incr blocked; break } }
}
puts "tracks: [llength $straps] straps, $blocked of $total met4 tracks under a strap ([format %.1f [expr {100.0*$blocked/$total}]]%)"
