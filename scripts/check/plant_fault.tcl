# Deliberate fault in a copy of a database, for the checks' own tests

read_db $::env(FAULT_IN)
set block [[[ord::get_db] getChip] getBlock]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set fault $::env(FAULT)

proc first_inst {test} {
  global block
  foreach inst [$block getInsts] {
    if {[apply $test $inst]} {
      return $inst
    }
  }
  error "no instance for the fault"
}

proc move_pin {bterm y0 layer} {
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set x0 [$box xMin]
  set width [$box getDX]
  set height [$box getDY]
  if {$layer eq ""} {
    set layer [$box getTechLayer]
  }
  odb::dbBPin_destroy $bpin
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x0 $y0 [expr {$x0 + $width}] [expr {$y0 + $height}]
  $bpin setPlacementStatus PLACED
}

switch $fault {
  pin_side {
    # An ingress pin on the south edge
    move_pin [$block findBTerm in_valid] [$die yMin] ""
  }
  pin_layer {
    # An ingress pin on M6, above the engine's signal layers
    set bterm [$block findBTerm in_valid]
    set box [$bterm getBBox]
    move_pin $bterm [$box yMin] [$tech findLayer M6]
  }
  bank_orientation {
    # One bank mirrored in place, so its pins face the engine's edge
    set bank [first_inst {inst {expr {[[$inst getMaster] getName] eq "fakeram_256x64"}}}]
    $bank setPlacementStatus PLACED
    set box [$bank getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    $bank setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$bank getOrient]]
    set box [$bank getBBox]
    lassign [$bank getLocation] x y
    $bank setLocation [expr {$x + $x0 - [$box xMin]}] [expr {$y + $y0 - [$box yMin]}]
  }
  front_end {
    # A class map at the south edge
    set map [first_inst {inst {expr {[[$inst getMaster] getName] eq "fakeram7_256x32"}}}]
    set core [$block getCoreArea]
    $map setPlacementStatus PLACED
    $map setLocation [[$map getBBox] xMin] [$core yMin]
  }
  keepout {
    # A cell against a macro's edge, inside its halo
    set macro [first_inst {inst {[$inst getMaster] isBlock}}]
    set cell [first_inst {inst {expr {[[$inst getMaster] getType] eq "CORE"}}}]
    set box [$macro getBBox]
    $cell setLocation [$box xMax] [$box yMin]
  }
  unplaced {
    set cell [first_inst {inst {expr {[[$inst getMaster] getType] eq "CORE"}}}]
    $cell setPlacementStatus NONE
  }
  scan_break {
    # One link of a chain cut at a scan input
    set flop [first_inst {inst {expr {[string match SDF* [[$inst getMaster] getName]]
                                       && [[$inst findITerm SI] getNet] ne "NULL"}}}]
    [$flop findITerm SI] disconnect
  }
  slvt {
    # Every LVT logic cell swapped to its SLVT twin, well over the share of SLVT cells allowed
    set swapped 0
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {[[$inst getMaster] getType] eq "CORE" && [regsub {_ASAP7_75t_L$} $name {_ASAP7_75t_SL} twin]} {
        set master [[ord::get_db] findMaster $twin]
        if {$master ne "NULL" && [$inst swapMaster $master]} {
          incr swapped
        }
      }
    }
    puts "fault: $swapped cells swapped to SLVT"
  }
  channel_wide {
    # The westmost engine of the top moved 5 um further west, which widens its channel past 12 um
    set west ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && ($west eq "" || [[$inst getBBox] xMin] < [[$west getBBox] xMin])} {
        set west $inst
      }
    }
    if {$west eq ""} {
      error "no engine to move"
    }
    lassign [$west getLocation] x y
    $west setPlacementStatus PLACED
    $west setLocation [expr {$x - 5 * [$block getDbUnitsPerMicron]}] $y
  }
  wire_layer {
    # A signal wire on M6, above the engine's signal layers, on a routed copy
    set net ""
    foreach candidate [$block getNets] {
      if {![$candidate isSpecial] && [$candidate getWire] ne "NULL"} {
        set net $candidate
        break
      }
    }
    if {$net eq ""} {
      error "no routed net for the fault"
    }
    set box [$net getTermBBox]
    set encoder [odb::dbWireEncoder]
    $encoder append [$net getWire]
    $encoder newPath [$tech findLayer M6] ROUTED
    $encoder addPoint [$box xMin] [$box yMin]
    $encoder addPoint [expr {[$box xMin] + 1000}] [$box yMin]
    $encoder end
  }
  dense_tile {
    # Cells of the top moved from elsewhere into the 20 um tile of its first
    # cell, half again as much area as the whole tile
    set dbu [$block getDbUnitsPerMicron]
    set tile [expr {20 * $dbu}]
    set first [first_inst {inst {expr {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]}}}]
    lassign [$first getLocation] x y
    set tile_x [expr {[$die xMin] + ($x - [$die xMin]) / $tile * $tile}]
    set tile_y [expr {[$die yMin] + ($y - [$die yMin]) / $tile * $tile}]
    set goal [expr {1.5 * $tile * $tile}]
    set step_x [expr {round(0.3 * $dbu)}]
    set step_y [expr {round(0.27 * $dbu)}]
    set moved 0
    set area 0
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || ![$inst isPlaced] || [$master getWidth] > 2 * $dbu} continue
      set box [$inst getBBox]
      if {[$box xMin] >= $tile_x && [$box xMax] <= $tile_x + $tile
          && [$box yMin] >= $tile_y && [$box yMax] <= $tile_y + $tile} continue
      $inst setPlacementStatus PLACED
      $inst setLocation [expr {$tile_x + $moved % 50 * $step_x}] [expr {$tile_y + $moved / 50 % 60 * $step_y}]
      incr moved
      incr area [expr {[$master getWidth] * [$master getHeight]}]
      if {$area >= $goal} break
    }
    if {$area < $goal} {
      error "too few cells to fill a tile"
    }
    puts [format "fault: %d cells (%.1f um2) moved" $moved [expr {$area / double($dbu) / $dbu}]]
    puts [format "fault: dense tile at %.1f, %.1f um" [expr {$tile_x / double($dbu)}] [expr {$tile_y / double($dbu)}]]
  }
  clock_open {
    # The clock port cut from its tree
    [$block findBTerm clk] disconnect
  }
  default {
    error "unknown fault $fault"
  }
}

write_db $::env(FAULT_OUT)
