# rex_cluster constraints, modes func and shift (ps, fF)

# Budgets
set core_period 1000
set core_setup_uncertainty 30
set apb_period 10000
set apb_setup_uncertainty 300
set test_period 10000
set test_setup_uncertainty 300
set hold_uncertainty 10
set ingress_delay 450
set match_delay 500
set apb_delay 4000
set scan_share 0.4
set shift_port_delay 4000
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
  error "rex_cluster.sdc: unknown mode $mode (func or shift)"
}

# The flow may leave the scan enable free in func mode, so that it is timed and repaired
set scan_en_free [expr {$mode eq "func" && ([info exists ::SCAN_EN_FREE] && $::SCAN_EN_FREE
                        || [info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE))}]

# Clocks
if {$mode eq "func"} {
  create_clock -name clk -period $core_period [get_ports clk]
  create_clock -name pclk -period $apb_period [get_ports pclk]
  set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk]
  set_clock_uncertainty -setup $apb_setup_uncertainty [get_clocks pclk]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks {clk pclk}]
} else {
  create_clock -name test_clk -period $test_period [get_ports test_clk]
  set_clock_uncertainty -setup $test_setup_uncertainty [get_clocks test_clk]
  set_clock_uncertainty -hold $hold_uncertainty [get_clocks test_clk]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The flow's stages alone may take the engines' early cell delays lower (ENGINE_EARLY_DERATE), so
# that their hold repair leaves a margin at the engines' outputs over what the engines' timing views
# give; sign-off reads the SDC without it.
if {[info exists ::env(ENGINE_EARLY_DERATE)] && $::env(ENGINE_EARLY_DERATE) ne ""} {
  set_timing_derate -early -cell_delay $::env(ENGINE_EARLY_DERATE) [get_cells u_engine_*]
}

# test_mode selects the test clock for both domains and holds the reset synchronizers inactive.
# It is static in each mode, and scan_en is high throughout shift, since capture is not a timed mode.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports test_mode]
} else {
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
}
# The scan enable is low in functional use
if {$mode eq "func" && !$scan_en_free} {
  set_case_analysis 0 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
set_load $port_load [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

if {$mode eq "func"} {
  set core [at_mean_arrival clk]
  set apb [at_mean_arrival pclk]

  # Ingress, next to the parser
  set ingress_inputs [get_ports {s_axis_tvalid s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser*}]
  set_input_delay {*}$core -max $ingress_delay $ingress_inputs
  set_input_delay {*}$core -min 0 $ingress_inputs
  set_output_delay {*}$core -max $ingress_delay [get_ports s_axis_tready]
  set_output_delay {*}$core -min 0 [get_ports s_axis_tready]

  # Matches, toward the queue manager
  set match_outputs [get_ports {m_axis_tvalid m_axis_tdata*}]
  set_input_delay {*}$core -max $match_delay [get_ports m_axis_tready]
  set_input_delay {*}$core -min 0 [get_ports m_axis_tready]
  set_output_delay {*}$core -max $match_delay $match_outputs
  set_output_delay {*}$core -min 0 $match_outputs

  # APB
  set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
  set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
  set_input_delay {*}$apb -max $apb_delay $apb_inputs
  set_input_delay {*}$apb -min 0 $apb_inputs
  set_output_delay {*}$apb -max $apb_delay $apb_outputs
  set_output_delay {*}$apb -min 0 $apb_outputs

  # Scan, idle in functional use but timed against the core clock, which clocks every chain's ends
  set scan_delay [expr {$scan_share * $core_period}]
  set scan_inputs [get_ports scan_in*]
  if {$scan_en_free} {
    set scan_inputs [get_ports {scan_in* scan_en}]
  }
  set_input_delay {*}$core -max $scan_delay $scan_inputs
  set_input_delay {*}$core -min 0 $scan_inputs
  set_output_delay {*}$core -max $scan_delay [get_ports scan_out*]
  set_output_delay {*}$core -min 0 [get_ports scan_out*]

  # rst_n and presetn assert asynchronously and are released through the reset synchronizers,
  # so their wires are bounded to one core period and their hold is not checked
  set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_n presetn}]
  set_false_path -hold -from [get_ports {rst_n presetn}]

  # APB request with its held address and write data into the core domain. The request passes a
  # two-flop synchronizer and the data is stable long before the core samples it, so the paths
  # are bounded to one core period instead of being timed between the unrelated clocks.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

  # Acknowledge with its held read data and error, and the core reset status, back to the APB
  # domain. Both pass two-flop synchronizers, and the data is held until the request is withdrawn.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

  # The hub's decision registers load only while beat_ready is high, and beat_ready is low in every
  # cycle in which a steering read gives the steering lookup steer_index in place of the beat's tag
  # (rex_hub: beat_ready = decide_free & !steer_read, lookup_index = steer_read ? steer_index :
  # beat_tag). A change of steer_index never reaches them, so these paths have no setup check. Their
  # hold is still checked.
  set_false_path -setup -from [get_cells {steer_index*}] -to [get_pins {u_hub.decide_*/D}]
} else {
  set test [at_mean_arrival test_clk]

  # Every port during shift, scan ports at 40% of the test clock too
  set shift_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_name $port] ni {test_mode scan_en}} {
      lappend shift_inputs $port
    }
  }
  set_input_delay {*}$test -max $shift_port_delay $shift_inputs
  set_input_delay {*}$test -min 0 $shift_inputs
  set_output_delay {*}$test -max $shift_port_delay [all_outputs]
  set_output_delay {*}$test -min 0 [all_outputs]
}
