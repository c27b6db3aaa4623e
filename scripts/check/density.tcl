# Standard-cell density in 20 um tiles

set tile_um 20.0
set shown 10

# Ceiling in percent of a tile's free row area, from the make target
if {![info exists ::env(CHECK_DENSITY_LIMIT)] || ![string is double -strict $::env(CHECK_DENSITY_LIMIT)]} {
  puts "DENSITY FAIL no ceiling given (CHECK_DENSITY_LIMIT)"
  exit 1
}
set limit $::env(CHECK_DENSITY_LIMIT)

if {[catch {read_db $::env(CHECK_ODB)} message]} {
  puts "DENSITY FAIL cannot read $::env(CHECK_ODB): $message"
  exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "DENSITY FAIL no block in $::env(CHECK_ODB)"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set tile [expr {round($tile_um * $dbu)}]
set die [$block getDieArea]
set die_x0 [$die xMin]
set die_y0 [$die yMin]
set columns [expr {int(ceil(([$die xMax] - $die_x0) / double($tile)))}]
set tile_rows [expr {int(ceil(([$die yMax] - $die_y0) / double($tile)))}]

proc tile_span {low high origin} {
  global tile
  return [list [expr {($low - $origin) / $tile}] [expr {($high - 1 - $origin) / $tile}]]
}

# Area (dbu squared) of the union of rectangles, all inside one row piece
proc union_area {rects} {
  set xs {}
  foreach rect $rects {
    lappend xs [lindex $rect 0] [lindex $rect 2]
  }
  set xs [lsort -integer -unique $xs]
  set area 0
  foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
    set spans {}
    foreach rect $rects {
      lassign $rect rx0 ry0 rx1 ry1
      if {$rx0 <= $x0 && $rx1 >= $x1} {
        lappend spans [list $ry0 $ry1]
      }
    }
    set covered 0
    set reach {}
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$reach eq {} || $y0 > $reach} {
        incr covered [expr {$y1 - $y0}]
        set reach $y1
      } elseif {$y1 > $reach} {
        incr covered [expr {$y1 - $reach}]
        set reach $y1
      }
    }
    incr area [expr {($x1 - $x0) * $covered}]
  }
  return $area
}

# Obstacles: macros and hardened blocks, and every placement blockage (the
# notch and the channels among them)
set obstacles {}
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst isPlaced]} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    incr macros
  }
}
set blockages 0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  incr blockages
}

# Free row area of each tile
set free [dict create]
set row_count 0
foreach row [$block getRows] {
  incr row_count
  set box [$row getBBox]
  set row_x0 [$box xMin]
  set row_y0 [$box yMin]
  set row_x1 [$box xMax]
  set row_y1 [$box yMax]
  set near {}
  foreach obstacle $obstacles {
    lassign $obstacle ox0 oy0 ox1 oy1
    if {$ox0 < $row_x1 && $ox1 > $row_x0 && $oy0 < $row_y1 && $oy1 > $row_y0} {
      lappend near $obstacle
    }
  }
  lassign [tile_span $row_x0 $row_x1 $die_x0] i0 i1
  lassign [tile_span $row_y0 $row_y1 $die_y0] j0 j1
  for {set j $j0} {$j <= $j1} {incr j} {
    set y0 [expr {max($row_y0, $die_y0 + $j * $tile)}]
    set y1 [expr {min($row_y1, $die_y0 + ($j + 1) * $tile)}]
    for {set i $i0} {$i <= $i1} {incr i} {
      set x0 [expr {max($row_x0, $die_x0 + $i * $tile)}]
      set x1 [expr {min($row_x1, $die_x0 + ($i + 1) * $tile)}]
      set clipped {}
      foreach obstacle $near {
        lassign $obstacle ox0 oy0 ox1 oy1
        if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
          lappend clipped [list [expr {max($ox0, $x0)}] [expr {max($oy0, $y0)}] \
            [expr {min($ox1, $x1)}] [expr {min($oy1, $y1)}]]
        }
      }
      set area [expr {($x1 - $x0) * ($y1 - $y0)}]
      if {$clipped ne {}} {
        set area [expr {$area - [union_area $clipped]}]
      }
      dict incr free "$i $j" $area
    }
  }
}

