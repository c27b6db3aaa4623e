source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
set ::clock_tree_built 1
open_stage

# A detailed route over the ECO's wires, in a session of its own. The ECO's
# router can stall after a DRT-1231 restart: on the engine it kept 110 markers
# through 64 iterations, a second pass in the same session kept them too, and
# a pass in a new session cleared them in its first iteration.
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
detailed_route -output_drc $::env(REPORT_DIR)/5_4_reroute_drc.rpt \
  -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1

save_stage

set violations 0
if {[file exists $::env(REPORT_DIR)/5_4_reroute_drc.rpt]} {
  set file [open $::env(REPORT_DIR)/5_4_reroute_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
stage_report 5_4_reroute [list "router violations" $violations]
