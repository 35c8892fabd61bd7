# Balance the hand-built clock trees again on global-route parasitics.
#
# flow/cts.tcl pads the early leaves of each hand-built tree, and delays its ungated registers, on placement
# estimates. The global route then runs the trunk nets of the trees up to 2.4 times their estimated length, unevenly
# (run record Clock tree 5), so that the pads no longer balance them. This script takes every leaf's chain of pads,
# and every chain of delay buffers before the ungated registers, back to its own count on the parasitics that are
# loaded: for each leaf it takes the arrival that it would have without its pads (the arrival at the leaf less the
# delay of its pads as timed now), then pads it again by the rule of flow/cts.tcl, with the mean delay of the
# tree's pads as timed now in place of clock_pad_delay. A delay chain gets as many buffers as take the mean arrival
# of its registers to the mean arrival of the gated sinks. The script only inserts and removes buffers; the caller
# legalizes and routes again.

# Buffers in front of pin, innermost first, while their names match pattern
proc chain_before {pin pattern} {
  set chain {}
  while 1 {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net eq "NULL"} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match $pattern [[$driver getInst] getName]]} break
    set inst [$driver getInst]
    lappend chain $inst
    set pin [get_pins [$inst getName]/A]
  }
  return $chain
}

# Latest rising arrival at a pin
proc late_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  return [sta::time_sta_ui [$path arrival]]
}

# The leaf buffers below a clock gate: buffers whose output drives a register or macro clock pin, found by walking
# down from the gate's output through buffers. Returns a dict leaf -> its sink pins.
proc tree_leaves {gate} {
  set leaves [dict create]
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      set driver [$net getFirstOutput]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set out [$inst findITerm X]
        if {![$master isBlock] && $out ne "NULL" && [$out getNet] ne "NULL" && [string match *buf* [$master getName]]} {
          lappend next [$out getNet]
        } else {
          dict lappend leaves [$driver getInst] [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
      }
    }
    set nets $next
  }
  return $leaves
}

proc balance_clock_trees {} {
  global clock_regional_trees clock_root_gates clock_pad_delay clock_leaf_window clock_delay_buffer
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gate_names [dict create]
  foreach {clock name where} $clock_root_gates {
    dict set gate_names $clock $name
  }
  report_worst_slack -max
  set removals {}
  set additions {}
  foreach {clock levels} $clock_regional_trees {
    set gate [$block findInst [dict get $gate_names $clock]]
    set leaves [tree_leaves $gate]
    # the delay of one pad as the loaded parasitics give it (clock_pad_delay if the tree has none)
    set delays {}
    dict for {leaf sinks} $leaves {
      foreach pad [chain_before [get_pins [$leaf getName]/A] *clkpad_$clock*] {
        lappend delays [expr {[late_arrival [get_pins [$pad getName]/X]] - [late_arrival [get_pins [$pad getName]/A]]}]
      }
    }
    set step [expr {[llength $delays] ? [tcl::mathop::+ {*}$delays] / [llength $delays] : $clock_pad_delay}]
    # each leaf's arrivals without its pads
    set bases [dict create]
    set latest -1e9
    dict for {leaf sinks} $leaves {
      set pads [chain_before [get_pins [$leaf getName]/A] *clkpad_$clock*]
      set shift 0.0
      if {[llength $pads]} {
        set shift [expr {[late_arrival [get_pins [$leaf getName]/A]] - \
          [late_arrival [get_pins [[lindex $pads end] getName]/A]]}]
      }
      set times [lmap pin $sinks {expr {[late_arrival $pin] - $shift}}]
      set early [tcl::mathfunc::min {*}$times]
      set late [tcl::mathfunc::max {*}$times]
      dict set bases $leaf [list $early $late $pads [tcl::mathop::+ {*}$times] [llength $times]]
      set latest [expr {max($latest, $late)}]
    }
    # pads by the rule of flow/cts.tcl
    set floor [expr {$latest - $clock_leaf_window}]
    set before 0
    set after 0
    set total 0.0
    set count 0
    dict for {leaf base} $bases {
      lassign $base early late pads sum sinks
      set stages [expr {max(0, min(int(ceil(($floor - $early) / $step)), int(($latest - $late) / $step)))}]
      incr before [llength $pads]
      incr after $stages
      set total [expr {$total + $sum + $sinks * $stages * $step}]
      incr count $sinks
      if {$stages < [llength $pads]} {
        lappend removals {*}[lrange $pads 0 [expr {[llength $pads] - $stages - 1}]]
      } elseif {$stages > [llength $pads]} {
        lappend additions [list $clock [get_pins [$leaf getName]/A] $leaf [expr {$stages - [llength $pads]}]]
      }
    }
    set target [expr {$total / $count}]
    puts [format "clock balance: %s, %d leaves, latest sink without pads %.3f ns, pad %.3f ns, %d pads before and\
      %d after, mean sink %.3f ns" $clock [dict size $bases] $latest $step $before $after $target]
    # the ungated registers' delay chains, to the mean arrival of the gated sinks
    foreach inst [$block getInsts] {
      if {![string match *clkbuf_ungated_$clock* [$inst getName]]} continue
      set registers {}
      foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend registers [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        }
      }
      set late [expr {[tcl::mathop::+ {*}[lmap pin $registers {late_arrival $pin}]] / [llength $registers]}]
      set chain [chain_before [get_pins [$inst getName]/A] *clkdly_$clock*]
      set delay $step
      if {[llength $chain]} {
        set delay [expr {([late_arrival [get_pins [$inst getName]/A]] - \
          [late_arrival [get_pins [[lindex $chain end] getName]/A]]) / [llength $chain]}]
      }
      set stages [expr {max(0, [llength $chain] + int(round(($target - $late) / $delay)))}]
      puts [format "clock balance: %s, %d ungated registers at %.3f ns behind %d delay buffers, %d now" \
        $clock [llength $registers] $late [llength $chain] $stages]
      if {$stages < [llength $chain]} {
        lappend removals {*}[lrange $chain 0 [expr {[llength $chain] - $stages - 1}]]
      } elseif {$stages > [llength $chain]} {
        set first [expr {[llength $chain] ? [get_pins [[lindex $chain end] getName]/A] : [get_pins [$inst getName]/A]}]
        lappend additions [list $clock $first $inst [expr {$stages - [llength $chain]}] clkdly]
      }
    }
  }
  # remove_buffers takes each instance as an argument of its own; with none it would remove every buffer
  if {[llength $removals]} {
    set before [llength [$block getInsts]]
    remove_buffers {*}[lmap inst $removals {get_cells [$inst getName]}]
    if {[llength [$block getInsts]] != $before - [llength $removals]} {
      error "clock balance: removing [llength $removals] buffers took [expr {$before - [llength [$block getInsts]]}]"
    }
  }
  set added 0
  foreach addition $additions {
    lassign $addition clock input near stages kind
    if {$kind eq ""} {
      set kind clkpad
    }
    set place [lrange [$near getLocation] 0 1]
    set place [list [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]]
    for {set index 0} {$index < $stages} {incr index} {
      set net_kind [expr {$kind eq "clkpad" ? "clk_pad" : "clk_delay"}]
      set input [get_pins [get_full_name [insert_buffer -load_pins $input -buffer_cell $clock_delay_buffer \
        -location $place -buffer_name ${kind}_$clock -net_name ${net_kind}_$clock]]/A]
      incr added
    }
  }
  puts "clock balance: [llength $removals] buffers removed, $added added"
}
