source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/checks.tcl
open_stage
pad_cells

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# Checks
check_macros
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORT_DIR)/3_4_detail_$net.txt
}
check_constraints

save_stage
write_def [file rootname $::env(OUTPUT)].def

# Timing at the slow corner
# The flow keeps the scan enable free so that its tree is built and repaired;
# functional timing holds it low, as the functional mode does.
estimate_parasitics -placement
set scan_free [list "setup WNS, scan enable free" [format "%.1f ps" [worst_slack -max]]]
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]

set paths [open $::env(REPORT_DIR)/3_4_detail_paths.rpt w]
puts $paths "Worst paths by register pair, functional, slow corner\n"
puts $paths [distinct_paths 40]
close $paths
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format summary >> $::env(REPORT_DIR)/3_4_detail_paths.rpt
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 >> $::env(REPORT_DIR)/3_4_detail_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $::env(REPORT_DIR)/3_4_detail_electrical.rpt

stage_report 3_4_detail $scan_free
