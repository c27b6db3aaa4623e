source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/route_retry.tcl
set ::clock_tree_built 1
open_stage

# A detailed route over the ECO's wires, in a session of its own. The ECO's
# router can stall after a DRT-1231 restart: on the engine it kept 110 markers
# through 64 iterations, a second pass in the same session kept them too, and
# a pass in a new session cleared them in its first iteration.
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set removed [detailed_route_retrying $::env(REPORT_DIR)/5_4_reroute_drc.rpt]

save_stage

set violations 0
if {[file exists $::env(REPORT_DIR)/5_4_reroute_drc.rpt]} {
  set file [open $::env(REPORT_DIR)/5_4_reroute_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
stage_report 5_4_reroute [list "nets routed again after DRT-1231" $removed "router violations" $violations]
