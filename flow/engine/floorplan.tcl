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

# Core size
# Flops grow when the scan swap turns DFFHQNxN into SDFHxN, and every cell
# area grows again with the clock tree, hold buffers and repair. The core is
# sized for the grown area, so the utilization after routing is the target.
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
set aspect $::env(FLOOR_ASPECT)
set final_cells [expr {($cell_area + $scan_growth) * $growth}]

# Taps are about one 0.108 um cell every 25 um of row, plus two endcaps a row.
set tap_master [$db findMaster $::env(KIT_TAP)]
set core_area [expr {($final_cells + $macro_area) / $utilization}]
for {set i 0} {$i < 3} {incr i} {
  set height [expr {sqrt($core_area * $aspect)}]
  set rows [expr {$height / 0.27}]
  set taps [expr {$rows * (2 + sqrt($core_area / $aspect) / $::env(PDN_TAP_DISTANCE))}]
  set tap_area [expr {$taps * [um2 $tap_master]}]
  set core_area [expr {($final_cells + $macro_area + $tap_area) / $utilization}]
}

# Width on the 0.432 um grid (sites and M5 tracks), height on 2.16 um (rows
# and M4 tracks), so that macros placed flush with an edge sit on tracks.
set core_width [expr {0.432 * ceil(sqrt($core_area / $aspect) / 0.432)}]
set core_height [expr {2.16 * ceil($core_width * $aspect / 2.16)}]
set margin $::env(FLOOR_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set sizing [list \
  [format "%-40s %10.1f um2" "synthesized cells" $cell_area] \
  [format "%-40s %10.1f um2" "scan swap growth" $scan_growth] \
  [format "%-40s %10.2f" "growth for tree and repair" $growth] \
  [format "%-40s %10.1f um2" "expected final cells" $final_cells] \
  [format "%-40s %10.1f um2" "macros" $macro_area] \
  [format "%-40s %10.1f um2" "taps, estimated" $tap_area] \
  [format "%-40s %10.2f" "target utilization" $utilization] \
  [format "%-40s %10.1f um2" "core area needed" $core_area] \
  [format "%-40s %10.2f" "aspect, height over width" $aspect] \
  [format "%-40s %10s um" "core" [format "%.3f x %.3f" $core_width $core_height]] \
  [format "%-40s %10s um" "die" [format "%.3f x %.3f" $die_width $die_height]] \
  [format "%-40s %9.1f%%" "utilization at synthesis" \
     [expr {100 * ($cell_area + $macro_area + $tap_area) / ($core_width * $core_height)}]] \
  [format "%-40s %9.1f%%" "utilization expected after routing" \
     [expr {100 * ($final_cells + $macro_area + $tap_area) / ($core_width * $core_height)}]]]
file mkdir $::env(REPORT_DIR)
set file [open $::env(REPORT_DIR)/2_1_sizing.rpt w]
puts $file [join $sizing \n]
close $file
puts [join $sizing \n]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(KIT_SITE)
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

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

save_stage
stage_report 2_1_floorplan
