source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
open_stage

# Synthesis buffers go; repair sizes and buffers from real distances.
if {$::env(PLACE_REMOVE_BUFFERS)} {
  remove_buffers
}

# A buffer at every port
buffer_ports -inputs -outputs -buffer_cell $::env(PLACE_PORT_BUFFER)

# Pins follow a first spread of the cells, then the timing-driven placement.
global_placement -skip_io -density $::env(PLACE_DENSITY)
source $::env(FLOW_DIR)/engine/pins.tcl
global_placement -timing_driven -density $::env(PLACE_DENSITY)
estimate_parasitics -placement

save_stage
stage_report 3_1_global
