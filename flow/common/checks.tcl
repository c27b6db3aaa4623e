# Layout checks that stop a stage

# Every macro placed and fixed, inside the core, on the manufacturing grid,
# clear of the others, and with room in front of its pin edge.
proc check_macros {{pin_room 2.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set grid [expr {max(1, round([[ord::get_db_tech] getManufacturingGrid]))}]
  set core [$block getCoreArea]
  set room [expr {round($pin_room * $dbu)}]
  set problems {}

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }

  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend problems "$name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend problems "$name is off the manufacturing grid"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend problems "$name overlaps [$other getName]"
      }
    }

    # Pin edge from the signal pins' shapes
    set pins_x {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set pin_box [$iterm getBBox]
      lappend pins_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    }
    if {$pins_x eq {}} continue
    set pins_x [lsort -integer $pins_x]
    if {[lindex $pins_x end] - [lindex $pins_x 0] > ([$box xMax] - [$box xMin]) / 2} {
      lappend problems "$name has pins on more than one edge"
      continue
    }
    if {abs([lindex $pins_x 0] - [$box xMin]) < abs([lindex $pins_x 0] - [$box xMax])} {
      set front [list [expr {[$box xMin] - $room}] [$box yMin] [$box xMin] [$box yMax]]
      set side west
    } else {
      set front [list [$box xMax] [$box yMin] [expr {[$box xMax] + $room}] [$box yMax]]
      set side east
    }
    lassign $front front_x0 front_y0 front_x1 front_y1
    if {$front_x0 < [$core xMin] || $front_x1 > [$core xMax]} {
      lappend problems "$name faces the core edge with its pins ($side)"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set other_box [$other getBBox]
      if {$front_x0 < [$other_box xMax] && [$other_box xMin] < $front_x1
          && $front_y0 < [$other_box yMax] && [$other_box yMin] < $front_y1} {
        lappend problems "$name faces [$other getName] with its pins ($side)"
      }
    }
  }

  if {$problems ne {}} {
    error "illegal macro placement:\n[join $problems \n]"
  }
  puts "macros: [llength $macros] placed legally"
}

# Every supply pin of every instance on a supply net
proc check_supply_pins {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {$open ne {}} {
    error "[llength $open] supply pins unconnected, first [lrange $open 0 9]"
  }
  puts "supply pins: all connected"
}

# Timing set-up: every endpoint constrained, no unclocked register, no loop
proc check_constraints {} {
  if {![check_setup -verbose]} {
    error "check_setup found problems"
  }
  puts "constraints: check_setup clean"
}
