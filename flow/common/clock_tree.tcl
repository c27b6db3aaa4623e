source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
open_stage_corners
pad_cells

set block [ord::get_db_block]

# SRAM clock pins off the tree
# The tree builder gives macros a tree of their own, which clocked them well
# ahead of the registers. They are hung on the register tree's leaves instead.
set detached {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || ![string match $::env(CTS_DETACH_MACROS) [$master getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" && ![string match *clk [[$iterm getMTerm] getName]]} {
      continue
    }
    lappend detached [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "clock pins detached: [llength $detached]"

# Clock pins, before the tree: every connected input whose pin is a clock
# (CLK of the kit's flops, latches and clock gates, clk of a hardened block)
set clock_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {$net ne "NULL" && [$iterm isInputSignal]
        && ([$mterm getSigType] eq "CLOCK" || [$mterm getName] in {CLK clk})} {
      lappend clock_pins [list $iterm [$net getName]]
    }
  }
}
puts "clock pins before the tree: [llength $clock_pins]"

# Clock tree
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets

# Pins that the tree left without a net
# The builder's latency balancing can leave a clock gate's clock pin
# unconnected: at the top, on 2026-12-25, the gate of the steering table's
# entry 54 (one of 155 delay buffers' places), so that the entry's flops had no
# clock and our scan shift simulation lost chain 14 there; on the placement of
# 2026-12-24 the gates of entries 110 and 120. Such a pin is hung on the tree
# like a detached macro pin below, from the leaves that drive the other pins
# of its net, the clock gates' leaves first.
set dropped {}
foreach pair $clock_pins {
  lassign $pair iterm root
  if {[$iterm getNet] eq "NULL"} {
    lappend dropped [list $iterm $root]
    puts "clock pin left unconnected by the tree: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] (was on $root)"
  }
}

# Each detached pin gets a buffer of its own beside the pin, driven from the
# input of the nearest leaf buffer of its clock net. It then sees the leaves'
# latency without loading a leaf net with the pin and its wire.
proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaves [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> root]} {
    dict lappend leaves $root $inst
  }
}
set core [$block getCoreArea]
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
# With an engine trunk (CTS_ENGINE_TRUNK, flow/cluster/engine_clock.tcl) the
# detached pins wait for the trunk instead.
set engine_trunk [expr {[info exists ::env(CTS_ENGINE_TRUNK)] && $::env(CTS_ENGINE_TRUNK)}]
set count 0
foreach pair [expr {$engine_trunk ? $dropped : [concat $detached $dropped]}] {
  lassign $pair iterm root
  set is_dropped [expr {[lsearch -exact $dropped $pair] >= 0}]
  lassign [center [$iterm getBBox]] x y

  # The builder splits the root net into a register part (ROOT_regs) and one
  # for the clock gates, whose leaves run about 150 ps early. A macro hangs on
  # the registers' leaves, a dropped clock gate on the gates' leaves.
  set candidates {}
  set keys [expr {$is_dropped ? [list $root ${root}_regs] : [list ${root}_regs $root]}]
  foreach key $keys {
    if {[dict exists $leaves $key]} {
      set candidates [dict get $leaves $key]
      break
    }
  }
  if {![llength $candidates]} {
    error "no leaf buffer of clock net $root for [[$iterm getInst] getName]"
  }
  set nearest ""
  set best inf
  foreach leaf $candidates {
    lassign [center [$leaf getBBox]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }

  set kind [expr {$is_dropped ? "dropped" : "macro"}]
  set buffer [odb::dbInst_create $block [$nearest getMaster] "clkbuf_${kind}_$count"]
  set net [odb::dbNet_create $block "clknet_${kind}_$count"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  # The pins face the logic, so the buffer goes just outside the macro's edge
  # and is legalized with the rest.
  set box [[$iterm getInst] getBBox]
  set buffer_x [expr {$x <= ([$box xMin] + [$box xMax]) / 2 ? [$box xMin] - 2 * $row_height : [$box xMax] + $row_height}]
  set buffer_x [expr {min(max($buffer_x, [$core xMin]), [$core xMax] - 2 * $row_height)}]
  $buffer setLocation $buffer_x [expr {min(max($y, [$core yMin]), [$core yMax] - $row_height)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s/%s from %s, %.1f um away" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
    [$nearest getName] [expr {$best / double([$block getDbUnitsPerMicron])}]]
  incr count
}
detailed_placement

# Port budgets against the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# The engines' trunk and the register tree's chain, where the level has one
set trunk_report {}
if {$engine_trunk} {
  source $::env(FLOW_DIR)/cluster/engine_clock.tcl
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Balance of the tree, where the level asks for it. The port budgets count
# from the registers' mean arrival, which it moves, so the SDC is read again.
set balance_report {}
if {[info exists ::env(CTS_BALANCE_SPREAD)]} {
  source $::env(FLOW_DIR)/cluster/clock_balance.tcl
  detailed_placement
  read_constraints $::env(SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set balance_report [list "clock balance buffers" $balance_added \
    "register clock arrival before balance" [format "%.1f to %.1f ps" {*}$balance_before] \
    "register clock arrival after balance" [format "%.1f to %.1f ps" {*}$balance_after]]
}

# Setup repair with the scan enable held low, as the functional mode has it
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
repair_timing -setup -setup_margin $::env(CTS_SETUP_MARGIN) -repair_tns 100
detailed_placement
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) -allow_setup_violations \
  -max_buffer_percent 30 -max_utilization $::env(CTS_MAX_UTILIZATION)

# Then with the scan enable free, for the paths that start at it. The scan
# inputs' hold checks stay active under the case analysis, so the chains
# are repaired in the first pass, with the full margin.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
repair_timing -hold -hold_margin $::env(CTS_SCAN_HOLD_MARGIN) -allow_setup_violations \
  -max_buffer_percent 30 -max_utilization $::env(CTS_MAX_UTILIZATION)
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage

# Tree and slack
estimate_parasitics -placement
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
report_clock_skew -setup > $::env(REPORT_DIR)/4_1_cts_clock.rpt
report_clock_skew -hold >> $::env(REPORT_DIR)/4_1_cts_clock.rpt
report_clock_min_period >> $::env(REPORT_DIR)/4_1_cts_clock.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format summary \
  > $::env(REPORT_DIR)/4_1_cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format summary \
  >> $::env(REPORT_DIR)/4_1_cts_paths.rpt
report_checks -path_delay max -digits 1 -fields {fanout capacitance slew} >> $::env(REPORT_DIR)/4_1_cts_paths.rpt
report_checks -path_delay min -digits 1 -fields {fanout capacitance slew} >> $::env(REPORT_DIR)/4_1_cts_paths.rpt
stage_report 4_1_cts [concat [list "hold WNS (SS and FF)" [format "%.1f ps" [worst_slack -min]] \
  "clock pins the tree dropped" [llength $dropped]] $trunk_report $balance_report]
