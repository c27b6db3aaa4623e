source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
read_liberty $::env(ENGINE_LIB)
open_stage

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Synthesis buffers go; repair sizes and buffers from real distances.
if {$::env(PLACE_REMOVE_BUFFERS)} {
  remove_buffers
}

# A buffer at every port
buffer_ports -inputs -outputs -buffer_cell $::env(PLACE_PORT_BUFFER)

# Instances are spread evenly over the rows inside a box (dbu) and held
# there through global placement.
proc hold_in {box members} {
  lassign $box x0 y0 x1 y1
  set rows {}
  foreach row [[ord::get_db_block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= $y0 && [$row_box yMax] <= $y1 && [$row_box xMin] <= $x0 && [$row_box xMax] >= $x1} {
      lappend rows $row
    }
  }
  if {$rows eq {}} {
    error "no row inside the box $box"
  }
  set quota [expr {int(ceil([llength $members] / double([llength $rows])))}]
  set queue $members
  foreach row $rows {
    set row_box [$row getBBox]
    set start $x0
    set end $x1
    set step [[$row getSite] getWidth]
    set spacing [expr {($end - $start) / $quota}]
    for {set i 0} {$i < $quota && $queue ne {}} {incr i} {
      set inst [lindex $queue 0]
      set x [expr {$start + $i * $spacing}]
      set x [expr {[$row_box xMin] + $step * int(ceil(($x - [$row_box xMin]) / double($step)))}]
      if {$x + [[$inst getMaster] getWidth] > $end} {
        error "instances do not fit in the box $box"
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $x [$row_box yMin]
      $inst setPlacementStatus FIRM
      set queue [lrange $queue 1 end]
    }
  }
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Engine rows and the spine between them
set engines {}
set south_top 0
set north_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend engines $inst
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } else {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}

# Spine registers
# Every register that drives an ingress or configuration broadcast to several
# engines stands west of the westmost engine pin that it drives, so that its
# bits run east only. The first stage, whose bits reach the western engines'
# pins, takes the spine's rows at the east end of the west strip, so that its
# bits leave it along the spine without narrowing into it. A later stage
# stands in the pocket of the channel just west of the first column that it
# serves, off the spine's through path. Each group is held in bit order, in
# the order of the pins that it drives, while the rest is placed.
set west_edge [[$block getDieArea] xMax]
foreach inst $engines {
  set west_edge [expr {min($west_edge, [[$inst getBBox] xMin])}]
}
set west_strip [expr {$west_edge - round($::env(FLOOR_HALO) * $dbu)}]
set core [$block getCoreArea]

set stages [dict create]
set broadcast_nets {}
foreach inst $engines {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || ![$iterm isInputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set broadcast 0
    foreach pattern $::env(PLACE_BROADCAST_PINS) {
      if {[string match $pattern $pin]} {
        set broadcast 1
      }
    }
    if {!$broadcast} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    set sinks 0
    set first_pin inf
    foreach other [$net getITerms] {
      if {[[$other getInst] getMaster] eq [$inst getMaster]} {
        incr sinks
        set first_pin [expr {min($first_pin, [[$other getBBox] xMin])}]
      }
    }
    if {$sinks < 2} continue
    # The kit's flops have only QN, so a register may come through an inverter.
    set cells {}
    set driver [net_driver $net]
    if {$driver ne {} && [string match INV* [[$driver getMaster] getName]]} {
      lappend cells $driver
      set driver [net_driver [[$driver findITerm A] getNet]]
    }
    if {$driver eq {} || ![regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} {
      error "broadcast net [$net getName] is not driven by a register"
    }
    lappend cells $driver
    lappend broadcast_nets [$net getName]
    # A stage is known by the engine column where its bits first land.
    set column_x $west_edge
    foreach other $engines {
      set box [$other getBBox]
      if {[$box xMin] <= $first_pin} {
        set column_x [expr {max($column_x, [$box xMin])}]
      }
    }
    foreach cell $cells {
      dict set stages $column_x [$cell getName] [list $first_pin $cell]
    }
  }
}
if {![dict size $stages]} {
  error "no broadcast from a register to several engines"
}

set stage_width [expr {round($::env(PLACE_SPINE_STAGE_WIDTH) * $dbu)}]
set repeaters {}
set stage_boxes {}
foreach column_x [lsort -integer [dict keys $stages]] {
  set members [lsort -real -index 0 [dict values [dict get $stages $column_x]]]
  set pin_x [lindex $members 0 0]
  set cells [lmap pair $members {lindex $pair 1}]
  set east [expr {$pin_x - round($::env(FLOOR_HALO) * $dbu)}]
  if {$column_x == $west_edge} {
    set east $west_strip
  }
  if {$column_x == $west_edge} {
    set box [list [expr {$east - $stage_width}] $south_top $east $north_bottom]
    hold_in $box $cells
    lappend repeaters {*}$cells
    lappend stage_boxes $box
    puts [format "spine stage for the column at %.3f um: %d cells, held from %.3f to %.3f um, first pin at %.3f um" \
      [expr {$column_x / $dbu}] [llength $cells] [expr {[lindex $box 0] / $dbu}] [expr {[lindex $box 2] / $dbu}] \
      [expr {$pin_x / $dbu}]]
    continue
  }
  # A later stage stands in the pocket of the channel west of its column,
  # half in the rows south of the spine and half north, in bit order, so
  # that the spine at the crossing carries only wires. Each box keeps clear
  # of the engines' halos and of the rows' end caps.
  set channel_x $west_edge
  foreach other $engines {
    set other_east [[$other getBBox] xMax]
    if {$other_east <= $column_x} {
      set channel_x [expr {max($channel_x, $other_east)}]
    }
  }
  set inset [expr {round(($::env(FLOOR_HALO) + 0.54) * $dbu)}]
  set depth [expr {round($::env(FLOOR_POCKET_DEPTH) * $dbu)}]
  set x0 [expr {$channel_x + $inset}]
  set x1 [expr {$column_x - $inset}]
  if {$x1 - $x0 < round(2 * $dbu)} {
    error [format "the channel west of the column at %.3f um has no room for its stage" [expr {$column_x / $dbu}]]
  }
  # Split between two bits, never between a register and its inverter
  set split [expr {[llength $members] / 2}]
  while {$split < [llength $members] && [lindex $members $split 0] == [lindex $members [expr {$split - 1}] 0]} {
    incr split
  }
  set south_cells [lrange $cells 0 [expr {$split - 1}]]
  set north_cells [lrange $cells $split end]
  set south_box [list $x0 [expr {$south_top - $depth}] $x1 $south_top]
  set north_box [list $x0 $north_bottom $x1 [expr {$north_bottom + $depth}]]
  hold_in $south_box $south_cells
  hold_in $north_box $north_cells
  lappend repeaters {*}$cells
  lappend stage_boxes $south_box $north_box
  puts [format "spine stage for the column at %.3f um: %d cells, held in its pocket from %.3f to %.3f um (%d south, %d north of the spine), first pin at %.3f um" \
    [expr {$column_x / $dbu}] [llength $cells] [expr {$x0 / $dbu}] [expr {$x1 / $dbu}] \
    [llength $south_cells] [llength $north_cells] [expr {$pin_x / $dbu}]]
}
set stage_one [lindex $stage_boxes 0]

# West strip
# The ingress skid's registers start level with the ingress pins, and the
# rest of the hub is placed freely: held in a box between the pins' band and
# the merger, it had packed the strip's lower 290 um and left its upper
# 180 um empty. The merger stays in the strip below the band, toward the
# match and APB pins at the southwest corner (the register block, see below,
# above it). Placed
# freely, the merger's per-engine record buffers moved out along the south
# strip toward their engines, and its round-robin select into the output
# register missed setup by 395 ps after the clock tree.
proc cells_matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found [list [$inst getName] $inst]
        break
      }
    }
  }
  if {$found eq {}} {
    error "no instance matches $patterns"
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

set ingress_low [[$block getDieArea] yMax]
set ingress_high 0
foreach bterm [$block getBTerms] {
  foreach pattern $::env(FLOOR_PINS_INGRESS) {
    if {[string match $pattern [$bterm getName]]} {
      foreach bpin [$bterm getBPins] {
        set ingress_low [expr {min($ingress_low, [[$bpin getBBox] yMin])}]
        set ingress_high [expr {max($ingress_high, [[$bpin getBBox] yMax])}]
      }
    }
  }
}
set ingress [cells_matching $::env(PLACE_INGRESS_CELLS)]
# The first spine stage takes the strip's east side beside the band, which
# keeps the strip's whole width above and below it. The skid's cells are
# shared among these boxes by their area.
lassign $stage_one stage_x0 stage_y0 stage_x1 stage_y1
set ingress_boxes {}
if {$stage_y0 < $ingress_high && $stage_y1 > $ingress_low} {
  if {$stage_y0 > $ingress_low} {
    lappend ingress_boxes [list [$core xMin] $ingress_low $west_strip $stage_y0]
  }
  lappend ingress_boxes [list [$core xMin] [expr {max($stage_y0, $ingress_low)}] $stage_x0 \
    [expr {min($stage_y1, $ingress_high)}]]
  if {$stage_y1 < $ingress_high} {
    lappend ingress_boxes [list [$core xMin] $stage_y1 $west_strip $ingress_high]
  }
} else {
  lappend ingress_boxes [list [$core xMin] $ingress_low $west_strip $ingress_high]
}
# Instances shared among boxes by the boxes' areas, each share held in its
# box as hold_in does
proc hold_shared {boxes members} {
  set total 0.0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set total [expr {$total + double($x1 - $x0) * ($y1 - $y0)}]
  }
  set start 0
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    set share [expr {round([llength $members] * double($x1 - $x0) * ($y1 - $y0) / $total)}]
    if {$box eq [lindex $boxes end]} {
      set share [expr {[llength $members] - $start}]
    }
    hold_in $box [lrange $members $start [expr {$start + $share - 1}]]
    incr start $share
  }
}
hold_shared $ingress_boxes $ingress
set southwest [cells_matching $::env(PLACE_SOUTHWEST_CELLS)]

