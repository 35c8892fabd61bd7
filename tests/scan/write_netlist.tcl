# Scan bench netlist

read_db $env(SCAN_DB)
set block [ord::get_db_block]

# follow a net through buffers to the next scan input
proc next_scan_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      return $iterm
    }
    if {[regexp {__(buf|clkbuf)_\d+$} [$master getName]]} {
      set found [next_scan_input [[[$iterm getInst] findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Cut one link on request, to see the bench fail
if {[info exists env(SCAN_CUT)] && $env(SCAN_CUT) ne ""} {
  lassign [split $env(SCAN_CUT) :] chain position
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  for {set index 0} {$index <= $position} {incr index} {
    set scan_input [next_scan_input $net]
    if {$scan_input eq ""} {
      error "scan netlist: chain $chain ends before flop $position"
    }
    set net [[[$scan_input getInst] findITerm Q] getNet]
  }
  puts "scan netlist: cut SCD of [[$scan_input getInst] getName], flop $position of chain $chain"
  $scan_input disconnect
}

# write the netlist without supplies and taps
write_verilog -remove_cells [list sky130_fd_sc_hd__tapvpwrvgnd_1] $env(SCAN_NETLIST)
puts "scan netlist: wrote $env(SCAN_NETLIST)"
