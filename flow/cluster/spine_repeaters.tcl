# Planned repeaters on the spine's broadcasts, sourced by the resize stage
# before repair.
#
# Left to repair, each broadcast became a tree of two-sink repeaters packed
# into the spine's lowest rows beside the south engines' pins, where every
# global route of the top first overflowed (runs/cluster-routing.rst). Here
# each broadcast bit gets one repeater just west of every engine column after
# the first that it serves, driving everything east of it. The repeaters of a
# column stand in bit order in the spine's middle rows, clear of the rows
# where the pins are reached.

set spine_block [ord::get_db_block]
set spine_dbu [$spine_block getDbUnitsPerMicron]

proc spine_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# Engine columns by their west edge, and the spine between the rows
set spine_columns {}
set spine_south 0
set spine_north [[$spine_block getDieArea] yMax]
set spine_engines {}
foreach inst [$spine_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend spine_engines $inst
  set box [$inst getBBox]
  lappend spine_columns [$box xMin]
  if {[$inst getOrient] eq "MX"} {
    set spine_north [expr {min($spine_north, [$box yMin])}]
  } else {
    set spine_south [expr {max($spine_south, [$box yMax])}]
  }
}
set spine_columns [lsort -integer -unique $spine_columns]

# Broadcast nets: driven by a register (or its inverter) and read by two or
# more engines
set spine_nets {}
foreach net [$spine_block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  set engines 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set pin [[$iterm getMTerm] getName]
      foreach pattern $::env(PLACE_BROADCAST_PINS) {
        if {[string match $pattern $pin]} {
          incr engines
          break
        }
      }
    }
  }
  if {$engines >= 2} {
    lappend spine_nets $net
  }
}
if {![llength $spine_nets]} {
  error "no broadcast net to several engines"
}

# Rows for the repeaters: the spine's rows less the edge rows at each side
set spine_rows {}
foreach row [$spine_block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $spine_south && [$box yMax] <= $spine_north} {
    lappend spine_rows [$box yMin]
  }
}
set spine_rows [lsort -integer -unique $spine_rows]
set edge $::env(PLACE_SPINE_EDGE_ROWS)
set spine_rows [lrange $spine_rows $edge end-$edge]
if {[llength $spine_rows] < 4} {
  error "the spine has too few rows for its repeaters"
}

# One repeater a bit before each later column, in bit order of the pins
set spine_half [expr {round($::env(PLACE_SPINE_REPEATER_WIDTH) * $spine_dbu / 2)}]
set spine_plan [dict create]
set spine_chain_end [dict create]
foreach net $spine_nets {
  set first inf
  set last -inf
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set first [expr {min($first, [[$iterm getBBox] xMin])}]
      set last [expr {max($last, [[$iterm getBBox] xMin])}]
    }
  }
  dict set spine_chain_end [$net getName] $net
  foreach column $spine_columns {
    if {$column > $first && $column <= $last} {
      dict lappend spine_plan $column [list $first $net]
    }
  }
}

set spine_added 0
foreach column [lsort -integer [dict keys $spine_plan]] {
  set members [lsort -real -index 0 [dict get $spine_plan $column]]
  set count [llength $members]
  set quota [expr {int(ceil($count / double([llength $spine_rows])))}]
  set x0 [expr {$column - 2 * $spine_half}]
  set index 0
  foreach member $members {
    lassign $member first broadcast
    # The net may already end at the repeater before an earlier column, so
    # its loads east of this column are found on the last net of the chain.
    set net [dict get $spine_chain_end [$broadcast getName]]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getBBox] xMin] >= $column - 2 * $spine_half} {
        lappend loads [sta::find_pin [$iterm getName]]
      }
    }
    if {![llength $loads]} continue
    set row [lindex $spine_rows [expr {$index / $quota}]]
    set x [expr {$x0 + ($index % $quota) * 2 * $spine_half / $quota}]
    set buffer [insert_buffer -buffer_cell $::env(PLACE_SPINE_REPEATER) -net [$net getName] -load_pins $loads \
      -location [list [expr {double($x) / $spine_dbu}] [expr {double($row) / $spine_dbu}]] \
      -buffer_name spine_repeater_ -net_name spine_net_]
    set inst [sta::sta_to_db_inst $buffer]
    $inst setPlacementStatus PLACED
    dict set spine_chain_end [$broadcast getName] [[$inst findITerm Y] getNet]
    incr index
    incr spine_added
  }
  puts [format "spine repeaters before the column at %.3f um: %d, from %.3f um" \
    [expr {$column / double($spine_dbu)}] $index [expr {$x0 / double($spine_dbu)}]]
}
puts "spine repeaters: $spine_added on [llength $spine_nets] broadcast nets"
