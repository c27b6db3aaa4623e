# Clock ports to clock muxes, and the test clock's two branches
#
# A stage of its own after the clock tree, in the shift mode's constraints
# (SIGNOFF_MODE=shift), so that the test clock is timed.
#
# Repeaters. The tree starts at the clock muxes' outputs, and the tree
# builder moves each mux to the middle of its loads: the core clock's mux to
# the spine, about 300 um from the clk and test_clk ports on the west edge.
# The first whole sign-off run of the top (2026-12-27) found the nets of the
# muxes' fan-in over the 320 ps slew limit at SS (up to 628 ps). Every net of
# the muxes' fan-in, back to the ports, whose load stands farther than
# CTS_PORT_STEP from its driver gets a chain of CTS_PORT_BUFFER repeaters to
# that load, first along y and then along x (the west strip, then the spine).
#
# Test clock match. In shift, test_clk reaches both trees, and the core
# tree's branch carries the chain that raises the registers to the engines'
# latency (engine_clock.tcl). In that sign-off run the APB tree's registers
# were clocked at about 0.28 ns and the core tree's at about 1.08 ns at SS,
# which failed hold between them and at the APB outputs, and port skew. The
# APB mux's test-clock input gets a chain of CTS_TEST_MATCH_BUFFER until the
# APB registers' mean arrival in shift lies CTS_TEST_MATCH_MARGIN after the
# core registers' mean. The functional clocks do not pass it: test_mode,
# held low in the functional mode, selects pclk there.

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/cluster/clock_procs.tcl
set ::clock_tree_built 1
if {![info exists ::env(SIGNOFF_MODE)] || $::env(SIGNOFF_MODE) ne "shift"} {
  error "clock_ports.tcl runs in the shift mode (SIGNOFF_MODE=shift)"
}
open_stage_corners
pad_cells
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::units}]
}
proc iterm_xy {iterm} {
  set box [$iterm getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
# The driver of a net: an output ITerm (kind iterm) or a port (kind bterm),
# with its location
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list $iterm [iterm_xy $iterm] iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set box [$bterm getBBox]
      return [list $bterm [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [um [expr {([$box yMin] + [$box yMax]) / 2}]]] bterm]
    }
  }
  error "net [$net getName] has no driver"
}

# The muxes
set muxes {}
foreach name $::env(PLACE_CLOCK_MUX_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no clock mux output net $name"
  }
  lassign [net_driver $net] driver - kind
  if {$kind ne "iterm"} {
    error "clock mux output net $name is driven by a port"
  }
  dict set muxes $name [$driver getInst]
}

# The fan-in cone of the muxes, back to ports or registers: each net with its
# loads inside the cone
set cone [dict create]
set visited [dict create]
proc walk_cone {inst} {
  if {[dict exists $::visited [$inst getName]]} return
  dict set ::visited [$inst getName] 1
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] in {POWER GROUND}} continue
    dict lappend ::cone [$net getName] $iterm
    lassign [net_driver $net] driver - kind
    if {$kind eq "iterm"} {
      set source [$driver getInst]
      if {![balance_is_sink $source] && ![[$source getMaster] isBlock]} {
        walk_cone $source
      }
    }
  }
}
dict for {name mux} $muxes {
  walk_cone $mux
}

# Repeater chains
set step $::env(CTS_PORT_STEP)
set repeater [[ord::get_db] findMaster $::env(CTS_PORT_BUFFER)]
if {$repeater eq "NULL"} {
  error "no buffer $::env(CTS_PORT_BUFFER)"
}
set repeaters 0
proc place_repeater {master from x y} {
  set name [format "clkport_%d" $::repeaters]
  set inst [odb::dbInst_create $::block $master $name]
  set net [odb::dbNet_create $::block "clkport_net_$::repeaters"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $net
  set core [$::block getCoreArea]
  set x [expr {min(max(round($x * $::units), [$core xMin]), [$core xMax] - round(2 * $::units))}]
  set y [expr {min(max(round($y * $::units), [$core yMin]), [$core yMax] - round(2 * $::units))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::repeaters
  return $net
}
set chains {}
dict for {name loads} $cone {
  set net [$block findNet $name]
  lassign [net_driver $net] driver from
  lassign $from xa ya
  foreach load $loads {
    lassign [iterm_xy $load] xb yb
    set rise [expr {abs($yb - $ya)}]
    set length [expr {$rise + abs($xb - $xa)}]
    if {$length <= $step} continue
    set count [expr {int(ceil($length / $step)) - 1}]
    $load disconnect
    set chain_net $net
    for {set i 1} {$i <= $count} {incr i} {
      set s [expr {$length * $i / ($count + 1)}]
      if {$s <= $rise} {
        set x $xa
        set y [expr {$ya + ($yb > $ya ? $s : -$s)}]
      } else {
        set x [expr {$xa + ($xb > $xa ? 1 : -1) * ($s - $rise)}]
        set y $yb
      }
      set chain_net [place_repeater $repeater $chain_net $x $y]
    }
    $load connect $chain_net
    lappend chains [format "%s to %s/%s: %.1f um, %d repeaters" $name [[$load getInst] getName] \
      [[$load getMTerm] getName] $length $count]
  }
}
puts "clock mux fan-in: [dict size $cone] nets, $repeaters repeaters"
foreach line $chains {
  puts "  $line"
}
detailed_placement
estimate_parasitics -placement

# Test clock match
# The APB tree's registers are the sinks below its mux; every other register
# of the test clock belongs to the core tree.
proc tree_sinks {net sinks_name} {
  upvar $sinks_name sinks
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[balance_is_sink $inst]} {
      dict set sinks [$iterm getName] 1
    } elseif {![[$inst getMaster] isBlock]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          tree_sinks [$output getNet] sinks
        }
      }
    }
  }
}
set match_root [$block findNet $::env(CTS_TEST_MATCH_ROOT)]
if {$match_root eq "NULL"} {
  error "no clock net $::env(CTS_TEST_MATCH_ROOT)"
}
set apb_sinks [dict create]
tree_sinks $match_root apb_sinks
set test_clock [get_clocks $::env(CTS_TEST_MATCH_CLOCK)]
proc tree_means {} {
  set sums {0.0 0 0.0 0}
  dict for {iterm arrival} [balance_arrivals $::test_clock] {
    set k [expr {[dict exists $::apb_sinks [$iterm getName]] ? 0 : 2}]
    lset sums $k [expr {[lindex $sums $k] + $arrival}]
    lset sums [expr {$k + 1}] [expr {[lindex $sums [expr {$k + 1}]] + 1}]
  }
  lassign $sums apb_sum apb_count core_sum core_count
  if {!$apb_count || !$core_count} {
    error "test clock match: $apb_count registers below $::env(CTS_TEST_MATCH_ROOT), $core_count elsewhere"
  }
  return [list [expr {$apb_sum / $apb_count}] $apb_count [expr {$core_sum / $core_count}] $core_count]
}

