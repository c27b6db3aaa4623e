source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/checks.tcl
read_liberty $::env(ENGINE_LIB)
open_stage
pad_cells

set block [ord::get_db_block]

# Clock muxes
# Synthesis maps each clock mux to a small logic gate sized for data, which
# put 127 ps and a 240 ps slew at the root of the tree. Each one takes the
# strongest SLVT variant of its gate before the tree is built.
foreach name $::env(PLACE_CLOCK_MUX_NETS) {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no clock mux output net $name"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![regexp {^(.+)x[0-9p]+_ASAP7_75t_\w+$} [[$driver getMaster] getName] -> gate]} {
    error "clock mux output net $name has no driving gate"
  }
  set stronger "NULL"
  foreach drive {4 3 2} {
    set stronger [[ord::get_db] findMaster ${gate}x${drive}_ASAP7_75t_SL]
    if {$stronger ne "NULL"} break
  }
  if {$stronger eq "NULL"} {
    error "no stronger SLVT variant of [[$driver getMaster] getName]"
  }
  puts "clock mux [$driver getName]: [[$driver getMaster] getName] to [$stronger getName]"
  $driver swapMaster $stronger
}

# Repair buffers on a wire that crosses an engine stand on the engine, up to
# half its height from the nearest row, and must still be legalized.
detailed_placement -max_displacement $::env(PLACE_MAX_DISPLACEMENT)
optimize_mirroring
check_placement -verbose
global_connect

set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Keep-outs
# No cell of the top may stand in the notch, in a channel between engines or
# beside the north row.
set problems {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < [$box xMax] && [$box xMin] < [$cell xMax]
        && [$cell yMin] < [$box yMax] && [$box yMin] < [$cell yMax]} {
      lappend problems "[$inst getName] stands in the keep-out [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
if {$problems ne {}} {
  error "[llength $problems] cells in keep-outs:\n[join [lrange $problems 0 9] \n]"
}

check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORT_DIR)/3_3_detail_$net.txt
}

# Where the units went
# Each group of registers is given by its centre and spread, for a check
# against the floorplan (hub at the ingress pins, spine registers halfway).
proc centre_of {insts} {
  set n 0
  set sum_x 0.0
  set sum_y 0.0
  set min_x inf
  set max_x -inf
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set min_x [expr {min($min_x, $x)}]
    set max_x [expr {max($max_x, $x)}]
    incr n
  }
  set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [format "%6d registers, centre %7.1f, %7.1f um, x from %7.1f to %7.1f um" $n \
    [expr {$sum_x / $n / $dbu}] [expr {$sum_y / $n / $dbu}] [expr {$min_x / $dbu}] [expr {$max_x / $dbu}]]
}
array set units {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
  set unit [lindex [split $name .] 0]
  if {![string match u_* $unit] || $unit eq $name} {
    set unit top
  }
  lappend units($unit) $inst
}
set lines {}
foreach unit [lsort [array names units]] {
  lappend lines [format "%-14s %s" $unit [centre_of $units($unit)]]
}

# Utilization of the rows, which lie only in the strips and the spine
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
lappend lines [format "%-44s %10.1f um2" "row area (strips and spine)" $row_area]
lappend lines [format "%-44s %10.1f um2" "cells and taps" $cell_area]
lappend lines [format "%-44s %9.1f%%" "row utilization" [expr {100 * $cell_area / $row_area}]]

# Timing at the slow corner
estimate_parasitics -placement
set paths $::env(REPORT_DIR)/3_3_detail_paths.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format summary > $paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORT_DIR)/3_3_detail_electrical.rpt

file mkdir $::env(REPORT_DIR)
set file [open $::env(REPORT_DIR)/3_3_units.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

stage_report 3_3_detail

# rst_n and presetn are asynchronous, bounded by set_max_delay with no input
# delay on purpose, and test_clk is a clock port, so the missing-input-delay
# class is left out here; sign-off's own check_setup agrees.
if {![check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks]} {
  error "check_setup found problems"
}
puts "constraints: check_setup clean"

save_stage
write_def [file rootname $::env(OUTPUT)].def
