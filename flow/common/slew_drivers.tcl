# Drivers of nets over the slew limit on the extracted layout
#
# repair_design in the ECO times the routed nets without their extraction
# (EST-0027: it falls back to wire-load models), so it passed by four load
# pins that extraction put over the 0.32 ns limit (engine-p1: worst
# _44549_/B at 0.360 ns, driven by an AND3x1, after both ECO rounds). This
# reads the violators on the extracted parasitics, against the limit (ps)
# less margin percent, and gives each one's driver the next drive strength of
# its own cell, with the same threshold flavour, or else the same cell in
# the fastest flavour (SLVT). Registers are left as they are.
proc upsize_slew_drivers {limit margin} {
  set limit_ps [expr {$limit * (100.0 - $margin) / 100.0}]
  set_max_transition $limit_ps [current_design]
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set text [utl::teeStringEnd]
  set drivers {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
      dict lappend drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $net]
    }
  }
  set resized 0
  set swapped 0
  dict for {name nets} $drivers {
    set cell [get_cells $name]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
      puts "$name ($master): a register, left as it is"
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
    puts "$name ($master): no larger drive and no faster flavour, left as it is"
  }
  # Back to the limit itself
  set_max_transition $limit [current_design]
  return [list $resized $swapped]
}
