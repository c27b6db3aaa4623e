source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
open_stage
source $::env(FLOW_DIR)/engine/pins.tcl

# Port buffer seeds
# The port buffers start the first spread at the pins that the tool places
# while no cell has a place, which is how the signed-off engine was placed.
# Seeding them there keeps this stage byte for byte the same for the same
# netlist. The committed pins come back after the spread.
place_pins -hor_layers M4 -ver_layers $::env(FLOOR_PIN_LAYER) -min_distance 2 -min_distance_in_tracks

# Synthesis buffers go; repair sizes and buffers from real distances.
if {$::env(PLACE_REMOVE_BUFFERS)} {
  remove_buffers
}

# A buffer at every port
buffer_ports -inputs -outputs -buffer_cell $::env(PLACE_PORT_BUFFER)

# A first spread, then the timing-driven placement against the committed pins
global_placement -skip_io -density $::env(PLACE_DENSITY) {*}[global_padding]
place_committed_pins
global_placement -timing_driven -density $::env(PLACE_DENSITY) {*}[global_padding]
estimate_parasitics -placement

save_stage
stage_report 3_1_global