# Match relays
# A north-row engine's records run west along its north edge and down the
# west strip to the merger. Its relay register stands in the west strip at
# the point that halves that run, or at the strip's top where the run west
# is the longer leg.
set merger_y [expr {([$core yMin] + $ingress_low) / 2}]
set relay_height [expr {round($::env(PLACE_RELAY_HEIGHT) * $dbu)}]
set relays [dict create]
foreach inst [cells_matching $::env(PLACE_RELAY_CELLS)] {
  # Database names keep the escapes of the netlist (g_match\[5\])
  if {![regexp {^g_match\\?\[(\d+)\\?\]} [$inst getName] -> engine]} {
    error "relay cell [$inst getName] names no engine"
  }
  dict lappend relays $engine $inst
}
set relay_boxes {}
dict for {engine members} $relays {
  set engine_inst [$block findInst "u_engine_$engine"]
  if {$engine_inst eq "NULL"} {
    error "no engine u_engine_$engine for its relay"
  }
  set pin_x 0
  set pin_y 0
  set pins 0
  foreach iterm [$engine_inst getITerms] {
    if {![string match match_valid [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    incr pins
  }
  if {!$pins} {
    error "u_engine_$engine has no match_valid pin"
  }
  set west_leg [expr {$pin_x - $west_strip}]
  set half [expr {($west_leg + $pin_y - $merger_y) / 2}]
  set y [expr {$pin_y - max(0, $half - $west_leg)}]
  set y [expr {min(max($y, $ingress_high + $relay_height), [$core yMax] - $relay_height / 2)}]
  set box [list [$core xMin] [expr {$y - $relay_height / 2}] $west_strip [expr {$y + $relay_height / 2}]]
  hold_in $box $members
  lappend relay_boxes $box
  puts [format "relay of engine %d: %d cells, held in the west strip at %.3f um" $engine \
    [llength $members] [expr {$y / $dbu}]]
}

# Cells reached forward from the output pins of one engine, through at most
# PLACE_ROW_STAGES registers. The engines' event strobes leave on their south
# edge, which is the north row's top edge since that row is mirrored, so a
# south-row engine's counters are met at the strip's foot and a north-row
# engine's at its top.
proc is_register {inst} {
  return [regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]]
}

proc forward_cone {engine_inst patterns stages} {
  set reached [dict create]
  set front {}
  foreach iterm [$engine_inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin [[$iterm getMTerm] getName]
    set source 0
    foreach pattern $patterns {
      if {[string match $pattern $pin]} {
        set source 1
      }
    }
    if {$source && [$iterm getNet] ne "NULL"} {
      lappend front [list [$iterm getNet] 0]
    }
  }
  while {$front ne {}} {
    set next {}
    foreach item $front {
      lassign $item net passed
      foreach sink [$net getITerms] {
        if {![$sink isInputSignal]} continue
        set inst [$sink getInst]
        if {[[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[dict exists $reached $name] && [dict get $reached $name] <= $passed} continue
        dict set reached $name $passed
        set through [expr {$passed + [is_register $inst]}]
        if {$through > $stages} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [list [$out getNet] $through]
          }
        }
      }
    }
    set front $next
  }
  return [dict keys $reached]
}

set south_row_cells [dict create]
if {$::env(PLACE_ROW_SOURCE_PINS) ne ""} {
  set owner [dict create]
  foreach inst $engines {
    set row [expr {[$inst getOrient] eq "MX" ? "north" : "south"}]
    foreach name [forward_cone $inst $::env(PLACE_ROW_SOURCE_PINS) $::env(PLACE_ROW_STAGES)] {
      if {[dict exists $owner $name] && [dict get $owner $name] ne $row} {
        dict set owner $name both
      } else {
        dict set owner $name $row
      }
    }
  }
  dict for {name row} $owner {
    if {$row eq "south"} {
      dict set south_row_cells $name 1
    }
  }
  puts [format "row split: %d cells reached only from the south row's %s" \
    [dict size $south_row_cells] $::env(PLACE_ROW_SOURCE_PINS)]
}

# Northwest block
# The cells of PLACE_NORTHWEST_CELLS (the register block: the engines' event
# counters and the table and status registers) stand in the strip above the
# ingress band, between the relays. Below the band with the merger, the two
# filled the strip's lower 171 um with 4,759 held cells and the logic around
# them, and the top's first pass found its densest markers there (trial-p,
# x 20 to 40 um, y 20 to 140 um: 5,106 of 26,759), while the strip above the
# band held only the relays. The counters take the engines' event strobes
# from the spine, which runs just below the band's top, and talk to the APB
# front at the APB clock.
set northwest {}
if {$::env(PLACE_NORTHWEST_CELLS) ne ""} {
  # Cells of PLACE_NORTHWEST_FREE stay free, so that the placer puts them
  # between their drivers and the block (the counters' first registers,
  # which take the engines' strobes).
  set northwest [lmap inst [cells_matching $::env(PLACE_NORTHWEST_CELLS)] {
    set free 0
    foreach pattern $::env(PLACE_NORTHWEST_FREE) {
      if {[string match $pattern [$inst getName]]} {
        set free 1
      }
    }
    if {$free} continue
    if {[dict exists $south_row_cells [$inst getName]]} {
      lappend southwest $inst
      continue
    }
    set inst
  }]
  set free_boxes {}
  set y $ingress_high
  foreach box [lsort -integer -index 1 $relay_boxes] {
    lassign $box x0 y0 x1 y1
    if {$y0 > $y} {
      lappend free_boxes [list [$core xMin] $y $west_strip $y0]
    }
    set y [expr {max($y, $y1)}]
  }
  if {[$core yMax] > $y} {
    lappend free_boxes [list [$core xMin] $y $west_strip [$core yMax]]
  }
  hold_shared $free_boxes $northwest
  puts [format "northwest block: %d, held in the west strip above %.3f um, between the relays" \
    [llength $northwest] [expr {$ingress_high / $dbu}]]
}

# The south row's strobes and match buses enter the strip at its foot along
# the die's south strip, so the first registers that they reach (the strobe
# registers, then the merger's buffers of those engines) take the box's
# lowest rows, in the order of PLACE_ROW_FOOT_PINS and the farthest engine's
# lowest. The rest follows in name order, the south row's counters last.
if {$::env(PLACE_ROW_FOOT_PINS) ne ""} {
  set south_engines [lsort -command {apply {{a b} {
    expr {[[$b getBBox] xMin] - [[$a getBBox] xMin]}
  }}} [lmap inst $engines {expr {[$inst getOrient] eq "MX" ? [continue] : $inst}}]]
  set first {}
  set taken [dict create]
  foreach pattern $::env(PLACE_ROW_FOOT_PINS) {
    foreach engine_inst $south_engines {
      set cone [dict create]
      foreach name [forward_cone $engine_inst [list $pattern] 0] {
        dict set cone $name 1
      }
      foreach inst $southwest {
        set name [$inst getName]
        if {[dict exists $cone $name] && ![dict exists $taken $name]} {
          lappend first $inst
          dict set taken $name 1
        }
      }
    }
  }
  set southwest [concat $first [lmap inst $southwest {
    expr {[dict exists $taken [$inst getName]] ? [continue] : $inst}
  }]]
  puts [format "southwest block: %d cells of the south row's %s at its foot" [llength $first] \
    $::env(PLACE_ROW_FOOT_PINS)]
}
hold_in [list [$core xMin] [$core yMin] $west_strip $ingress_low] $southwest

set held [concat $repeaters $ingress $southwest $northwest {*}[dict values $relays]]

puts [format "ingress skid: %d, held in the west strip from %.3f to %.3f um" [llength $ingress] \
  [expr {$ingress_low / $dbu}] [expr {$ingress_high / $dbu}]]
puts [format "southwest block: %d, held in the west strip below %.3f um" [llength $southwest] \
  [expr {$ingress_low / $dbu}]]

# The broadcasts get their repeaters by plan in the resize stage, so the
# placer's timing repair leaves them whole.
set broadcast_nets [lsort -unique $broadcast_nets]
foreach name $broadcast_nets {
  set_dont_touch [sta::find_net $name]
}
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  {*}[global_padding]
foreach name $broadcast_nets {
  unset_dont_touch [sta::find_net $name]
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

save_stage
stage_report 3_1_global