# The mux input that carries the test clock: the one whose fan-in reaches
# the test clock's port
set mux [dict get $muxes $::env(CTS_TEST_MATCH_ROOT)]
proc reaches_port {net port depth} {
  if {$depth > 40} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  lassign [net_driver $net] driver - kind
  if {$kind ne "iterm"} {
    return 0
  }
  set inst [$driver getInst]
  if {[balance_is_sink $inst]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reaches_port [$iterm getNet] $port [expr {$depth + 1}]]} {
      return 1
    }
  }
  return 0
}
set test_pins {}
foreach iterm [$mux getITerms] {
  if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reaches_port [$iterm getNet] $::env(CTS_TEST_MATCH_PORT) 0]} {
    lappend test_pins $iterm
  }
}
if {[llength $test_pins] != 1} {
  error "test clock match: [llength $test_pins] inputs of [$mux getName] reach $::env(CTS_TEST_MATCH_PORT), not one"
}
set test_pin [lindex $test_pins 0]
lassign [iterm_xy $test_pin] match_x match_y

set match_added 0
set match_unit 14.0
lassign [tree_means] apb_before apb_count core_before core_count
for {set round 0} {$round < 4} {incr round} {
  lassign [tree_means] apb_mean apb_count core_mean core_count
  set deficit [expr {$core_mean + $::env(CTS_TEST_MATCH_MARGIN) - $apb_mean}]
  puts [format "test clock match round %d: APB registers' mean %.1f ps (%d), core registers' mean %.1f ps (%d), %.1f ps short" \
    $round $apb_mean $apb_count $core_mean $core_count $deficit]
  if {$deficit <= 0} break
  set count [expr {max(1, int(ceil(($round ? 1.0 : 2.0 / 3.0) * $deficit / $match_unit)))}]
  for {set i 0} {$i < $count} {incr i} {
    set pin [sta::find_pin [$test_pin getName]]
    set buffer [insert_buffer -buffer_cell $::env(CTS_TEST_MATCH_BUFFER) -net [[$test_pin getNet] getName] \
      -load_pins [list $pin] -location [list $match_x $match_y] -buffer_name clkmatch_ -net_name clkmatch_net_]
    [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
    incr match_added
  }
  detailed_placement
  estimate_parasitics -placement
  lassign [tree_means] apb_after
  set match_unit [expr {max(3.0, ($apb_after - $apb_mean) / $count)}]
}
lassign [tree_means] apb_after apb_count core_after core_count
if {$core_after + $::env(CTS_TEST_MATCH_MARGIN) - $apb_after > 5.0} {
  error [format "test clock match: the APB registers' mean (%.1f ps) still lies before the core registers' (%.1f ps)" \
    $apb_after $core_after]
}

# Hold in shift
# The stages after this one repair hold in the functional mode only. In
# shift the APB registers now stand about 700 ps later than the test clock's
# input budgets assumed before the match, and a trial on the clock-tree
# database of 2026-12-27 read 522 shift-mode hold misses down to -91.5 ps
# after the match: APB and ingress inputs, the APB domain's crossings and the
# engines' outputs. Shift's setup checks, at the test clock's 10 ns, bound the
# repair, at the clock tree's margin; the functional mode's are seen again
# from the global route on.
set cells_before [llength [$block getInsts]]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN) \
  -max_buffer_percent 10 -max_utilization $::env(CTS_MAX_UTILIZATION)
set shift_hold_buffers [expr {[llength [$block getInsts]] - $cells_before}]
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
save_stage

# Report: shift-mode slack and the port skew's registers
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format summary \
  > $::env(REPORT_DIR)/4_2_clock_ports_paths.rpt
report_checks -path_delay min -digits 1 -fields {fanout capacitance slew} >> $::env(REPORT_DIR)/4_2_clock_ports_paths.rpt
stage_report 4_2_clock_ports [list \
  "clock mux fan-in nets" [dict size $cone] \
  "repeaters on the fan-in" $repeaters \
  "test clock match buffers" $match_added \
  "shift-mode hold buffers" $shift_hold_buffers \
  "APB registers' mean in shift, before and after (SS)" [format "%.1f and %.1f ps" $apb_before $apb_after] \
  "core registers' mean in shift, before and after (SS)" [format "%.1f and %.1f ps" $core_before $core_after] \
  "shift hold WNS (SS and FF)" [format "%.1f ps" [worst_slack -min]]]
