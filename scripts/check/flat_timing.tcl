# Flat timing of the top with every engine instance's own netlist and parasitics, one mode and corner a session

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set tag [dict get {slow SS fast FF} $corner]

# Output-port timing groups in the kit's Liberty, read and ignored
suppress_msg 1212

foreach lib [concat $::env(KIT_LIBS_$tag) $::env(KIT_MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rex_cluster

set engines [get_cells -filter "ref_name == rex_engine" *]
puts "FLAT $mode $corner: [llength $engines] engines, [llength [get_cells -hierarchical *]] instances"
if {[llength $engines] != 8} {
  puts "FLAT FAIL expected 8 engine instances"
}

# Parasitics: the top's own nets, then each engine's under its instance
foreach {path spef} [concat [list "" $::env(FLAT_TOP_SPEF)] \
                       [join [lmap engine $engines {list [get_full_name $engine] $::env(FLAT_ENGINE_SPEF)}]]] {
  if {![file exists $spef]} {
    puts "FLAT FAIL no parasitics $spef"
    continue
  }
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
}

# The top's SDC, as sign-off reads it after the tree
set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# The engine's SDC derates its SRAMs, which have typical views only, by 10%. The top's SDC sees the engines
# as blocks and has no such line, so it is repeated here for the flat netlist.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

proc captured {command} {
  sta::redirect_string_begin
  eval $command
  return [sta::redirect_string_end]
}

# Annotation of every loaded net. Drivers without a load, such as the tree's dummy loads, carry no
# parasitics and are left out. A driver whose network stops at an engine's pin, with loads on the other
# side, counts as partly annotated; it is reported, and only loaded drivers without any parasitics fail.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
set drivers {}
set section ""
foreach line [split $annotation "\n"] {
  if {[regexp {^Found \d+ (\w+) } $line -> section]} {
    continue
  }
  if {$section eq "unannotated" && [string trim $line] ne ""} {
    lappend drivers [string trim $line]
  }
}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  puts "FLAT FAIL the annotation report could not be read: [string range $annotation 0 400]"
} else {
  set unannotated {}
  foreach name $drivers {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ne ""} {
      if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0
          && [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
        continue
      }
    }
    lappend unannotated $name
  }
  puts "ANNOTATION $mode $corner [llength $unannotated] loaded drivers without parasitics\
    ([expr {$listed - [llength $unannotated]}] without a load), $partial partly annotated"
  if {[llength $unannotated] > 0} {
    puts "FLAT FAIL [llength $unannotated] loaded drivers without parasitics, first [lrange $unannotated 0 4]"
  }
}

# Worst setup and hold, with the paths
foreach {check side} {setup max hold min} {
  set worst [captured "report_worst_slack -$side -digits 1"]
  set total [captured "report_tns -$side -digits 1"]
  if {![regexp {worst slack(?: max| min)? (-?[\d.]+)} $worst -> slack]
      || ![regexp {tns(?: max| min)? (-?[\d.]+)} $total -> tns]} {
    puts "FLAT FAIL the $check report could not be read: $worst $total"
    continue
  }
  puts "RESULT $mode $corner $check $slack $tns"
  puts [string trim [captured "report_checks -path_delay $side -format end -group_path_count 5"]]
  report_checks -path_delay $side -fields {slew cap} -digits 1
}

# Clock arrival at the top's flops and at each engine's, which the top's tree balances to the engine views' latency
foreach clock [all_clocks] {
  set arrivals [dict create]
  foreach pin [all_registers -clock $clock -clock_pins] {
    # Registers that this clock does not reach in the mode have no arrival (-inf)
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      continue
    }
    set owner top
    regexp {^(u_engine_\d+)/} [get_full_name $pin] -> owner
    dict lappend arrivals $owner $arrival
  }
  dict for {owner values} $arrivals {
    set sorted [lsort -real $values]
    puts [format "ARRIVAL %s %s %s %s %d registers, late arrival %.1f to %.1f ps, mean %.1f ps" $mode $corner \
      [get_name $clock] $owner [llength $values] [lindex $sorted 0] [lindex $sorted end] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
  }
}
