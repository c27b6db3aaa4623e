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
# ROUTE_DRC_REPORT_STEP, when set, writes the markers after every so many
# passes as well (5_2_route_drc.rpt-N), so that a first pass can be read
# while the router goes on.
set report_step {}
if {[info exists ::env(ROUTE_DRC_REPORT_STEP)] && $::env(ROUTE_DRC_REPORT_STEP) ne ""} {
  set report_step [list -drc_report_iter_step $::env(ROUTE_DRC_REPORT_STEP)]
}
detailed_route -output_drc $::env(REPORT_DIR)/5_2_route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1 {*}$report_step

save_stage

set violations 0
if {[file exists $::env(REPORT_DIR)/5_2_route_drc.rpt]} {
  set file [open $::env(REPORT_DIR)/5_2_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
stage_report 5_2_route [list "router violations" $violations]
