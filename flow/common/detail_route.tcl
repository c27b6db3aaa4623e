source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
set ::clock_tree_built 1
open_stage

# Overflow left by the global route
# A level may set a limit above zero only for a run whose overflow is listed
# as a miss.
set file [open $::env(REPORT_DIR)/5_1_overflow.txt]
set overflow [string trim [read $file]]
close $file
if {![string is integer -strict $overflow] || $overflow > $::env(ROUTE_OVERFLOW_LIMIT)} {
  error "global route left an overflow of '$overflow' (limit $::env(ROUTE_OVERFLOW_LIMIT))"
}

set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
detailed_route -output_drc $::env(REPORT_DIR)/5_2_route_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

save_stage

set violations 0
if {[file exists $::env(REPORT_DIR)/5_2_route_drc.rpt]} {
  set file [open $::env(REPORT_DIR)/5_2_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
stage_report 5_2_route [list "router violations" $violations]
