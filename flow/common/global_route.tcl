source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
set ::clock_tree_built 1
open_stage_corners
pad_cells

# Layers
source $::env(FLOW_DIR)/common/route_layers.tcl
set_route_layers
# Gcells added around each macro's blockage. The top's engines have their
# pins on their edge and the spine between them is 11 um, so there the
# extension would take four of its nineteen gcell rows.
set_macro_extension $::env(ROUTE_MACRO_EXTENSION)

# The total overflow of a routing pass, from the last congestion table that
# it prints; its marker file can also hold gcells that later iterations freed.
# A pass that gives up a clock net's non-default rule to relieve congestion
# (GRT-0273) counts against the stage like overflow.
set dropped_rules {}
proc routed_overflow {args} {
  utl::teeStringBegin
  global_route {*}$args
  set text [utl::teeStringEnd]
  set tables [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text]
  if {![llength $tables]} {
    error "no congestion table in the output of global_route $args"
  }
  lappend ::dropped_rules {*}[regexp -all -inline -line {^\[WARNING GRT-0273\].*$} $text]
  return [lindex $tables end]
}

# The passes are bounded, so that a route that does not converge ends the
# stage in reasonable time; the detailed route goes on from it all the same.
set passes $::env(ROUTE_CONGESTION_ITERATIONS)
set overflow [routed_overflow -congestion_iterations $passes -allow_congestion -verbose \
  -congestion_report_file $::env(REPORT_DIR)/5_1_congestion.rpt]

# Repair on global-route parasitics
estimate_parasitics -global_routing
# The repair reroutes the nets that it changes as it goes (incremental
# global routing), unless ROUTE_REPAIR_INCREMENTAL is 0: the incremental router
# stopped on GRT-0183 (a heap underflow in its maze routing) in the engine's
# hold repair with the SI pins left out of the functional pass (engine-h4),
# and on GRT-0228 (an edge usage of 65,531) at the top with M2 and M3 derated
# to 0.25 (trial-o). Without it, the nets that the repair changes have no
# global route until the full pass below routes them all again. A level that
# does not set it repairs incrementally.
set incremental [expr {![info exists ::env(ROUTE_REPAIR_INCREMENTAL)] || $::env(ROUTE_REPAIR_INCREMENTAL)}]
puts "repair with incremental global routing: $incremental"
if {$::env(ROUTE_REPAIR)} {
  if {$incremental} {
    global_route -start_incremental
  }
  # The scan enable is repaired for slew and load while it is free: held at
  # 0 by case analysis, its net is constant and repair_design passes it by.
  repair_design
  set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
  repair_timing -setup -setup_margin $::env(ROUTE_SETUP_MARGIN) -repair_tns 100
  # The scan flops' SI checks stay active with the scan enable held at 0, so
  # the functional pass repairs the scan links at its own margin. With
  # ROUTE_SCAN_APART they are left out of it and repaired in the scan pass at
  # ROUTE_SCAN_HOLD_MARGIN, with the paths from the scan enable. At the
  # engine that pass gave up after four buffers (RSZ-0064 on one SI pin at
  # -0.667 ps) and left 1,714 scan links under their margin (engine-h5), so
  # the engine keeps them in the functional pass.
  set scan_inputs {}
  if {$::env(ROUTE_SCAN_APART)} {
    set scan_inputs [get_pins -quiet */SI]
  }
  puts "scan inputs left out of the functional hold pass: [llength $scan_inputs]"
  if {[llength $scan_inputs]} {
    set_false_path -hold -to $scan_inputs
  }
  repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -allow_setup_violations
  if {[llength $scan_inputs]} {
    unset_path_exceptions -hold -to $scan_inputs
  }
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  repair_timing -hold -hold_margin $::env(ROUTE_SCAN_HOLD_MARGIN) -allow_setup_violations
  detailed_placement
  if {$incremental} {
    global_route -end_incremental
  }

  # A full pass after the repair, whose overflow is read from its table. The
  # incremental pass prints none, and left 2 gcells over capacity in the
  # engine's first run.
  set overflow [routed_overflow -congestion_iterations $passes -allow_congestion -verbose \
    -congestion_report_file $::env(REPORT_DIR)/5_1_congestion.rpt]
  estimate_parasitics -global_routing
}
check_placement -verbose
global_connect

save_stage

# Timing on global-route parasitics
set notes [list "hold WNS (SS and FF)" [format "%.1f ps" [worst_slack -min]]]
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format summary \
  > $::env(REPORT_DIR)/5_1_grt_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format summary \
  >> $::env(REPORT_DIR)/5_1_grt_paths.rpt
report_checks -path_delay max -digits 1 -fields {fanout capacitance slew} >> $::env(REPORT_DIR)/5_1_grt_paths.rpt
report_checks -path_delay min -digits 1 -fields {fanout capacitance slew} >> $::env(REPORT_DIR)/5_1_grt_paths.rpt
set file [open $::env(REPORT_DIR)/5_1_overflow.txt w]
puts $file $overflow
close $file
set dropped_rules [lsort -unique $dropped_rules]
set file [open $::env(REPORT_DIR)/5_1_dropped_rules.txt w]
puts -nonewline $file [join $dropped_rules \n]
close $file

# The stage's verdict, which make signoff's summary counts
set verdict [expr {$overflow <= $::env(ROUTE_OVERFLOW_LIMIT) && ![llength $dropped_rules] ? "PASS" : "FAIL"}]
set file [open $::env(REPORT_DIR)/5_1_verdict.txt w]
puts $file [format "%s global route: overflow %d (limit %d), non-default rules dropped %d" \
  $verdict $overflow $::env(ROUTE_OVERFLOW_LIMIT) [llength $dropped_rules]]
close $file
lappend notes "global route overflow" $overflow "non-default rules dropped" [llength $dropped_rules]
stage_report 5_1_grt $notes
