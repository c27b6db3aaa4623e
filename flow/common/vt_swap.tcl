source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
set ::clock_tree_built 1
set stage [file rootname [file tail $::env(OUTPUT)]]

# Last setup misses of a routed database, mended without touching a wire: the
# logic cells on each failing path take the SLVT flavour of their own cell,
# whose footprint and pins are those of the LVT and RVT cells, so placement
# and routing stay exactly as they are.

# Both corners, extracted parasitics read before the SDC, as in the ECO
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  set blocks {}
  if {[info exists ::env(BLOCK_LIBS_$tag)]} {
    set blocks $::env(BLOCK_LIBS_$tag)
  }
  foreach lib [concat $::env(KIT_LIBS_$tag) $::env(KIT_MACRO_LIBS) $blocks] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(INPUT)
set block [ord::get_db_block]
set spef [file rootname $::env(OUTPUT)].spef
exec env SPEF=$spef openroad -no_init -no_splash -threads $::env(KIT_THREADS) -exit \
  $::env(FLOW_DIR)/common/extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $spef
read_spef -corner fast $spef
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]

# SWAP_REGISTERS also gives a failing path's launch register its SLVT flavour
set registers [expr {[info exists ::env(SWAP_REGISTERS)] && $::env(SWAP_REGISTERS)}]
set setup_margin $::env(SWAP_SETUP_MARGIN)
set hold_margin $::env(SWAP_HOLD_MARGIN)
set start_setup [worst_slack -max]
set start_hold [worst_slack -min]
puts [format "start: setup %.1f ps, hold %.1f ps" $start_setup $start_hold]
set hold_floor [expr {min($start_hold, $hold_margin)}]

# Same outline and pin shapes, so that no wire loses its pin
proc same_footprint {from to} {
  if {[$from getWidth] != [$to getWidth] || [$from getHeight] != [$to getHeight]} {
    return 0
  }
  foreach mterm [$from getMTerms] {
    set other [$to findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set other_shapes {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend other_shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $other_shapes]} {
      return 0
    }
  }
  return 1
}

# Rounds over the failing endpoints' worst paths
set swaps {}
set reverted 0
for {set round 1} {$round <= $::env(SWAP_ROUNDS)} {incr round} {
  if {[worst_slack -max] >= $setup_margin} break
  set paths [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 200 -endpoint_path_count 1]
  set round_swaps {}
  foreach path $paths {
    foreach pin [[$path path] pins] {
      if {[get_property $pin direction] ne "output"} continue
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst eq "NULL"} continue
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set register [$master isSequential]
      if {$register && !($registers && [regexp {^(SDF|DFF)} [$master getName]])} continue
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
      set faster [[ord::get_db] findMaster ${stem}SL]
      if {$faster eq "NULL" || ![same_footprint $master $faster]} continue
      # The scan flops are barred from synthesis only, so a register keeps its own family
      if {!$register && [llength [lmap pattern $::env(KIT_DONT_USE) {if {[string match $pattern ${stem}SL]} {set pattern} else continue}]]} continue
      set name [$inst getName]
      if {[dict exists $round_swaps $name]} continue
      replace_cell [get_cells $name] [lindex [get_lib_cells */${stem}SL] 0]
      dict set round_swaps $name [$master getName]
    }
  }
  if {[dict size $round_swaps] == 0} break

  # A swap that takes hold below its floor is undone, last first
  foreach name [lreverse [dict keys $round_swaps]] {
    if {[worst_slack -min] >= $hold_floor} break
    replace_cell [get_cells $name] [lindex [get_lib_cells */[dict get $round_swaps $name]] 0]
    dict unset round_swaps $name
    incr reverted
  }
  dict for {name from} $round_swaps {
    puts "round $round: $name from $from"
    dict set swaps $name $from
  }
  puts [format "round %d: %d cells, setup %.1f ps, hold %.1f ps" $round [dict size $round_swaps] \
    [worst_slack -max] [worst_slack -min]]
  if {[dict size $round_swaps] == 0} break
}

save_stage

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format summary \
  > $::env(REPORT_DIR)/${stage}_paths.rpt
report_checks -path_delay max -digits 1 -fields {fanout capacitance slew} >> $::env(REPORT_DIR)/${stage}_paths.rpt
stage_report $stage [list \
  "start setup WNS" [format "%.1f ps" $start_setup] \
  "start hold WNS" [format "%.1f ps" $start_hold] \
  "cells made SLVT" [dict size $swaps] \
  "swaps undone for hold" $reverted \
  "hold WNS (SS and FF)" [format "%.1f ps" [worst_slack -min]]]
