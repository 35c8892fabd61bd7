# Broken placement for the placement checks

set source_db $env(SOURCE_DB)
set bad_db $env(BAD_DB)
set source_sdc $env(SOURCE_SDC)
set bad_sdc $env(BAD_SDC)
read_db $source_db
set block [ord::get_db_block]

# move u_snap1 onto u_snap0
set snap0 [$block findInst u_snap0/u_macro]
set snap1 [$block findInst u_snap1/u_macro]
$snap1 setPlacementStatus PLACED
$snap1 setLocation {*}[$snap0 getLocation]
$snap1 setPlacementStatus FIRM
puts "bad: u_snap1 moved onto u_snap0"

# take the first cell's VPWR off its net
foreach inst [$block getInsts] {
  set iterm [$inst findITerm VPWR]
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} break
}
$iterm disconnect
puts "bad: [$inst getName]/VPWR disconnected"

write_db $bad_db
puts "bad: wrote $bad_db"

# Drop the register port's output delays and the bound on the request into clk_core
set in [open $source_sdc]
set lines [split [read $in] \n]
close $in
foreach pattern {{^set_output_delay .*reg_ack} {^set_max_delay .*u_regs/u_req_sync/}} {
  set kept [lsearch -all -inline -not -regexp $lines $pattern]
  if {[llength $kept] == [llength $lines]} {
    error "bad: no line of $source_sdc matches '$pattern'"
  }
  puts "bad: [expr {[llength $lines] - [llength $kept]}] lines matching '$pattern' dropped"
  set lines $kept
}
set out [open $bad_sdc w]
puts -nonewline $out [join $lines \n]
close $out
puts "bad: wrote $bad_sdc"
