# One mode's constraints as plain SDC, resolved on the level's own database:
# the port budgets' reference pins are the registers that the project's SDC
# picks at the mean clock arrival, with the level's parasitics.

source $::env(FLOW_DIR)/common/open.tcl

read_liberty_corner SS
read_db $::env(INPUT)
if {$::env(SDC_SPEF) ne ""} {
  read_spef $::env(SDC_SPEF)
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}

# Sign-off's reading of the modes: the scan enable is held low in func,
# where the flow leaves it free to time and repair it.
unset -nocomplain ::env(SCAN_EN_FREE)
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(SDC_MODE)
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

# The units go first, since tools that read SDC in ns would otherwise take
# every figure a thousand times too large.
set written $::env(OUTPUT).written
write_sdc -no_timestamp -digits 4 $written
set in [open $written]
set body [read $in]
close $in
file delete $written
set out [open $::env(OUTPUT) w]
puts $out "# $::env(DESIGN), mode $::env(SDC_MODE): [file tail $::env(SDC)] on [file tail $::env(INPUT)]"
puts $out "set_units -time ps -capacitance fF"
puts -nonewline $out $body
close $out
