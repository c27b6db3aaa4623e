source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/cluster/rows.tcl
read_liberty $::env(ENGINE_LIB)
open_stage

set block [ord::get_db_block]

proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Outline and notch
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
lassign [find_notch] notch_x0 notch_y0
set notch_x [um $notch_x0]
set notch_y [um $notch_y0]

# Engines, in name order: the south row from west to east, then the north row
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend engines [list [$inst getName] $inst]
  }
}
set engines [lmap pair [lsort -dictionary -index 0 $engines] {lindex $pair 1}]
set south_count $::env(FLOOR_SOUTH_ROW)
set north_count $::env(FLOOR_NORTH_ROW)
if {[llength $engines] != $south_count + $north_count} {
  error "expected [expr {$south_count + $north_count}] engines, found [llength $engines]"
}
set master [[lindex $engines 0] getMaster]
set engine_width [um [$master getWidth]]
set engine_height [um [$master getHeight]]

# Placement grid
# Engine x lies on the common multiple of the site width and the M5 pitch,
# so that the engine's M5 pins stay on the top's tracks in both orientations.
# Engine y lies on a row boundary.
set site [[lindex [$block getRows] 0] getSite]
set row [um [$site getHeight]]
set m5_pitch [[[ord::get_db_tech] findLayer M5] getPitch]
set step [$site getWidth]
while {$step % $m5_pitch} {
  incr step [$site getWidth]
}
set grid [um $step]

# Columns
# One channel of the south row, the one west of the column named by
# FLOOR_STAGE_COLUMN, is as wide as FLOOR_STAGE_CHANNEL: the spine's later
# register stage stands in it, in rows north and south of the spine (the
# stage's pocket). The other channels are as wide as the south row allows
# with that one, up to the limit. The west strip takes whatever the channels
# don't, and the east strip is kept. Every width lies on the engine grid.
set west_min $::env(FLOOR_WEST_STRIP)
set east $::env(FLOOR_EAST_STRIP)
set stage_column $::env(FLOOR_STAGE_COLUMN)
if {$stage_column < 1 || $stage_column >= $south_count} {
  error "the stage's column $stage_column has no channel west of it in the south row"
}
set stage_channel [expr {$grid * round($::env(FLOOR_STAGE_CHANNEL) / $grid)}]
if {abs($stage_channel - $::env(FLOOR_STAGE_CHANNEL)) > 1e-6} {
  error "the stage's channel of $::env(FLOOR_STAGE_CHANNEL) um is off the $grid um engine grid"
}
set room [expr {$width - $west_min - $east - $south_count * $engine_width - $stage_channel}]
set channel [expr {min($::env(FLOOR_CHANNEL_MAX), $room / ($south_count - 2))}]
set channel [expr {$grid * floor($channel / $grid + 1e-9)}]
set channels {}
for {set i 1} {$i < $south_count} {incr i} {
  lappend channels [expr {$i == $stage_column ? $stage_channel : $channel}]
}
set used [expr {$south_count * $engine_width}]
foreach gap $channels {
  set used [expr {$used + $gap}]
}
set west [expr {$grid * floor(($width - $east - $used) / $grid + 1e-9)}]
if {$channel < $::env(FLOOR_CHANNEL_MIN) || $stage_channel > $::env(FLOOR_CHANNEL_MAX)
    || $west < $west_min - 1e-6} {
  error [format "south row does not fit: channels %s um, west strip %.3f um" $channels $west]
}
set columns [list $west]
foreach gap $channels {
  lappend columns [expr {[lindex $columns end] + $engine_width + $gap}]
}

