# Static drop estimate on a placed database, to judge a grid before routing
#
#   make engine-ir-estimate (the placed engine; IR_MACRO_MW and IR_REPORT set there)
#
# Cell power comes from the timer at the typical corner with the default
# vectorless activity (the SDC's clocks at their period, 10% toggle on other
# nets), the memories' power from the specification (IR_MACRO_MW, in mW by
# master), and the supply enters at the block's own supply pins, as it does at
# the top. Wires are estimated from placement. This is a relative figure for
# comparing grids on one placement; sign-off's ir check, on the routed
# database and the workload's activity, is the figure that counts. Writes the
# worst node of each net with its place and the ten worst instances.
source $::env(FLOW_DIR)/common/open.tcl
read_liberty_corner TT
read_db $::env(INPUT)
read_constraints $::env(SDC)
source $::env(KIT_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set macro_mw [dict create {*}$::env(IR_MACRO_MW)]
set macros 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_mw $master]} {
    psm::set_inst_power $inst [sta::cmd_scene] [expr {[dict get $macro_mw $master] * 1e-3}]
    incr macros
  }
}
if {$macros == 0} {
  error "no macro of IR_MACRO_MW in the database"
}

set out [open $::env(IR_REPORT) w]
puts $out "static drop estimate on $::env(INPUT), $macros memories at the specified power"
foreach {net supply} {VDD 0.7 VSS 0.0} {
  set_pdnsim_net_voltage -net $net -voltage $supply
}
foreach net {VDD VSS} {
  set file [file rootname $::env(IR_REPORT)]_$net.csv
  analyze_power_grid -net $net -voltage_file $file
  set worst {}
  set fh [open $file]
  gets $fh
  set nodes {}
  while {[gets $fh line] >= 0} {
    lassign [split $line ,] inst term layer x y volts
    set drop [expr {$net eq "VDD" ? 0.7 - $volts : $volts}]
    lappend nodes [list $drop $inst $x $y]
  }
  close $fh
  if {![llength $nodes]} {
    error "no node in the $net drop file"
  }
  set nodes [lsort -real -decreasing -index 0 $nodes]
  lassign [lindex $nodes 0] drop inst x y
  puts $out [format "%s worst %.3f mV (%.3f%% of 0.7 V) at %s (%s, %s)" $net [expr {$drop * 1e3}] \
    [expr {$drop / 0.7 * 100}] $inst $x $y]
  foreach node [lrange $nodes 0 9] {
    lassign $node drop inst x y
    puts $out [format "  %.3f mV  %s (%s, %s)" [expr {$drop * 1e3}] $inst $x $y]
  }
}
close $out
