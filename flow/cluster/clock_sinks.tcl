# Register clock pins over the slew limit, on the routed top
#
# A stage after the threshold swap. The top's second layout (top-n2) left one
# spine register, u_spine.g_read[3].read_east[47], on a net of the tree above
# the leaves, 142 um from its driver, and sign-off's clock check read 124.75 ps
# of slew at its clock pin at TT against 60 ps (129.1 ps at SS on the flow's
# extraction, where no other register pin exceeds 80 ps). Each register
# clock pin whose slew at SS exceeds SINK_SLEW_LIMIT gets a buffer of its
# own beside it, driven from its net, as the clock-tree stage hangs a pin that
# the tree left without a net; only the nets that change are routed again.

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/route_retry.tcl
set ::clock_tree_built 1
set stage [file rootname [file tail $::env(OUTPUT)]]

define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  set blocks {}
  if {[info exists ::env(BLOCK_LIBS_$tag)]} {
    set blocks $::env(BLOCK_LIBS_$tag)
  }
  foreach lib [concat $::env(KIT_LIBS_$tag) $::env(KIT_MACRO_LIBS) $blocks] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(INPUT)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set spef [file rootname $::env(OUTPUT)]_start.spef
exec env SPEF=$spef openroad -no_init -no_splash -threads $::env(KIT_THREADS) -exit \
  $::env(FLOW_DIR)/common/extract.tcl >@ stdout 2>@ stderr
read_spef -corner slow $spef
read_spef -corner fast $spef
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
pad_cells

# The pins over the limit
set limit $::env(SINK_SLEW_LIMIT)
set over {}
foreach pin [all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![regexp {^(DFF|SDF|DLL)} [[[$iterm getInst] getMaster] getName]]} continue
  set slew [get_property $pin slew_max_rise]
  if {[string is double -strict $slew] && $slew > $limit} {
    lappend over [list $iterm $slew]
  }
}
puts "register clock pins over $limit ps at SS: [llength $over]"

set master [[ord::get_db] findMaster $::env(SINK_BUFFER)]
if {$master eq "NULL"} {
  error "no buffer $::env(SINK_BUFFER)"
}
set row [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row yMax] - [$row yMin]}]
set core [$block getCoreArea]

global_route -start_incremental
set touched {}
set added {}
set count 0
foreach pair $over {
  lassign $pair iterm slew
  set net [$iterm getNet]
  set name "clkbuf_sink_$count"
  set buffer [odb::dbInst_create $block $master $name]
  set sink_net [odb::dbNet_create $block "clknet_sink_$count"]
  $sink_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $sink_net
  $iterm disconnect
  $iterm connect $sink_net
  set box [$iterm getBBox]
  set x [expr {min(max([$box xMin] - 2 * $row_height, [$core xMin]), [$core xMax] - 2 * $row_height)}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - $row_height)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend touched $net
  lappend added $buffer
  puts [format "%s/%s: %.1f ps at SS on %s, now behind %s" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] $slew [$net getName] $name]
  incr count
}

# Only the new buffers move; the rest stay locked while they are legalized.
set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set rerouted 0
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
global_route -end_incremental
set relaxed 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
incr rerouted [detailed_route_retrying $::env(REPORT_DIR)/${stage}_drc.rpt]
global_connect
save_stage

set violations 0
if {[file exists $::env(REPORT_DIR)/${stage}_drc.rpt]} {
  set file [open $::env(REPORT_DIR)/${stage}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
stage_report $stage [list \
  "register clock pins over the limit at SS" [llength $over] \
  "sink buffers added" $count \
  "nets whose wires were removed" $rerouted \
  "router violations" $violations]
