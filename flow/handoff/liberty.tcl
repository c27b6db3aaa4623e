# Timing model of a level at one corner, in a session of its own: with
# several corners loaded, every view takes the slow corner's clock-to-output
# times.

source $::env(FLOW_DIR)/common/open.tcl

# The level's SDC without its port drivers. write_timing_model counts a
# driving cell into every arc of the model, the clock port's included, so the
# driver line is taken out of a copy; the SDC must have one.
set in [open $::env(SDC)]
set text [read $in]
close $in
set removed [regsub -all -line {^(\s*)set_driving_cell\s.*$} $text {\1# port driver left out of the timing model} text]
if {$removed == 0} {
  error "no set_driving_cell line in $::env(SDC)"
}
file mkdir $::env(WORK_DIR)
set sdc $::env(WORK_DIR)/[file rootname [file tail $::env(SDC)]]_model.sdc
set out [open $sdc w]
puts -nonewline $out $text
close $out

set ::env(VIEW_MODEL) 1
set ::clock_tree_built 1
read_liberty_corner $::env(VIEW)
read_db $::env(INPUT)
read_constraints $sdc
set_propagated_clock [all_clocks]

# Extracted parasitics of a routed level; a stage before routing takes
# placement estimates.
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}

write_timing_model -library_name $::env(DESIGN)_$::env(VIEW_NAME) -cell_name $::env(DESIGN) $::env(OUTPUT)
