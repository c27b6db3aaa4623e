# Procedures that the top's clock balance (clock_balance.tcl) and its engine
# clock trunk (engine_clock.tcl) share.

# A flop or latch of the kit, which the balance counts as a sink
proc balance_is_sink {inst} {
  return [regexp {^(DFF|SDF|DLL)} [[$inst getMaster] getName]]
}

# Latest arrival at the slow corner of every flop and latch clock pin
proc balance_arrivals {clock} {
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL"} {
      error "clock pin [get_full_name $pin] is not in the database"
    }
    if {![balance_is_sink [$iterm getInst]]} {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e20} {
      dict set arrivals $iterm $arrival
    }
  }
  return $arrivals
}

# The span of an engine's clock tree that its own timing view gives, as the
# mean of its min_clock_tree_path and max_clock_tree_path rise arcs
proc balance_view_latency {liberty pin_name} {
  set file [open $liberty]
  set text [read $file]
  close $file
  set found [dict create]
  set position [string first "pin(\"$pin_name\")" $text]
  if {$position < 0} {
    error "no pin $pin_name in $liberty"
  }
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set pattern "timing_type : $kind;\\s*cell_rise\\(scalar\\) .\\s*values\\(\"(\[-0-9.eE\]+)\"\\)"
    if {![regexp -start $position $pattern $text -> value]} {
      error "no $kind rise arc on $pin_name in $liberty"
    }
    dict set found $kind $value
  }
  return [expr {([dict get $found min_clock_tree_path] + [dict get $found max_clock_tree_path]) / 2.0}]
}

# Registers' mean clock arrival at the slow corner
proc balance_mean {clock} {
  set arrivals [dict values [balance_arrivals $clock]]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
