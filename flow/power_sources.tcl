# Supply feed points for sign-off

# The chip's grid meets the block's met5 straps at their west and east ends, so feed each strap there and not
# along its whole length, as the block pins alone would give.
source flow/common.tcl
read_db build/pdn/3_pdn.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out signoff/beamdemod.sources.toml
set core [$block getCoreArea]
set reach [expr {round(5.0 * $dbu)}]

# take each met5 strap end that lies at the west or east core edge, 1 um inside
set lines [list "# Written by flow/power_sources.tcl from the power grid: both ends of every met5 strap" "" "\[power\]"]
foreach net_name {VPWR VGND} {
  set points {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "met5"} {
        continue
      }
      if {[$box getDX] < [$box getDY]} {
        error "power_sources: $net_name has an upright met5 wire at [$box xMin] [$box yMin]"
      }
      set y [format %.3f [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
      set west [format %.3f [expr {[$box xMin] / double($dbu) + 1.0}]]
      set east [format %.3f [expr {[$box xMax] / double($dbu) - 1.0}]]
      if {[$box xMin] - [$core xMin] <= $reach} {
        lappend points "\[\"met5\", $west, $y\]"
      }
      if {[$core xMax] - [$box xMax] <= $reach} {
        lappend points "\[\"met5\", $east, $y\]"
      }
    }
  }
  if {[llength $points] == 0} {
    error "power_sources: $net_name has no met5 strap"
  }
  lappend lines "sources.$net_name = \[" "  [join $points ",\n  "]," "\]"
  puts "power_sources: $net_name fed at [llength $points] points"
}

# write the table
set file [open $out w]
puts $file [join $lines "\n"]
close $file
puts "power_sources: wrote $out"