# Cell area of each tile, split by overlap. Fill is left out, so that the
# check reads the same before and after the final stage. Well taps are left
# out too. They end every row, and the engine's rows east of its west banks
# start 20 nm before a tile edge, so the tile west of that edge would read
# 100% from row ends alone.
set used [dict create]
set cells 0
set fill 0
set taps 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_SPACER"} {
    incr fill
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr taps
    continue
  }
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  incr cells
  set box [$inst getBBox]
  lassign [tile_span [$box xMin] [$box xMax] $die_x0] i0 i1
  lassign [tile_span [$box yMin] [$box yMax] $die_y0] j0 j1
  for {set j $j0} {$j <= $j1} {incr j} {
    set y0 [expr {max([$box yMin], $die_y0 + $j * $tile)}]
    set y1 [expr {min([$box yMax], $die_y0 + ($j + 1) * $tile)}]
    for {set i $i0} {$i <= $i1} {incr i} {
      set x0 [expr {max([$box xMin], $die_x0 + $i * $tile)}]
      set x1 [expr {min([$box xMax], $die_x0 + ($i + 1) * $tile)}]
      dict incr used "$i $j" [expr {($x1 - $x0) * ($y1 - $y0)}]
    }
  }
}

# Tiles
set um2 [expr {double($dbu) * $dbu}]
set results {}
set skipped 0
set stray 0.0
for {set j 0} {$j < $tile_rows} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set area [expr {[dict exists $free "$i $j"] ? [dict get $free "$i $j"] : 0}]
    set cell_area [expr {[dict exists $used "$i $j"] ? [dict get $used "$i $j"] : 0}]
    if {$area <= 0} {
      incr skipped
      set stray [expr {$stray + $cell_area / $um2}]
      continue
    }
    lappend results [list [expr {100.0 * $cell_area / $area}] $i $j [expr {$cell_area / $um2}] [expr {$area / $um2}]]
  }
}

puts "[file tail $::env(CHECK_ODB)]: $cells placed cells in $row_count rows, $macros macros, $blockages placement blockages"
puts "left out: $fill fill cells, $taps well taps, $unplaced unplaced cells"
puts [format "%d tiles of %.0f um, %d skipped with no free area" [expr {$columns * $tile_rows}] $tile_um $skipped]
if {$stray > 0} {
  puts [format "note: %.1f um2 of cells stand in tiles with no free row area" $stray]
}
if {$results eq {}} {
  puts "DENSITY FAIL no tile with free area"
  exit 1
}

set results [lsort -real -decreasing -index 0 $results]

# Tiles by share, in bands of 10%, and the shares at which the densest half
# and tenth of the free row area begin. Weighting by free area keeps the
# slivers beside macros from pulling the figures down.
set bands [lrepeat 11 0]
set total 0.0
foreach result $results {
  set band [expr {min(10, int([lindex $result 0] / 10.0))}]
  lset bands $band [expr {[lindex $bands $band] + 1}]
  set total [expr {$total + [lindex $result 4]}]
}
set counts {}
foreach count [lrange $bands 0 9] low {0 10 20 30 40 50 60 70 80 90} {
  lappend counts "$low-[expr {$low + 10}]% $count"
}
lappend counts "100% and over [lindex $bands 10]"
puts "tiles by share: [join $counts {, }]"
set reach 0.0
set tenth {}
set half {}
foreach result $results {
  set reach [expr {$reach + [lindex $result 4]}]
  if {$tenth eq {} && $reach >= 0.1 * $total} {
    set tenth [lindex $result 0]
  }
  if {$half eq {} && $reach >= 0.5 * $total} {
    set half [lindex $result 0]
  }
}
puts [format "free row area %.0f um2: densest tenth from %.1f%%, densest half from %.1f%%" $total $tenth $half]

puts [format "%-28s %12s %12s %8s" "tile (um)" "cells um2" "free um2" "share"]
foreach result [lrange $results 0 [expr {$shown - 1}]] {
  lassign $result share i j cell_area area
  set x [expr {($die_x0 + $i * $tile) / double($dbu)}]
  set y [expr {($die_y0 + $j * $tile) / double($dbu)}]
  puts [format "%-28s %12.1f %12.1f %7.1f%%" \
    [format "%.1f-%.1f, %.1f-%.1f" $x [expr {$x + $tile_um}] $y [expr {$y + $tile_um}]] $cell_area $area $share]
}

set over 0
foreach result $results {
  if {[lindex $result 0] > $limit} {
    incr over
  }
}
lassign [lindex $results 0] worst i j
set where [format "%.1f, %.1f um" [expr {($die_x0 + $i * $tile) / double($dbu)}] [expr {($die_y0 + $j * $tile) / double($dbu)}]]
if {$over > 0} {
  puts [format "DENSITY FAIL %d of %d tiles above %.0f%%, worst %.1f%% at %s" $over [llength $results] $limit $worst $where]
  exit 1
}
puts [format "DENSITY PASS %d tiles at most %.0f%%, worst %.1f%% at %s" [llength $results] $limit $worst $where]
exit 0
