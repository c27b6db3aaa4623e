source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
set ::clock_tree_built 1
open_stage_corners

# Every row filled, taps kept
filler_placement $::env(FINISH_FILLERS)
check_placement -verbose
global_connect

# Database, DEF and netlist come before extraction, which drops the router's patches.
save_stage
set base [file rootname $::env(OUTPUT)]
write_def $base.def
write_verilog -remove_cells $::env(FINISH_FILLERS) $base.v

source $::env(FLOW_DIR)/common/cut_resistance.tcl
set_cut_resistance
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $base.spef

# Timing on extracted parasitics
read_spef -corner slow $base.spef
read_spef -corner fast $base.spef
set notes [list "hold WNS (SS and FF)" [format "%.1f ps" [worst_slack -min]]]
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format summary \
  > $::env(REPORT_DIR)/6_final_paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -format summary \
  >> $::env(REPORT_DIR)/6_final_paths.rpt
report_checks -path_delay max -digits 1 -fields {fanout capacitance slew} >> $::env(REPORT_DIR)/6_final_paths.rpt
report_checks -path_delay min -digits 1 -fields {fanout capacitance slew} >> $::env(REPORT_DIR)/6_final_paths.rpt
report_clock_skew -setup > $::env(REPORT_DIR)/6_final_clock.rpt
report_clock_skew -hold >> $::env(REPORT_DIR)/6_final_clock.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORT_DIR)/6_final_electrical.rpt
stage_report 6_final $notes
