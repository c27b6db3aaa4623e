source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
read_liberty $::env(ENGINE_LIB)
open_stage

source $::env(FLOW_DIR)/cluster/spine_repeaters.tcl
estimate_parasitics -placement
repair_design

save_stage
stage_report 3_2_resize
