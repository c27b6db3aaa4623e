source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
set ::clock_tree_built 1
open_stage

# The global route's verdict
# Overflow or a dropped non-default rule fails the global route stage, in
# its own verdict file; the detailed route still runs, so that a routed
# database and its GDS exist for sign-off to judge.
set file [open $::env(REPORT_DIR)/5_1_verdict.txt]
set verdict [string trim [read $file]]
close $file
if {![regexp {^(PASS|FAIL) } $verdict]} {
  error "unreadable global route verdict: '$verdict'"
}
puts "global route: $verdict"

set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)

# The marker file takes the stage's name (5_2_route_drc.rpt). ROUTE_FIRST_PASS
# stops the router after its first pass (-droute_end_iter 0), which writes
# the markers of that pass; a trial is judged on them. ROUTE_DRC_REPORT_STEP
# also writes the markers after every so many later passes, as
# 5_2_route_drc.rpt-N.rpt; the router writes none after the first pass.
set stage [file rootname [file tail $::env(OUTPUT)]]
set markers $::env(REPORT_DIR)/${stage}_drc.rpt
set passes $::env(ROUTE_ITERATIONS)
if {[info exists ::env(ROUTE_FIRST_PASS)] && $::env(ROUTE_FIRST_PASS)} {
  set passes 0
}
set report_step {}
if {[info exists ::env(ROUTE_DRC_REPORT_STEP)] && $::env(ROUTE_DRC_REPORT_STEP) ne ""} {
  set report_step [list -drc_report_iter_step $::env(ROUTE_DRC_REPORT_STEP)]
}
detailed_route -output_drc $markers -droute_end_iter $passes -verbose 1 {*}$report_step

save_stage

if {![file exists $markers]} {
  error "the router wrote no marker file $markers"
}
set file [open $markers]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
stage_report $stage [list "router violations" $violations]
