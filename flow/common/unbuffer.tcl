# Hold buffers that the extracted layout does not need
#
# The clock-tree and global-route stages repair hold on estimated parasitics.
# On the engine's input ports those estimates put the wires at half their
# routed delay and some registers' clocks up to 40 ps later than routed, so
# the repairs strung up to ten buffers on a port's wire; extracted, such a
# path met hold at the fast corner by 74 ps and missed setup at the slow one
# by 36 ps (engine-p1, cfg_write_data[40] into u_control.write_data[40]).
#
# On each path that misses setup (within setup_margin), this removes one hold buffer a round, the
# one that leaves most hold slack, and only where the hold slack through its
# output, less the buffer's own delay at the fast corner, keeps the margin.
# A round takes at most one buffer from any path, and the paths of a round
# share no hold buffer, so two removals never spend the same slack.
proc remove_unneeded_hold_buffers {margin setup_margin} {
  set removed 0
  for {set round 1} {$round <= 100} {incr round} {
    set chosen {}
    set blocked [dict create]
    # The path objects do not outlive the timing queries below, so each
    # path's hold buffers are named first.
    set paths {}
    foreach end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1] {
      set names {}
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port]} continue
        set name [get_full_name [$pin instance]]
        if {[regexp {^hold\d+$} $name] && [get_full_name $pin] eq "$name/Y"} {
          lappend names $name
        }
      }
      lappend paths $names
    }
    foreach names $paths {
      set best ""
      set best_room 0
      foreach name $names {
        set pin [get_pins $name/Y]
        set input [get_pins $name/A]
        set cost [expr {max([get_property $pin arrival_min_rise] - [get_property $input arrival_min_rise],
                            [get_property $pin arrival_min_fall] - [get_property $input arrival_min_fall])}]
        set room [expr {[get_property $pin slack_min] - $cost - $margin}]
        if {$room >= $best_room} {
          set best_room $room
          set best $name
        }
      }
      if {$best eq ""} continue
      if {[llength [lmap name $names {if {[dict exists $blocked $name]} {set name} else continue}]]} continue
      foreach name $names {
        dict set blocked $name 1
      }
      lappend chosen $best
    }
    if {![llength $chosen]} break
    set block [ord::get_db_block]
    set nets {}
    foreach name $chosen {
      foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend nets [[$iterm getNet] getName]
        }
      }
    }
    remove_buffers {*}$chosen
    # The net that joins a removed buffer's driver and loads keeps only one
    # side's wires: it is routed again whole.
    foreach name $nets {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    set left [llength [lmap name $chosen {if {[$block findInst $name] ne "NULL"} {set name} else continue}]]
    if {$left} {
      error "remove_buffers left $left of [llength $chosen] hold buffers in place"
    }
    incr removed [llength $chosen]
    puts [format "hold buffers removed, round %d: %d, setup WNS %.1f ps, hold WNS %.1f ps" \
      $round [llength $chosen] [worst_slack -max] [worst_slack -min]]
  }
  return $removed
}

# Registers fed from a shared string of hold buffers
#
# Where one input wire feeds several registers whose clocks arrive at
# different times, the hold buffers that the latest one needs stand on the
# wire that all of them share, and the earliest one misses setup behind them
# (engine-p1: in_data[127] into the write buffer's four entries, seven hold
# buffers, -7.6 ps after both ECO rounds). Such a register is connected
# instead to the net ahead of as many of those buffers as its own hold slack
# at the fast corner, less the margin, allows. A buffer left without a load
# is removed.
proc retap_setup_endpoints {margin setup_margin} {
  set block [ord::get_db_block]
  set moved 0
  set dead 0
  for {set round 1} {$round <= 20} {incr round} {
    set ends {}
    foreach end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1] {
      # Pins outlive the path objects; the paths do not outlive timing queries.
      lappend ends [[$end path] pins]
    }
    set taps {}
    foreach pins $ends {
      set end_pin [lindex $pins 0]
      if {[$end_pin is_top_level_port]} continue
      set buffers {}
      foreach pin [lrange $pins 1 end] {
        set name [get_full_name $pin]
        if {![regexp {^(hold\d+)/Y$} $name -> buffer]} {
          if {[regexp {^hold\d+/A$} $name]} continue
          break
        }
        lappend buffers $buffer
      }
      if {![llength $buffers]} continue
      set slack [get_property $end_pin slack_min]
      set best ""
      foreach buffer $buffers {
        set input [get_pins $buffer/A]
        set saved [expr {max([get_property $end_pin arrival_min_rise] - [get_property $input arrival_min_rise],
                             [get_property $end_pin arrival_min_fall] - [get_property $input arrival_min_fall])}]
        if {$slack - $saved < $margin} break
        set best $buffer
      }
      if {$best ne ""} {
        lappend taps $end_pin $best
      }
    }
    if {![llength $taps]} break
    set touched {}
    foreach {end_pin buffer} $taps {
      set iterm [[sta::sta_to_db_inst [$end_pin instance]] findITerm [get_property $end_pin lib_pin_name]]
      set new_net [[[$block findInst $buffer] findITerm A] getNet]
      lappend touched [[$iterm getNet] getName] [$new_net getName]
      $iterm disconnect
      $iterm connect $new_net
      incr moved
    }
    # Buffers of the string that now drive nothing
    set found 1
    while {$found} {
      set found 0
      foreach inst [$block getInsts] {
        if {![regexp {^hold\d+$} [$inst getName]]} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && [llength [$out getITerms]] + [llength [$out getBTerms]] > 1} continue
        set in [[$inst findITerm A] getNet]
        if {$in ne "NULL"} {
          lappend touched [$in getName]
        }
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
          odb::dbNet_destroy $out
        }
        incr dead
        set found 1
      }
    }
    foreach name [lsort -unique $touched] {
      set net [$block findNet $name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts [format "registers moved ahead of hold buffers, round %d: %d, setup WNS %.1f ps, hold WNS %.1f ps" \
      $round [expr {[llength $taps] / 2}] [worst_slack -max] [worst_slack -min]]
  }
  return [list $moved $dead]
}
