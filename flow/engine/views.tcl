# Views of the routed engine for the top: the abstract, and a timing model of
# one corner. Each corner is written in a session of its own, because with
# several corners loaded a fast view takes the slow clock-to-output times.

source $::env(FLOW_DIR)/common/open.tcl

# Every layer up to the engine's supply layer is blocked whole in the
# abstract. A layer counts only where the block has a shape on it, so a tiny
# obstruction on each one keeps the abstract of an unrouted stage equal to
# that of the routed block. This session is not saved.
if {$::env(VIEW) eq "lef"} {
  read_db $::env(INPUT)
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [expr {[$core xMin] + 100}] [expr {[$core yMin] + 100}]
    if {[$layer getName] eq $::env(VIEW_TOP_LAYER)} break
  }
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
  exit
}

# The SDC leaves out its port drivers here: a driving cell on the clock port
# would be counted into every arc of the model.
set ::env(VIEW_MODEL) 1
set ::clock_tree_built 1
read_liberty_corner $::env(VIEW)
read_db $::env(INPUT)
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
# Extracted parasitics of the routed engine; an earlier stage's views, for a
# top that starts ahead of routing, take placement estimates.
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}

write_timing_model -library_name rex_engine_$::env(VIEW_NAME) -cell_name rex_engine $::env(OUTPUT)
