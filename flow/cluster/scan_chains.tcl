# Scan chains at the top, after global placement

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/checks.tcl
read_liberty $::env(ENGINE_LIB)
open_stage

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc center {inst} {
  return [box_center [$inst getBBox]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

# Loads of a net, looking through buffers
proc loads_through_buffers {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && [string match BUF* [$master getName]]} {
      set next [[[$iterm getInst] findITerm Y] getNet]
      if {$next ne "NULL"} {
        lappend loads {*}[loads_through_buffers $next]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

# A net left without loads goes, with the tie cell or buffers that drove
# only it.
proc drop_if_unused {net} {
  while {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set driver [net_driver $net]
    set next "NULL"
    if {$driver ne {}} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![string match TIE* $master] && ![string match BUF* $master]} {
        return
      }
      if {[string match BUF* $master]} {
        set next [[$inst findITerm A] getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Flops in serpentine order: bands along the longer side of their bounding
# box, walked in turn one way and back, from the band and the end nearest
# the entry point.
proc serpentine {flops entry} {
  global band
  if {$flops eq {}} {
    return {}
  }
  set xs [lmap flop $flops {lindex [center $flop] 0}]
  set ys [lmap flop $flops {lindex [center $flop] 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  lassign $entry entry_x entry_y
  if {$x1 - $x0 >= $y1 - $y0} {
    set along $xs
    set across $ys
    set low $y0
    set from_high [expr {abs($entry_y - $y1) < abs($entry_y - $y0)}]
    set forward [expr {abs($entry_x - $x0) <= abs($entry_x - $x1)}]
  } else {
    set along $ys
    set across $xs
    set low $x0
    set from_high [expr {abs($entry_x - $x1) < abs($entry_x - $x0)}]
    set forward [expr {abs($entry_y - $y0) <= abs($entry_y - $y1)}]
  }
  set bands [dict create]
  foreach flop $flops a $along c $across {
    dict lappend bands [expr {($c - $low) / $band}] [list $a $flop]
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$from_high} {
    set keys [lreverse $keys]
  }
  set order {}
  foreach key $keys {
    set members [lsort -integer -index 0 [dict get $bands $key]]
    if {!$forward} {
      set members [lreverse $members]
    }
    foreach pair $members {
      lappend order [lindex $pair 1]
    }
    set forward [expr {!$forward}]
  }
  return $order
}

# Index of the pair nearest a point in a list of {item point} pairs, the first
# of equals
proc nearest_index {point pairs} {
  set best 0
  set best_gap {}
  set i 0
  foreach pair $pairs {
    set gap [distance $point [lindex $pair 1]]
    if {$best_gap eq {} || $gap < $best_gap} {
      set best $i
      set best_gap $gap
    }
    incr i
  }
  return $best
}

# Flops in nearest-neighbour order from the entry point
proc nearest_walk {flops entry} {
  set order {}
  set point $entry
  set left [lmap flop $flops {list $flop [center $flop]}]
  while {$left ne {}} {
    set best [nearest_index $point $left]
    lassign [lindex $left $best] flop point
    lappend order $flop
    set left [lreplace $left $best $best]
  }
  return $order
}

# Flops grouped by the net at their clock pin: the core clock itself, or the
# output of one clock gate. A chain that steps between flops of different
# gates crosses branches of the tree whose arrivals the tree builder balances
# only coarsely, and the top's first tree needed 12,329 hold buffers, two
# thirds of them on scan inputs, 1,378 of those between entries of the
# steering table, each behind a gate of its own (runs/cluster-routing.rst).
# The groups are walked nearest first from the entry point, by their
# centroids, and each group's flops in the order that the walker gives, from
# where the last group ended.
proc by_clock {walker flops entry} {
  set groups [dict create]
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $flop
  }
  if {[dict size $groups] <= 1} {
    return [$walker $flops $entry]
  }
  set left {}
  dict for {name members} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [center $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend left [list $members [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]]
  }
  set order {}
  set point $entry
  while {$left ne {}} {
    set best [nearest_index $point $left]
    set members [$walker [lindex $left $best 0] $point]
    lappend order {*}$members
    set point [center [lindex $members end]]
    set left [lreplace $left $best $best]
  }
  return $order
}

# No segment may end on a synchronizer's first stage, because that flop
# would then drive a port or a latch beside the second stage. The last flop
# that may end it is moved to the end.
proc settle_end {order} {
  set last [expr {[llength $order] - 1}]
  while {$last >= 0 && [matches_any [[lindex $order $last] getName] $::env(SCAN_NO_END)]} {
    incr last -1
  }
  if {$last < 0} {
    error "every flop of a segment is a synchronizer's first stage"
  }
  return [concat [lrange $order 0 [expr {$last - 1}]] [lrange $order [expr {$last + 1}] end] \
    [list [lindex $order $last]]]
}

# Flops split among chains by quota: chains and flops are sorted along the
# flops' longer spread and halved, until one chain is left.
proc split_flops {chains flops} {
  global quota anchor
  if {[llength $chains] == 1} {
    return [list [lindex $chains 0] $flops]
  }
  if {$flops eq {}} {
    return [concat {*}[lmap chain $chains {list $chain {}}]]
  }
  set xs [lmap flop $flops {lindex [center $flop] 0}]
  set ys [lmap flop $flops {lindex [center $flop] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                  >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted_chains [lmap pair [lsort -integer -index 1 \
    [lmap chain $chains {list $chain [lindex [dict get $anchor $chain] $axis]}]] {lindex $pair 0}]
  set half [expr {[llength $chains] / 2}]
  set first [lrange $sorted_chains 0 [expr {$half - 1}]]
  set second [lrange $sorted_chains $half end]
  set count 0
  foreach chain $first {
    incr count [dict get $quota $chain]
  }
  set sorted_flops [lmap pair [lsort -integer -index 1 \
    [lmap flop $flops {list $flop [lindex [center $flop] $axis]}]] {lindex $pair 0}]
  return [concat [split_flops $first [lrange $sorted_flops 0 [expr {$count - 1}]]] \
    [split_flops $second [lrange $sorted_flops $count end]]]
}

# Engine chain lengths, from the engine's stitching report
set file [open $::env(SCAN_ENGINE_REPORT)]
set text [read $file]
close $file
if {![regexp -line {^scan chains\s+([\d +]+)$} $text -> lengths]} {
  error "no scan chain lengths in $::env(SCAN_ENGINE_REPORT)"
}
set engine_lengths [regexp -all -inline {\d+} $lengths]

# Chains
# Chain k is the engine chain that scan_in[k] feeds, continued from that
# engine's matching scan_out pin to scan_out[k].
set chains {}
foreach bterm [$block getBTerms] {
  if {![regexp "^$::env(SCAN_IN)\\\[(\\d+)\\\]\$" [$bterm getName] -> chain]} continue
  set loads [loads_through_buffers [$bterm getNet]]
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]
      || ![regexp "^$::env(SCAN_IN)\\\[(\\d+)\\\]\$" [[[lindex $loads 0] getMTerm] getName] -> pin]} {
    error "[$bterm getName] does not feed exactly one engine scan input"
  }
  if {$pin >= [llength $engine_lengths]} {
    error "the engine report gives [llength $engine_lengths] chains, but [$bterm getName] feeds chain $pin"
  }
  set engine [[lindex $loads 0] getInst]
  set exit [$engine findITerm "$::env(SCAN_OUT)\[$pin\]"]
  set output [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
  if {$exit eq "NULL" || $output eq "NULL"} {
    error "no scan output for chain $chain"
  }
  lappend chains $chain
  dict set engine_of $chain $engine
  dict set exit_of $chain $exit
  dict set output_of $chain $output
  dict set engine_length $chain [lindex $engine_lengths $pin]
  dict set anchor $chain [box_center [$exit getBBox]]
}
set chains [lsort -integer $chains]
if {$chains eq {}} {
  error "no scan input ports $::env(SCAN_IN)\[*\]"
}

# Top scan flops by clock
# The flops of a segment clock (pclk) go together between lockup latches.
# STA gives names without the escapes that the database keeps.
set clock_of [dict create]
foreach pin [get_pins -quiet */CLK] {
  set name [string range [get_full_name $pin] 0 end-4]
  dict set clock_of $name [lmap clock [get_property $pin clocks] {get_name $clock}]
}
set main {}
set segment {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set clocks {}
  if {[dict exists $clock_of [string map {\\ {}} $name]]} {
    set clocks [dict get $clock_of [string map {\\ {}} $name]]
  }
  if {[llength $clocks] != 1} {
    error "scan flop $name has clocks {$clocks}, not one"
  }
  if {$clocks in $::env(SCAN_SEGMENT_CLOCKS)} {
    lappend segment $inst
  } else {
    lappend main $inst
    dict set main_clocks $clocks 1
  }
}
foreach pattern $::env(SCAN_NO_END) {
  if {![llength [lsearch -all -glob [lmap flop [concat $main $segment] {$flop getName}] $pattern]]} {
    error "no scan flop matches the synchronizer pattern $pattern"
  }
}
if {[dict size $main_clocks] != 1} {
  error "chains would mix the clocks [dict keys $main_clocks] without lockup latches"
}
if {$::env(SCAN_SEGMENT_CLOCKS) ne {} && $segment eq {}} {
  error "no scan flop on the clocks $::env(SCAN_SEGMENT_CLOCKS)"
}

# Shares, so that engine chain and share come out nearly equal
set top_count [expr {[llength $main] + [llength $segment]}]
foreach chain $chains {
  dict set share $chain 0
}
for {set i 0} {$i < $top_count} {incr i} {
  set best {}
  foreach chain $chains {
    set length [expr {[dict get $engine_length $chain] + [dict get $share $chain]}]
    if {$best eq {} || $length < $best_length} {
      set best $chain
      set best_length $length
    }
  }
  dict incr share $best
}

# Segment on the chain whose engine exit is nearest it
set segment_chain {}
if {$segment ne {}} {
  set sum_x 0
  set sum_y 0
  foreach flop $segment {
    lassign [center $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set middle [list [expr {$sum_x / [llength $segment]}] [expr {$sum_y / [llength $segment]}]]
  foreach chain $chains {
    set gap [distance [dict get $anchor $chain] $middle]
    if {$segment_chain eq {} || $gap < $best_gap} {
      set segment_chain $chain
      set best_gap $gap
    }
  }
  if {[llength $segment] >= [dict get $share $segment_chain]} {
    error "the [llength $segment] flops on $::env(SCAN_SEGMENT_CLOCKS) don't fit in chain $segment_chain's share"
  }
}
foreach chain $chains {
  dict set quota $chain [dict get $share $chain]
  dict set field_of $chain {}
}
if {$segment_chain ne {}} {
  dict incr quota $segment_chain [expr {-[llength $segment]}]
}

# Flops beside the engines (spine and outer strips) go to the nearest
# engine exit whose chain has room, the west strip's by what room is left.
set west_strip [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set west_strip [expr {min($west_strip, [[$inst getBBox] xMin])}]
  }
}
set field {}
set strip {}
foreach flop $main {
  if {[lindex [center $flop] 0] < $west_strip} {
    lappend strip $flop
  } else {
    lappend field $flop
  }
}
set pairs {}
foreach flop $field {
  set point [center $flop]
  foreach chain $chains {
    lappend pairs [list [distance $point [dict get $anchor $chain]] $chain $flop]
  }
}
set taken [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair gap chain flop
  if {[dict exists $taken $flop] || [dict get $quota $chain] == 0} continue
  dict set taken $flop 1
  dict lappend field_of $chain $flop
  dict incr quota $chain -1
}
set strip_of [split_flops $chains $strip]
foreach chain $chains {
  if {[dict get $field_of $chain] eq {} && [dict get $strip_of $chain] eq {}} {
    error "chain $chain gets none of the top's flops"
  }
}

# Stitching
proc connect_si {flop net} {
  set si [$flop findITerm SI]
  if {[$si getNet] ne "NULL"} {
    $si disconnect
  }
  $si connect $net
}

proc qn_net {flop} {
  set qn [$flop findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName].scan_qn"]
    $qn connect $net
  }
  return $net
}

# Each flop's output to the next one's scan input; gives the last output
proc stitch {flops net} {
  foreach flop $flops {
    connect_si $flop $net
    set net [qn_net $flop]
  }
  return $net
}

# Lockup latch between two flops of different clocks
# The latch takes the clock of the flop ahead of it and is open while that
# clock is low. It holds the old data through the first half of the test
# clock's cycle, so the next flop's tree may be up to half a cycle late.
proc lockup {name net before after} {
  global db block
  set latch [odb::dbInst_create $block [$db findMaster $::env(SCAN_LOCKUP)] $name]
  [$latch findITerm D] connect $net
  [$latch findITerm CLK] connect [[$before findITerm CLK] getNet]
  set output [odb::dbNet_create $block "$name.q"]
  [$latch findITerm Q] connect $output
  lassign [center $before] x0 y0
  lassign [center $after] x1 y1
  $latch setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  $latch setPlacementStatus PLACED
  return $output
}

proc link_length {order} {
  set total 0
  for {set i 1} {$i < [llength $order]} {incr i} {
    incr total [distance [center [lindex $order [expr {$i - 1}]]] [center [lindex $order $i]]]
  }
  return $total
}

set rows {}
set totals {}
set latches {}
set wire_total 0
foreach chain $chains {
  set exit [dict get $exit_of $chain]
  set output [dict get $output_of $chain]
  set net [$exit getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_chain_${chain}_engine"]
    $exit connect $net
  }

  # Flops beside the engine, then the block of the west strip, which ends
  # nearest the port unless the segment comes next
  set entry [dict get $anchor $chain]
  set port [box_center [[lindex [$output getBPins] 0] getBBox]]
  set order [by_clock nearest_walk [dict get $field_of $chain] $entry]
  set point [expr {$order eq {} ? $entry : [center [lindex $order end]]}]
  if {$chain eq $segment_chain} {
    lappend order {*}[by_clock serpentine [dict get $strip_of $chain] $point]
  } else {
    lappend order {*}[lreverse [by_clock serpentine [dict get $strip_of $chain] $port]]
  }
  set order [settle_end $order]
  set latch_at "-"

  # The segment goes in ahead of the last flop, between two lockup latches,
  # so that every chain still ends on the core clock.
  if {$chain eq $segment_chain} {
    if {[llength $order] < 2} {
      error "chain $chain has too few flops of its own around the segment"
    }
    set final [lindex $order end]
    set head [settle_end [lrange $order 0 end-1]]
    set tail [settle_end [serpentine $segment [center [lindex $head end]]]]
    set net [stitch $head $net]
    set net [lockup scan_lockup_${chain}_in $net [lindex $head end] [lindex $tail 0]]
    set net [stitch $tail $net]
    set net [lockup scan_lockup_${chain}_out $net [lindex $tail end] $final]
    set net [stitch [list $final] $net]
    set before [expr {[dict get $engine_length $chain] + [llength $head]}]
    set latch_at "$before, [expr {$before + [llength $tail]}]"
    lappend latches "scan_lockup_${chain}_in after flop $before of chain $chain, on the clock of [[lindex $head end] getName]"
    lappend latches "scan_lockup_${chain}_out after flop [expr {$before + [llength $tail]}] of chain $chain,\
      on the clock of [[lindex $tail end] getName]"
    set order [concat $head $tail [list $final]]
  } else {
    set net [stitch $order $net]
  }
  set last [lindex $order end]
  set wire [expr {[distance $entry [center [lindex $order 0]]] + [link_length $order] + [distance [center $last] $port]}]

  # Scan output, through the port's buffer, in place of the RTL's tie
  set port_net [$output getNet]
  set driver [expr {$port_net eq "NULL" ? {} : [net_driver $port_net]}]
  if {$driver ne {} && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    drop_if_unused $old
  } else {
    if {$port_net ne "NULL"} {
      $output disconnect
      drop_if_unused $port_net
    }
    # The port's net carries the port's name, or write_verilog leaves the
    # port unconnected.
    # The buffer's name carries no bus index, which SPEF would not map back.
    set name [$output getName]
    set buffer_name "[string map {[ _ ] {}} $name]_buffer"
    set buffer [odb::dbInst_create $block [$db findMaster $::env(SCAN_PORT_BUFFER)] $buffer_name]
    set old [$block findNet $name]
    if {$old ne "NULL"} {
      $old rename "$name.rtl"
    }
    set port_net [odb::dbNet_create $block $name]
    $output connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set core [$block getCoreArea]
    lassign $port x y
    $buffer setLocation [expr {min(max($x, [$core xMin]), [$core xMax])}] \
      [expr {min(max($y, [$core yMin]), [$core yMax])}]
    $buffer setPlacementStatus PLACED
  }

  set length [expr {[dict get $engine_length $chain] + [llength $order]}]
  lappend totals $length
  set wire_total [expr {$wire_total + $wire}]
  lappend rows [format "%5d  %-22s %6d %6d %7d %6d  %-11s %7.0f  %-52s %s" $chain \
    "[[dict get $engine_of $chain] getName]/[[$exit getMTerm] getName]" \
    [dict get $engine_length $chain] [llength $order] \
    [expr {$chain eq $segment_chain ? [llength $segment] : 0}] $length $latch_at \
    [expr {$wire / double($dbu)}] [[lindex $order 0] getName] [$last getName]]
  puts "scan chain $chain: $length flops, [dict get $engine_length $chain] in [[dict get $engine_of $chain] getName],\
    [llength $order] at the top"
}

global_connect
check_supply_pins

# Every new link timed; the missing-input-delay class is left out, as in
# placement, because the resets and test_clk have none on purpose.
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  error "check_setup found problems"
}

# Chain table
set lines [list [format "%5s  %-22s %6s %6s %7s %6s  %-11s %7s  %-52s %s" chain "engine exit" engine top \
  segment length "latch after" "wire um" "first top flop" "last flop"]]
lappend lines {*}$rows
lappend lines [format "%-44s %d" "chains" [llength $chains]]
lappend lines [format "%-44s %d" "scan flops, engines and top" [tcl::mathop::+ {*}$totals]]
lappend lines [format "%-44s %d" "top scan flops" $top_count]
lappend lines [format "%-44s %d to %d" "chain lengths" [tcl::mathfunc::min {*}$totals] [tcl::mathfunc::max {*}$totals]]
lappend lines [format "%-44s %d" "lockup latches" [llength $latches]]
foreach latch $latches {
  lappend lines "  $latch"
}
lappend lines [format "%-44s %.0f um" "scan wire at the top, Manhattan estimate" [expr {$wire_total / double($dbu)}]]
file mkdir $::env(REPORT_DIR)
set file [open $::env(REPORT_DIR)/3_2_chain_table.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

save_stage
estimate_parasitics -placement
stage_report 3_2_chains [list "scan chains" [llength $chains] \
  "chain lengths" "[tcl::mathfunc::min {*}$totals] to [tcl::mathfunc::max {*}$totals]" \
  "lockup latches" [llength $latches]]
