# Netlist or DEF of a stage's database, for a stage that has not written its own

source $::env(FLOW_DIR)/common/open.tcl
read_db $::env(INPUT)

if {$::env(VIEW) eq "verilog"} {
  write_verilog -remove_cells $::env(VIEW_FILLERS) $::env(OUTPUT)
} else {
  write_def $::env(OUTPUT)
}