# Rows of engines
# South row in R0, so its north edge (ingress and configuration pins) faces
# the spine. North row in MX, with the same edge turned south to the spine,
# and stacked over the first columns of the south row.
set south_y [expr {$row * ceil($::env(FLOOR_SOUTH_STRIP) / $row - 1e-9)}]
set north_y $notch_y
set slots {}
for {set i 0} {$i < $south_count} {incr i} {
  lappend slots [list [lindex $columns $i] $south_y R0]
}
for {set i 0} {$i < $north_count} {incr i} {
  lappend slots [list [lindex $columns $i] $north_y MX]
}
foreach inst $engines slot $slots {
  lassign $slot x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

set south_top [expr {$south_y + $engine_height}]
set spine [expr {$north_y - $south_top}]
set north_end [expr {[lindex $columns [expr {$north_count - 1}]] + $engine_width}]
set east_strip [expr {$width - ([lindex $columns end] + $engine_width)}]
set north_strip [expr {$height - $north_y - $engine_height}]
set notch_gap [expr {$notch_x - $north_end}]
if {$notch_gap < 0} {
  error [format "north row runs %.3f um into the notch" [expr {-$notch_gap}]]
}
if {$spine > $::env(FLOOR_CHANNEL_MAX)} {
  error [format "spine of %.3f um is wider than the channel limit" $spine]
}

# Keep-outs
# Top cells stand only in the strips, the spine and the stage's pocket. Rows
# are taken out of the channels between engines and of the gap between the
# north row and the notch, and a placement blockage marks each of them. In
# the stage's channel the rows within FLOOR_POCKET_DEPTH of the spine stay,
# in both rows of engines.
set depth [expr {$row * round($::env(FLOOR_POCKET_DEPTH) / $row)}]
set keepouts {}
set channel_boxes {}
set pockets {}
foreach first [list 0 $south_count] count [list $south_count $north_count] {
  for {set i 0} {$i < $count - 1} {incr i} {
    set box [[lindex $engines [expr {$first + $i}]] getBBox]
    set next [[lindex $engines [expr {$first + $i + 1}]] getBBox]
    set channel_box [list [$box xMax] [$box yMin] [$next xMin] [$box yMax]]
    lappend channel_boxes $channel_box
    if {$i + 1 != $stage_column} {
      lappend keepouts $channel_box
      continue
    }
    # The pocket: the part of the channel next to the spine
    if {[$box yMax] <= [dbu $south_top] + 1} {
      set edge [expr {[$box yMax] - [dbu $depth]}]
      lappend keepouts [list [$box xMax] [$box yMin] [$next xMin] $edge]
      lappend pockets [list [$box xMax] $edge [$next xMin] [$box yMax]]
    } else {
      set edge [expr {[$box yMin] + [dbu $depth]}]
      lappend keepouts [list [$box xMax] $edge [$next xMin] [$box yMax]]
      lappend pockets [list [$box xMax] [$box yMin] [$next xMin] $edge]
    }
  }
}
if {[llength $pockets] != 2} {
  error "the stage's channel gives [llength $pockets] pockets, not one in each row"
}
set box [[lindex $engines end] getBBox]
lappend keepouts [list [$box xMax] [$box yMin] [dbu $notch_x] [$box yMax]]
foreach keepout $keepouts {
  remove_rows_in {*}$keepout
  odb::dbBlockage_create $block {*}$keepout
}

# Taps and endcaps
# Rows are also cut around each engine, by its halo.
set halo $::env(FLOOR_HALO)
tapcell \
  -distance $::env(FLOOR_TAP_DISTANCE) \
  -tapcell_master $::env(KIT_TAP) \
  -endcap_master $::env(KIT_TAP) \
  -halo_width_x $halo \
  -halo_width_y $halo
global_connect

# Checks
# Every engine must face the spine with its ingress edge, and every channel
# must keep to the limit.
set problems {}
foreach inst $engines {
  set box [$inst getBBox]
  set spine_edge [expr {[$inst getOrient] eq "MX" ? [$box yMin] : [$box yMax]}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set pin [[$iterm getMTerm] getName]
    set on_spine 0
    foreach pattern $::env(FLOOR_SPINE_PINS) {
      if {[string match $pattern $pin]} {
        set on_spine 1
      }
    }
    set pin_box [$iterm getBBox]
    set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set near [expr {abs($y - $spine_edge) < [dbu 1.0]}]
    if {$on_spine != $near} {
      lappend problems "[$inst getName]/$pin is [expr {$near ? {} : {not }}]on the spine edge"
    }
  }
}
set channels {}
foreach channel_box $channel_boxes {
  lassign $channel_box x0 y0 x1 y1
  lappend channels [um [expr {$x1 - $x0}]]
}
foreach gap [concat $channels [list $spine]] {
  if {$gap > $::env(FLOOR_CHANNEL_MAX)} {
    lappend problems [format "channel of %.3f um is over the limit" $gap]
  }
}
if {$problems ne {}} {
  error "engine placement:\n[join [lrange $problems 0 19] \n]"
}

# Placement arithmetic
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}
set lines [list \
  [format "%-44s %10s um" "outline" [format "%.3f x %.3f" $width $height]] \
  [format "%-44s %10s um" "notch corner" [format "%.3f, %.3f" $notch_x $notch_y]] \
  [format "%-44s %10s um" "engine abstract" [format "%.3f x %.3f" $engine_width $engine_height]] \
  [format "%-44s %10.3f um" "engine placement grid" $grid] \
  [format "%-44s %10.3f um" "west strip" $west] \
  [format "%-44s %10s um" "channels" [join [lmap gap $channels {format %.3f $gap}] " "]] \
  [format "%-44s %10.3f um" "east strip, south row" $east_strip] \
  [format "%-44s %10.3f um" "south strip" $south_y] \
  [format "%-44s %10.3f um" "spine" $spine] \
  [format "%-44s %10.3f um" "north strip" $north_strip] \
  [format "%-44s %10.3f um" "gap between north row and notch (no rows)" $notch_gap] \
  [format "%-44s %10.3f um" "stage pocket depth from the spine" $depth] \
  [format "%-44s %10.1f um2" "row area for the top's cells" $row_area]]
foreach pocket $pockets {
  lassign $pocket x0 y0 x1 y1
  lappend lines [format "%-44s %10s um" "stage pocket" [format "%.3f, %.3f to %.3f, %.3f" \
    [um $x0] [um $y0] [um $x1] [um $y1]]]
}
foreach inst $engines {
  lassign [$inst getLocation] x y
  lappend lines [format "%-44s %10s" [$inst getName] [format "%.3f, %.3f %s" [um $x] [um $y] [$inst getOrient]]]
}
file mkdir $::env(REPORT_DIR)
set file [open $::env(REPORT_DIR)/2_2_columns.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

save_stage
stage_report 2_2_engines
