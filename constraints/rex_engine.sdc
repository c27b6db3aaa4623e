# rex_engine constraints, modes func and shift (ps, fF)

# Budgets
set core_period 1000
set core_setup_uncertainty 30
set test_period 10000
set test_setup_uncertainty 300
set hold_uncertainty 10

# The top gives each wire segment into or out of an engine 700 ps, so the engine keeps
# 1000 - 700 - 30 = 270 ps for the port buffer, at most 20 um of wire and the port flop's
# setup or clock-to-output. Every port is registered next to its pin, which fits in that.
set boundary_delay 700

# In shift mode every port gets 40% of the test clock, as scan ports do at the top
set shift_port_delay [expr {0.4 * $test_period}]

set port_driver BUFx4_ASAP7_75t_R
set port_load 5

# Mode
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "rex_engine.sdc: unknown mode $mode (func or shift)"
}

# The flow may leave the scan enable free in func mode, so that it is timed and repaired
set scan_en_free [expr {$mode eq "func" && ([info exists ::SCAN_EN_FREE] && $::SCAN_EN_FREE
                        || [info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE))}]

# Clocks
if {$mode eq "func"} {
  create_clock -name clk -period $core_period [get_ports clk]
  set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
  set port_clock clk
  set input_delay $boundary_delay
  set output_delay $boundary_delay
} else {
  # The top switches the engine clock pin to its test clock during shift
  create_clock -name test_clk -period $test_period [get_ports clk]
  set_clock_uncertainty -setup $test_setup_uncertainty [get_clocks test_clk]
  set port_clock test_clk
  set input_delay $shift_port_delay
  set output_delay $shift_port_delay
}
set_clock_uncertainty -hold $hold_uncertainty [get_clocks $port_clock]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM and register-file macros have typical timing views only, so they get a 10% cell derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# The scan enable is low in functional use and high throughout shift, and capture is not a timed mode
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
} elseif {!$scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
# The engine's timing views are written without port drivers, since a driver on
# the clock port would add its delay to every arc of the model.
if {![info exists ::env(VIEW_MODEL)]} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load $port_load [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $port_clock]

# Ingress
set ingress_inputs [get_ports {in_valid in_context* in_group* in_count* in_last in_data*}]
set_input_delay {*}$outside -max $input_delay $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max $output_delay [get_ports in_credit]
set_output_delay {*}$outside -min 0 [get_ports in_credit]

# Configuration
set config_inputs [get_ports {cfg_enable cfg_request cfg_write cfg_table* cfg_index* cfg_write_data*}]
set config_outputs [get_ports {cfg_idle cfg_ack cfg_read_data*}]
set_input_delay {*}$outside -max $input_delay $config_inputs
set_input_delay {*}$outside -min 0 $config_inputs
set_output_delay {*}$outside -max $output_delay $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# Matches and events
set match_outputs [get_ports {match_valid match_data* evt_*}]
set_input_delay {*}$outside -max $input_delay [get_ports match_credit]
set_input_delay {*}$outside -min 0 [get_ports match_credit]
set_output_delay {*}$outside -max $output_delay $match_outputs
set_output_delay {*}$outside -min 0 $match_outputs

# Reset, synchronous to clk
set_input_delay {*}$outside -max $input_delay [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set scan_inputs [get_ports scan_in*]
if {$scan_en_free} {
  set scan_inputs [get_ports {scan_in* scan_en}]
}
set_input_delay {*}$outside -max $input_delay $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $output_delay [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
