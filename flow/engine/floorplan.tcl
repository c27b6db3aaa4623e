source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/engine/macros.tcl

read_kit_views
read_liberty_corner SS
read_verilog $::env(INPUT)
link_design $::env(DESIGN)
read_constraints $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um2 {master} {
  global dbu
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# Outline
# The die, core and pins are committed inputs, so that the top, which is
# placed against the engine's abstract, stays valid when the engine changes.
# The cells must still fit. Flops grow when the scan swap turns DFFHQNxN into
# SDFHxN, and every cell area grows again with the clock tree, hold buffers
# and repair, so the grown area is held to the target utilization.
source $::env(FLOW_DIR)/engine/outline.tcl

set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [um2 $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [um2 $master]}]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set scan_growth [expr {$scan_growth + [um2 $scan_master] - [um2 $master]}]
  }
}
set growth $::env(FLOOR_GROWTH)
set utilization $::env(FLOOR_UTILIZATION)
set final_cells [expr {($cell_area + $scan_growth) * $growth}]

lassign $outline_die die_x0 die_y0 die_x1 die_y1
lassign $outline_core core_x0 core_y0 core_x1 core_y1
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
set core_area [expr {$core_width * $core_height}]

# Taps are about one 0.108 um cell every 25 um of row, plus two endcaps a row.
set tap_master [$db findMaster $::env(KIT_TAP)]
set taps [expr {$outline_rows * (2 + $core_width / $::env(PDN_TAP_DISTANCE))}]
set tap_area [expr {$taps * [um2 $tap_master]}]
set expected [expr {($final_cells + $macro_area + $tap_area) / $core_area}]
set room [expr {$utilization * $core_area - $macro_area - $tap_area}]

set sizing [list \
  [format "%-40s %10.1f um2" "synthesized cells" $cell_area] \
  [format "%-40s %10.1f um2" "scan swap growth" $scan_growth] \
  [format "%-40s %10.2f" "growth for tree and repair" $growth] \
  [format "%-40s %10.1f um2" "expected final cells" $final_cells] \
  [format "%-40s %10.1f um2" "macros" $macro_area] \
  [format "%-40s %10.1f um2" "taps, estimated" $tap_area] \
  [format "%-40s %10s um" "core, committed" [format "%.3f x %.3f" $core_width $core_height]] \
  [format "%-40s %10s um" "die, committed" \
     [format "%.3f x %.3f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]] \
  [format "%-40s %10.2f" "target utilization" $utilization] \
  [format "%-40s %10.1f um2" "room for final cells at the target" $room] \
  [format "%-40s %9.1f%%" "utilization at synthesis" \
     [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]] \
  [format "%-40s %9.1f%%" "utilization expected after routing" [expr {100 * $expected}]]]
file mkdir $::env(REPORT_DIR)
set file [open $::env(REPORT_DIR)/2_1_sizing.rpt w]
puts $file [join $sizing \n]
close $file
puts [join $sizing \n]
# The floorplan check holds the placed and the finished engine to the target
# within FLOOR_UTILIZATION_TOLERANCE, so only an estimate beyond that stops here.
set ceiling [expr {$utilization + $::env(FLOOR_UTILIZATION_TOLERANCE)}]
if {$expected > $ceiling} {
  error [format "expected final cells of %.1f um2 do not fit the committed core: %.1f um2 fit at %.0f%% utilization, %.1f%% expected" \
    $final_cells $room [expr {100 * $ceiling}] [expr {100 * $expected}]]
}

initialize_floorplan \
  -die_area $outline_die \
  -core_area $outline_core \
  -site $::env(KIT_SITE)
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

# Rows as committed
set sites {}
set lefts {}
set bottoms {}
set rights {}
set tops {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set sites [[$row getSite] getName] 1
  lappend lefts [$box xMin]
  lappend bottoms [$box yMin]
  lappend rights [$box xMax]
  lappend tops [$box yMax]
}
set row_box [lmap value [list [tcl::mathfunc::min {*}$lefts] [tcl::mathfunc::min {*}$bottoms] \
  [tcl::mathfunc::max {*}$rights] [tcl::mathfunc::max {*}$tops]] {format %.3f [expr {$value / double($dbu)}]}]
set rows [list [llength [lsort -unique $bottoms]] [dict keys $sites] $row_box]
set committed [list $outline_rows $outline_site $outline_row_box]
if {$rows ne $committed} {
  error "rows (count, site, extent) are $rows, committed $committed"
}

# Tie cells
# Synthesis leaves one tie cell of each kind; give every load its own. The
# new cells are put beside loads that have no place yet, so they are taken
# off again for global placement.
foreach tie [list $::env(KIT_TIE_HIGH) $::env(KIT_TIE_LOW)] {
  set cell [lindex $tie 0]
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/[lindex $tie 1]
  foreach inst [get_cells -quiet -filter "ref_name == $cell" *] {
    [sta::sta_to_db_inst $inst] setPlacementStatus NONE
  }
}

place_engine_macros
check_macros

source $::env(FLOW_DIR)/engine/pins.tcl
place_committed_pins

save_stage
stage_report 2_1_floorplan
