# What stands in a box of the top, and what its nets ask of each layer
#
#   make cluster-run CL=<build> STAGE=4_1_cts SCRIPT=flow/cluster/box_count.tcl \
#     BOX="300 220 340 240" BOX_REPORT=<file>
#
# Cells are counted by class from their names and masters. The demand of a
# routing direction is the number of nets that must cross the box: a net
# with pins on both sides of its vertical centre line needs a horizontal
# track through it, and one with pins above and below its horizontal centre
# line a vertical track. The supply is the tracks of each layer across the
# box, less those under the supply straps. Neither counts the wires of nets
# with a pin inside the box, which the report lists apart.
source $::env(FLOW_DIR)/common/open.tcl
read_liberty $::env(ENGINE_LIB)
open_stage

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
if {![info exists ::env(BOX)] || [llength $::env(BOX)] != 4} {
  error "BOX must give x0 y0 x1 y1 in um"
}
lassign [lmap v $::env(BOX) {expr {round($v * $dbu)}}] bx0 by0 bx1 by1
set mid_x [expr {($bx0 + $bx1) / 2}]
set mid_y [expr {($by0 + $by1) / 2}]

# Cells, by class
proc cell_class {inst} {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} { return "engine" }
  if {[string match TAP* $master]} { return "tap and endcap" }
  if {[string match FILL* $master] || [string match DECAP* $master]} { return "filler" }
  if {[string match hold* $name]} { return "hold buffer" }
  if {[string match spine_rep* $name]} { return "planned spine repeater" }
  if {[string match clkbuf* $name] || [string match clkload* $name] || [string match balance* $name]} {
    return "clock buffer"
  }
  if {[string match {*u_spine*east_*} $name] || [string match {*u_spine*west_*} $name]} {
    if {[regexp {^(DFF|SDF)} $master]} { return "spine stage flop" }
    return "spine stage logic"
  }
  if {[regexp {reset_sync|rst} $name]} { return "reset register and logic" }
  if {[regexp {read|prdata|cfg_read} $name]} { return "read chain" }
  if {[string match lockup* $name] || [string match DLL* $master]} { return "scan lock-up" }
  if {[regexp {^(rebuffer|split|input|output|wire|place|max_cap|max_length|load_slew)} $name]} {
    return "repair buffer"
  }
  if {[regexp {^(DFF|SDF)} $master]} { return "other flop" }
  if {[regexp {^(BUF|INV)} $master]} { return "other buffer or inverter" }
  return "other logic"
}

set counts [dict create]
set areas [dict create]
set inside_nets [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {$x < $bx0 || $x >= $bx1 || $y < $by0 || $y >= $by1} continue
  set class [cell_class $inst]
  dict incr counts $class
  dict set areas $class [expr {[dict exists $areas $class] ? [dict get $areas $class] : 0.0}]
  dict set areas $class [expr {[dict get $areas $class] + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set inside_nets [$net getName] 1
    }
  }
}

# Nets that cross the box
set cross_h 0
set cross_v 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $inside_nets [$net getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] < 2} continue
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set x0 [lindex $xs 0]; set x1 [lindex $xs end]
  set y0 [lindex $ys 0]; set y1 [lindex $ys end]
  # The net's bounding box must overlap the box and straddle its centre line.
  if {$x0 < $mid_x && $x1 > $mid_x && $y1 >= $by0 && $y0 <= $by1} {
    incr cross_h
  }
  if {$y0 < $mid_y && $y1 > $mid_y && $x1 >= $bx0 && $x0 <= $bx1} {
    incr cross_v
  }
}

# Tracks of each routing layer across the box, less those under straps
proc strap_cover {layer bx0 by0 bx1 by1 horizontal} {
  set covered 0
  foreach net_name {VDD VSS} {
    set net [[ord::get_db_block] findNet $net_name]
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $layer} continue
        if {[$wire xMax] <= $bx0 || [$wire xMin] >= $bx1 || [$wire yMax] <= $by0 || [$wire yMin] >= $by1} continue
        if {$horizontal} {
          if {[$wire xMin] <= $bx0 && [$wire xMax] >= $bx1} {
            incr covered [expr {min([$wire yMax], $by1) - max([$wire yMin], $by0)}]
          }
        } else {
          if {[$wire yMin] <= $by0 && [$wire yMax] >= $by1} {
            incr covered [expr {min([$wire xMax], $bx1) - max([$wire xMin], $bx0)}]
          }
        }
      }
    }
  }
  return $covered
}

set lines [list [format "box %.3f %.3f %.3f %.3f um, database %s" \
  [expr {$bx0 / $dbu}] [expr {$by0 / $dbu}] [expr {$bx1 / $dbu}] [expr {$by1 / $dbu}] $::env(INPUT)]]
lappend lines "" [format "%-28s %8s %10s" "cells" "count" "area um2"]
set total 0
set total_area 0.0
foreach class [lsort [dict keys $counts]] {
  lappend lines [format "%-28s %8d %10.2f" $class [dict get $counts $class] [dict get $areas $class]]
  incr total [dict get $counts $class]
  set total_area [expr {$total_area + [dict get $areas $class]}]
}
lappend lines [format "%-28s %8d %10.2f" "all" $total $total_area]
lappend lines [format "%-28s %8.2f %%" "of the box's area" \
  [expr {100.0 * $total_area / (($bx1 - $bx0) / $dbu) / (($by1 - $by0) / $dbu)}]]
lappend lines "" [format "%-28s %8d" "nets with a pin inside" [dict size $inside_nets]]
lappend lines [format "%-28s %8d" "nets crossing east-west" $cross_h]
lappend lines [format "%-28s %8d" "nets crossing north-south" $cross_v]
lappend lines "" [format "%-6s %-10s %8s %8s %8s" "layer" "direction" "pitch" "tracks" "free"]
set free_h 0
set free_v 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set name [$layer getName]
  if {$name in {M1 M8 M9 Pad}} continue
  set pitch [$layer getPitch]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set span [expr {$horizontal ? $by1 - $by0 : $bx1 - $bx0}]
  set tracks [expr {$span / $pitch}]
  set covered [strap_cover $layer $bx0 $by0 $bx1 $by1 $horizontal]
  set free [expr {($span - $covered) / $pitch}]
  if {$horizontal} { incr free_h $free } else { incr free_v $free }
  lappend lines [format "%-6s %-10s %8.3f %8d %8d" $name [expr {$horizontal ? "horizontal" : "vertical"}] \
    [expr {$pitch / $dbu}] $tracks $free]
}
lappend lines [format "%-17s %8s %8d" "horizontal, free" "" $free_h]
lappend lines [format "%-17s %8s %8d" "vertical, free" "" $free_v]
lappend lines "" "Tracks are counted with no regard to the signal layers that the route may use,"
lappend lines "and the engines' obstructions over the box are not taken off."
set text [join $lines \n]
puts $text
if {[info exists ::env(BOX_REPORT)]} {
  set file [open $::env(BOX_REPORT) w]
  puts $file $text
  close $file
}
