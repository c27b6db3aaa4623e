# Insertion delay and skew of a level's clock tree at one corner, in mode func

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set tag [dict get {slow SS fast FF} $corner]

# Standard cells first, for the SDC's units; the top also needs the engine's view of this corner
set blocks {}
if {[info exists ::env(BLOCK_LIBS_$tag)]} {
  set blocks $::env(BLOCK_LIBS_$tag)
}
foreach lib [concat $::env(KIT_LIBS_$tag) $::env(KIT_MACRO_LIBS) $blocks] {
  read_liberty $lib
}
read_db $::env(CHECK_ODB)

set ::env(SIGNOFF_MODE) func
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# Extracted parasitics where sign-off has written them, estimated from placement otherwise
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  set parasitics "extracted ([file tail $::env(CHECK_SPEF)])"
} else {
  source $::env(KIT_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

proc captured {command} {
  sta::redirect_string_begin
  eval $command
  return [sta::redirect_string_end]
}

puts "$level: [file tail $::env(CHECK_ODB)], corner $corner, parasitics $parasitics"
set failures 0

# The clock reports fail on their -clocks option, so every clock is reported at once and split here
proc by_clock {report} {
  set sections [dict create]
  set name ""
  foreach line [split $report "\n"] {
    if {[regexp {^Clock (\S+)$} $line -> name]} {
      dict set sections $name ""
    } elseif {$name ne ""} {
      dict append sections $name "$line\n"
    }
  }
  return $sections
}
set latencies [by_clock [captured report_clock_latency]]
set setup_skews [by_clock [captured "report_clock_skew -setup"]]
set hold_skews [by_clock [captured "report_clock_skew -hold"]]

set block_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}

foreach clock [get_clocks *] {
  set name [get_name $clock]
  set latency ""
  set setup ""
  set hold ""
  foreach {variable sections} [list latency $latencies setup $setup_skews hold $hold_skews] {
    if {[dict exists $sections $name]} {
      set $variable [dict get $sections $name]
    }
  }

  # Rising edges, the first section of the latency report
  if {![regexp {\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*\n\s+(-?[\d.]+)\s+skew} $latency -> shortest longest spread]
      || ![regexp {(-?[\d.]+) setup skew} $setup -> setup_skew]
      || ![regexp {(-?[\d.]+) hold skew} $hold -> hold_skew]} {
    puts "CLOCK $name FAIL the latency or skew report could not be read"
    puts $latency$setup$hold
    incr failures
    continue
  }
  regexp {network latency (\S+)\s*\n\s+\S+\s+network latency (\S+)} $latency -> earliest latest
  puts "CLOCK $name insertion [format "%.1f to %.1f ps, spread %.1f ps" $shortest $longest $spread] ($earliest to $latest), setup skew $setup_skew ps, hold skew $hold_skew ps (both with the clock uncertainty)"

  # Late arrival at the flops and at the macros' clock pins apart, since the tree builder balances them apart
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    # Registers that this clock does not reach in the mode have no arrival (-inf)
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      continue
    }
    if {[get_property [get_cells -of_objects $pin] ref_name] in $block_masters} {
      lappend macros $arrival
    } else {
      lappend flops $arrival
    }
  }
  foreach {kind arrivals} [list flops $flops macros $macros] {
    if {$arrivals eq {}} {
      continue
    }
    set sorted [lsort -real $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "CLOCK %s %s %d, late arrival %.1f to %.1f ps, mean %.1f ps" $name $kind [llength $arrivals] \
      [lindex $sorted 0] [lindex $sorted end] $mean]
  }

  # Spread of the flops and latches alone (clock gates left out), against the level's target
  if {[info exists ::env(CHECK_SPREAD_CLOCK)] && $name eq $::env(CHECK_SPREAD_CLOCK)} {
    set sinks {}
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
      if {[regexp {^(DFF|SDF|DLL)} [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sinks $arrival
      }
    }
    if {$sinks eq {}} {
      puts "CLOCK $name FAIL no flop of the clock has an arrival"
      incr failures
    } else {
      set sorted [lsort -real $sinks]
      set spread [expr {[lindex $sorted end] - [lindex $sorted 0]}]
      set verdict [expr {$spread <= $::env(CHECK_SPREAD_LIMIT) ? "within" : "FAIL over"}]
      puts [format "CLOCK %s flop spread %.1f ps over %d flops and latches, %s the limit of %s ps" $name $spread \
        [llength $sinks] $verdict $::env(CHECK_SPREAD_LIMIT)]
      if {$spread > $::env(CHECK_SPREAD_LIMIT)} {
        puts "CLOCK $name FAIL flop spread over the limit"
        incr failures
      }
    }
  }
  if {$longest <= 0.0 || $flops eq {}} {
    puts "CLOCK $name FAIL no propagated latency at the flops"
    incr failures
  }
}
if {[llength [get_clocks *]] == 0} {
  puts "no clock in $::env(CHECK_SDC)"
  incr failures
}

# The top's flops of the core clock have a spread target (CHECK_SPREAD_CLOCK, CHECK_SPREAD_LIMIT)
puts [expr {$failures ? "CLOCK FAIL" : "CLOCK PASS"}]
exit [expr {$failures ? 1 : 0}]
