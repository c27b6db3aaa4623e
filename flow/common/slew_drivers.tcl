# Drivers and loads of nets over the slew limit on the extracted layout
#
# repair_design in the ECO times the routed nets without their extraction
# (EST-0027: it falls back to wire-load models), so it passed by four load
# pins that extraction put over the 0.32 ns limit (engine-p1: worst
# _44549_/B at 0.360 ns, driven by an AND3x1, after both ECO rounds). This
# reads the violators on the extracted parasitics, against the limit (ps)
# less margin percent.
#
# Where the slew comes from the driver, the driver gets the next drive
# strength of its own cell, with the same threshold flavour, or else the same
# cell in the fastest flavour (SLVT). Where it comes from the wire, a larger
# driver does not help: engine-h1's worst pin after both rounds (hold9344/A,
# 0.589 ns) hangs on 261 um of M2 and M3 with 142 VIA23 cuts for a net whose
# pins span 40 by 32 um, driven by an INVx6 whose own output slew is 23 ps;
# and a register's output (the SI of a scan neighbour 29 um away at 0.339 ns)
# is not resized. There the violating loads move to a new net, driven by a
# buffer half way between the driver and the loads, and both nets are routed
# again. The slew is taken as the wire's where the driver's own output slew is
# below half the load's.
proc repair_extracted_slew {limit margin buffer_cell} {
  set limit_ps [expr {$limit * (100.0 - $margin) / 100.0}]
  set_max_transition $limit_ps [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set drivers {}
  set wire_loads {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[-\d.]+\s+([-\d.]+)\s+-[\d.]+\s+\(VIOLATED\)} $line -> name slew]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      set register [[[sta::sta_to_db_inst $cell] getMaster] isSequential]
      set driver_slew [expr {max([get_property $driver slew_max_rise], [get_property $driver slew_max_fall])}]
      if {[get_full_name $driver] ne [get_full_name $pin] && ($register || $driver_slew < 0.5 * $slew)} {
        dict lappend wire_loads [get_full_name $net] [get_full_name $pin]
        puts [format "%s: %.0f ps on the wire from %s (%.0f ps at the driver)" $name $slew [get_full_name $driver] $driver_slew]
      } else {
        dict lappend drivers [get_full_name $cell] [list [get_full_name $net] [get_full_name $pin]]
      }
    }
  }
  set resized 0
  set swapped 0
  dict for {name pairs} $drivers {
    set cell [get_cells $name]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    # The violating loads of a driver that cannot grow are buffered as those
    # of a wire are; a violating output pin has none, and its load shrinks
    # when its other loads are buffered.
    set own_loads {}
    foreach pair $pairs {
      lassign $pair net_name pin_name
      if {[get_property [get_pins $pin_name] direction] ne "output"} {
        lappend own_loads $net_name $pin_name
      }
    }
    if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
      puts "$name ($master): a register, not resized"
      foreach {net_name pin_name} $own_loads {
        dict lappend wire_loads $net_name $pin_name
      }
      continue
    }
    set bigger ""
    if {[regexp {^(.*)x(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> family drive fast flavour]} {
      foreach step {2 3 4 5 6 8 10 12 16} {
        if {$step <= $drive} continue
        set candidate [get_lib_cells -quiet */${family}x${step}${fast}${flavour}]
        if {$candidate eq ""} continue
        set candidate_name [get_property [lindex $candidate 0] name]
        if {[llength [lmap pattern $::env(KIT_DONT_USE) {if {[string match $pattern $candidate_name]} {set pattern} else continue}]]} continue
        set bigger [lindex $candidate 0]
        break
      }
    }
    if {$bigger ne ""} {
      replace_cell $cell $bigger
      puts "$name: $master to [get_property $bigger name]"
      incr resized
      continue
    }
    # No larger drive of its own cell: the same cell in the fastest
    # threshold flavour, where it is not that already
    if {[regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
      set faster [get_lib_cells -quiet */${stem}SL]
      if {$faster ne ""} {
        replace_cell $cell [lindex $faster 0]
        puts "$name: $master to ${stem}SL"
        incr swapped
        continue
      }
    }
    puts "$name ($master): no larger drive and no faster flavour"
    foreach {net_name pin_name} $own_loads {
      dict lappend wire_loads $net_name $pin_name
    }
  }
  set buffered 0
  set buffer_master [[ord::get_db] findMaster $buffer_cell]
  if {$buffer_master eq "NULL" && [dict size $wire_loads]} {
    error "slew buffer $buffer_cell is not in the libraries"
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  dict for {net_name loads} $wire_loads {
    set net [get_nets $net_name]
    set driver [lindex [get_pins -of_objects $net -filter "direction==output"] 0]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] ok dx dy
    set lx 0.0
    set ly 0.0
    set loads [lsort -unique $loads]
    foreach load $loads {
      lassign [[sta::sta_to_db_pin [get_pins $load]] getAvgXY] ok x y
      set lx [expr {$lx + $x / double([llength $loads])}]
      set ly [expr {$ly + $y / double([llength $loads])}]
    }
    set index 0
    while {[$block findInst slew_buffer_$index] ne "NULL" || [$block findNet slew_net_$index] ne "NULL"} {
      incr index
    }
    set buffer slew_buffer_$index
    set inst [odb::dbInst_create $block $buffer_master $buffer]
    set db_net [sta::sta_to_db_net $net]
    set new_net [odb::dbNet_create $block slew_net_$index]
    foreach load $loads {
      set iterm [sta::sta_to_db_pin [get_pins $load]]
      $iterm disconnect
      $iterm connect $new_net
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} continue
      if {[$iterm isInputSignal]} {
        $iterm connect $db_net
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $new_net
      }
    }
    $inst setLocation [expr {round(($dx + $lx) / 2.0)}] [expr {round(($dy + $ly) / 2.0)}]
    $inst setPlacementStatus PLACED
    puts [format "%s: %s buffered at (%.1f, %.1f) um from %s" $buffer [join $loads ", "] \
      [expr {($dx + $lx) / 2.0 / $dbu}] [expr {($dy + $ly) / 2.0 / $dbu}] [get_full_name $driver]]
    incr buffered
  }
  # Back to the limit itself
  set_max_transition $limit [current_design]
  return [list $resized $swapped $buffered]
}
