# Balance of the top's core clock, sourced by the clock-tree stage once the
# tree is built and the SDC is read with propagated clocks.
#
# The tree builder spread the top's core clock over 931 to 1,094 ps at the
# slow corner (clock tree of 2026-12-25 04:45). The steering table's gated
# entries came out earliest, because the builder starts the clock gates' part
# of the tree early by more than their own subtrees take, and leaves in the
# west strip around y = 170 um came out latest. Hold repair bought 6,486
# buffers against that spread, most of them on scan shifts into the entries.
#
# Here every subtree whose flops all land early is delayed at its input by a
# chain of buffers, as high in the tree as possible, so that few buffers are
# needed. Rounds repeat until every flop and latch of the clock lies within
# BALANCE_SPREAD of the latest. The engines' clock pins, on their trunk
# (engine_clock.tcl), are left out of that and evened afterwards (engine
# taps, below).

set balance_block [ord::get_db_block]
set balance_clock [get_clocks $::env(CTS_BALANCE_CLOCK)]
set balance_spread $::env(CTS_BALANCE_SPREAD)
set balance_buffer $::env(CTS_BALANCE_BUFFER)
source $::env(FLOW_DIR)/cluster/clock_procs.tcl

# Earliest and latest sink under each input pin of the tree. A tree cell's
# input pin stands for its whole subtree.
proc balance_span {iterm arrivals spans_name} {
  upvar $spans_name spans
  set inst [$iterm getInst]
  if {[balance_is_sink $inst]} {
    if {![dict exists $arrivals $iterm]} {
      return {}
    }
    set arrival [dict get $arrivals $iterm]
    dict set spans $iterm [list $arrival $arrival]
    return [list $arrival $arrival]
  }
  if {[[$inst getMaster] isBlock]} {
    return {}
  }
  set low inf
  set high -inf
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set span [balance_span $load $arrivals spans]
      if {$span ne {}} {
        set low [expr {min($low, [lindex $span 0])}]
        set high [expr {max($high, [lindex $span 1])}]
      }
    }
  }
  if {$high == -inf} {
    return {}
  }
  dict set spans $iterm [list $low $high]
  return [list $low $high]
}

# Input pins to delay: the highest whose whole subtree lies below the floor
proc balance_pick {net floor spans_name picks_name} {
  upvar $spans_name spans
  upvar $picks_name picks
  foreach load [$net getITerms] {
    if {![$load isInputSignal] || ![dict exists $spans $load]} continue
    lassign [dict get $spans $load] low high
    if {$low >= $floor} continue
    if {$high < $floor} {
      lappend picks [list $load $net $high]
      continue
    }
    foreach output [[$load getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        balance_pick [$output getNet] $floor spans picks
      }
    }
  }
}

proc balance_round {clock root spread} {
  set arrivals [balance_arrivals $clock]
  set spans [dict create]
  set low inf
  set high -inf
  foreach load [$root getITerms] {
    if {![$load isInputSignal]} continue
    set span [balance_span $load $arrivals spans]
    if {$span ne {}} {
      set low [expr {min($low, [lindex $span 0])}]
      set high [expr {max($high, [lindex $span 1])}]
    }
  }
  set picks {}
  balance_pick $root [expr {$high - $spread}] spans picks
  return [list $low $high [dict size $arrivals] $picks $spans]
}

# The root is the net that drives the clock's tree, behind the clock mux.
set balance_root [$balance_block findNet $::env(CTS_BALANCE_ROOT)]
if {$balance_root eq "NULL"} {
  error "no clock root net $::env(CTS_BALANCE_ROOT)"
}

