source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/route_retry.tcl
set ::clock_tree_built 1
open_stage

# The detailed route's later passes, in a session of their own, over the
# wires of its first pass (5_2_first): a route that is longer than a session
# can go on from the saved first pass. The router takes the existing wires as
# its start, so its first iteration here does not route the design again
# from its guides (the engine's ECO: 9 min 43 s over routed wires, against
# 45 min for a first pass).
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
set stage [file rootname [file tail $::env(OUTPUT)]]
set markers $::env(REPORT_DIR)/${stage}_drc.rpt
set removed [detailed_route_retrying $markers]

save_stage

if {![file exists $markers]} {
  error "the router wrote no marker file $markers"
}
set file [open $markers]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
stage_report $stage [list "nets routed again after DRT-1231" $removed "router violations" $violations]
