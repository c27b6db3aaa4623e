source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/cluster/rows.tcl

read_kit_views
read_lef $::env(ENGINE_LEF)
read_liberty_corner SS
read_liberty $::env(ENGINE_LIB)
read_verilog $::env(INPUT)
link_design $::env(DESIGN)
read_constraints $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap_up {value step} {
  return [expr {$step * ceil($value / $step - 1e-9)}]
}

# Engine size, from its abstract
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend engines $inst
  }
}
set masters [lsort -unique [lmap inst $engines {[$inst getMaster] getName}]]
set count [expr {$::env(FLOOR_SOUTH_ROW) + $::env(FLOOR_NORTH_ROW)}]
if {[llength $engines] != $count || [llength $masters] != 1} {
  error "expected $count instances of one hardened block, found [llength $engines] of $masters"
}
set engine [[lindex $engines 0] getMaster]
set engine_width [expr {[$engine getWidth] / double($dbu)}]
set engine_height [expr {[$engine getHeight] / double($dbu)}]

foreach lib [$db getLibs] {
  set site [$lib findSite $::env(KIT_SITE)]
  if {$site ne "NULL"} break
}
set row [expr {[$site getHeight] / double($dbu)}]
set site_width [expr {[$site getWidth] / double($dbu)}]

# Height from the stack under the notch
# The notch takes the north half of the east third, so the south row's
# engines under it, the south strip below them and the spine above them must
# fit in half the height. Every height is a whole number of rows.
set south_strip [snap_up $::env(FLOOR_SOUTH_STRIP) $row]
set spine [snap_up $::env(FLOOR_SPINE) $row]
set engine_rows [snap_up $engine_height $row]
if {$spine > $::env(FLOOR_CHANNEL_MAX)} {
  error "spine of $spine um is wider than the $::env(FLOOR_CHANNEL_MAX) um channel limit"
}
set stack [expr {$south_strip + $engine_rows + $spine}]

# Width for the south row
# Five engines, four channels (one of them the stage's, the rest at their
# narrowest), the west strip and the east strip must fit across. The outline
# is 3:2, so the width is three times the half height.
set row_width [expr {$::env(FLOOR_WEST_STRIP) + $::env(FLOOR_EAST_STRIP)
  + $::env(FLOOR_SOUTH_ROW) * $engine_width + $::env(FLOOR_STAGE_CHANNEL)
  + ($::env(FLOOR_SOUTH_ROW) - 2) * $::env(FLOOR_CHANNEL_MIN)}]
set half [snap_up [expr {max($stack, $row_width / 3.0)}] $row]
set binding [expr {$stack >= $row_width / 3.0 ? "stack under the notch" : "width of the south row"}]

set height [expr {2 * $half}]
set width [snap_up [expr {1.5 * $height}] $site_width]
set notch_x [snap_up [expr {$width - $width / 3.0}] $site_width]
set notch_y $half
set north_strip [expr {$height - $half - $engine_rows}]

# The die is the bounding rectangle, and the notch is kept out of it.
# OpenROAD takes an L-shaped die, but the pin placer fails on it as soon as
# a pin is held to a region, so every tool gets a rectangle. The core stands
# a margin inside the die, so that the outer rails and their vias stay in it.
set margin [snap_up $::env(FLOOR_MARGIN) $row]
initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]] \
  -site $::env(KIT_SITE)
source $::env(KIT_DIR)/openRoad/make_tracks.tcl

# Notch keep-out
# No row, no cell and no wire of the top in the notch: its rows go, every
# routing layer is obstructed, and a placement blockage marks it.
# The row just under the notch goes too, since its rail on the notch's edge
# would be cut by the obstruction and leave the row unpowered.
set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}] \
  [expr {round($width * $dbu)}] [expr {round($height * $dbu)}]]
remove_rows_in [lindex $notch 0] [expr {[lindex $notch 1] - [$site getHeight]}] {*}[lrange $notch 2 3]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$notch
  }
}
odb::dbBlockage_create $block {*}$notch

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Outline arithmetic
set sizing [list \
  [format "%-44s %10s um" "engine abstract" [format "%.3f x %.3f" $engine_width $engine_height]] \
  [format "%-44s %10.3f um" "row height" $row] \
  [format "%-44s %10.3f um" "south strip" $south_strip] \
  [format "%-44s %10.3f um" "engine height, whole rows" $engine_rows] \
  [format "%-44s %10.3f um" "spine" $spine] \
  [format "%-44s %10.3f um" "stack under the notch" $stack] \
  [format "%-44s %10.3f um" "south row width, other channels narrowest" $row_width] \
  [format "%-44s %10.3f um" "half height" $half] \
  [format "%-44s %10s" "half height set by" $binding] \
  [format "%-44s %10s um" "outline, 3:2" [format "%.3f x %.3f" $width $height]] \
  [format "%-44s %10s um" "notch, northeast" \
     [format "%.3f x %.3f" [expr {$width - $notch_x}] [expr {$height - $notch_y}]]] \
  [format "%-44s %10.3f um" "north strip" $north_strip] \
  [format "%-44s %10.1f um2" "die area less the notch" \
     [expr {$width * $height - ($width - $notch_x) * ($height - $notch_y)}]]]
file mkdir $::env(REPORT_DIR)
set file [open $::env(REPORT_DIR)/2_1_outline.rpt w]
puts $file [join $sizing \n]
close $file
puts [join $sizing \n]

save_stage
stage_report 2_1_floorplan