# The first round puts one buffer before each early subtree and measures
# the delay that it adds. Later rounds raise each subtree toward the middle
# of the window by as many buffers as its deficit takes at that delay, less
# a third, so that no subtree overshoots the latest.
set balance_added 0
set balance_unit {}
set balance_last [dict create]
for {set round 0} {1} {incr round} {
  lassign [balance_round $balance_clock $balance_root $balance_spread] low high sinks picks spans
  if {$round == 0} {
    set balance_before [list $low $high]
  }
  set rises {}
  dict for {load previous} $balance_last {
    lassign $previous old_high count
    if {[dict exists $spans $load]} {
      lappend rises [expr {([lindex [dict get $spans $load] 1] - $old_high) / $count}]
    }
  }
  if {[llength $rises]} {
    set balance_unit [lindex [lsort -real $rises] [expr {[llength $rises] / 2}]]
  }
  puts [format "clock balance round %d: %d sinks from %.1f to %.1f ps, %d subtrees early%s" $round $sinks \
    $low $high [llength $picks] [expr {$balance_unit eq {} ? "" : [format ", %.1f ps a buffer" $balance_unit]}]]
  if {![llength $picks] || $round == $::env(CTS_BALANCE_ROUNDS)} {
    break
  }
  set target [expr {$high - $balance_spread / 2.0}]
  set balance_last [dict create]
  foreach pick $picks {
    lassign $pick load net subtree_high
    set count 1
    if {$balance_unit ne {} && $balance_unit > 0} {
      set count [expr {max(1, int(2.0 / 3.0 * ($target - $subtree_high) / $balance_unit))}]
    }
    dict set balance_last $load [list $subtree_high $count]
    lassign [[$load getInst] getLocation] x y
    set location [list [expr {double($x) / [$balance_block getDbUnitsPerMicron]}] \
      [expr {double($y) / [$balance_block getDbUnitsPerMicron]}]]
    set pin [sta::find_pin [$load getName]]
    for {set i 0} {$i < $count} {incr i} {
      # insert_buffer appends a number to the names that it is given.
      set buffer [insert_buffer -buffer_cell $balance_buffer -net [[$load getNet] getName] -load_pins [list $pin] \
        -location $location -buffer_name clkbal_ -net_name clkbal_net_]
      [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
      incr balance_added
    }
  }
  estimate_parasitics -placement
}
set balance_after [list $low $high]
puts [format "clock balance: %d buffers, sinks from %.1f to %.1f ps before, %.1f to %.1f ps after" \
  $balance_added {*}$balance_before {*}$balance_after]

# Engine taps
# An engine's own timing view gives the clock's path from its clock pin to
# its registers as a min_clock_tree_path and a max_clock_tree_path arc. Each
# engine's pin is delayed until the middle of that span lands on the top
# registers' mean arrival, so that paths into and out of the engine see the
# same clock as paths inside the top. An engine that the tree clocks later
# than that is reported and left.


set balance_taps {}
foreach inst [$balance_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm $::env(CTS_BALANCE_BLOCK_CLOCK)]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "block [$inst getName] has no connected clock pin $::env(CTS_BALANCE_BLOCK_CLOCK)"
  }
  lappend balance_taps $iterm
}
set balance_engine_buffers 0
if {[llength $balance_taps]} {
  set balance_latency [balance_view_latency $::env(ENGINE_LIB) $::env(CTS_BALANCE_BLOCK_CLOCK)]
  for {set round 0} {$round < 4} {incr round} {
    set mean [balance_mean $balance_clock]
    set added 0
    foreach iterm $balance_taps {
      set pin [sta::find_pin [$iterm getName]]
      set arrival [get_property $pin arrival_max_rise]
      set deficit [expr {$mean - $balance_latency - $arrival}]
      puts [format "engine tap round %d: %s at %.1f ps, view latency %.1f ps, registers' mean %.1f ps, %.1f ps early" \
        $round [$iterm getName] $arrival $balance_latency $mean $deficit]
      set count [expr {max(0, round(2.0 / 3.0 * $deficit / $balance_unit))}]
      lassign [[$iterm getInst] getLocation] x y
      set box [$iterm getBBox]
      set location [list [expr {double([$box xMin]) / [$balance_block getDbUnitsPerMicron]}] \
        [expr {double([$box yMin]) / [$balance_block getDbUnitsPerMicron]}]]
      for {set i 0} {$i < $count} {incr i} {
        set buffer [insert_buffer -buffer_cell $balance_buffer -net [[$iterm getNet] getName] \
          -load_pins [list $pin] -location $location -buffer_name clkbal_ -net_name clkbal_net_]
        [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
        incr added
      }
    }
    incr balance_engine_buffers $added
    incr balance_added $added
    if {!$added} break
    estimate_parasitics -placement
  }
}
