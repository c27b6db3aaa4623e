# Views of the placed engine for the top: the abstract, and a timing model of
# one corner. Each corner is written in a session of its own, because with
# several corners loaded a fast view takes the slow clock-to-output times.

source $::env(FLOW_DIR)/common/open.tcl

# Estimated clock tree
# The placed database has no tree yet, and its model would show the bare
# clock net (2 pF, nearly 3 ns). A tree built here, on a copy, gives the top
# a clock pin load and latencies close to those of the finished block.
if {$::env(VIEW) eq "tree"} {
  open_stage
  clock_tree_synthesis -root_buf $::env(VIEW_CLOCK_ROOT) -buf_list $::env(VIEW_CLOCK_BUFFERS)
  save_stage
  exit
}

if {$::env(VIEW) eq "lef"} {
  read_db $::env(INPUT)
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
  exit
}

read_liberty_corner $::env(VIEW)
read_db $::env(INPUT)
read_constraints $::env(SDC)
set_wire_parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# No driving cell on the ports: the model would add the port driver's delay
# to every arc, and the top has its own drivers.
set_drive 0 [all_inputs]

write_timing_model -library_name rex_engine_$::env(VIEW_NAME) -cell_name rex_engine $::env(OUTPUT)
