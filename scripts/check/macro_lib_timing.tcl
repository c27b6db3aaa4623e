# Timing through every memory macro of a placed database, with the memories'
# Liberty named in MACRO_LIBS: the same report with the kit's files and with
# the power-free copies shows that the copies time alike.
# Env: ODB, SDC, MACRO_LIBS, REPORT, and the kit's views (flow/common/kit.mk).
suppress_message STA 1212
read_lef $::env(KIT_TECH_LEF)
foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] { read_lef $lef }
foreach lib [concat $::env(KIT_LIBS_SS) $::env(MACRO_LIBS)] { read_liberty $lib }
read_db $::env(ODB)
suppress_message STA 1212
read_sdc $::env(SDC)
source $::env(KIT_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT)
file delete -force $report $report.power
set masters {}
foreach inst [get_cells -hierarchical *] {
  set ref [get_property $inst ref_name]
  if {[string match fake* $ref]} {
    dict lappend masters $ref $inst
  }
}
if {[dict size $masters] == 0} {
  error "no memory macro in $::env(ODB)"
}
foreach master [lsort [dict keys $masters]] {
  set inst [lindex [dict get $masters $master] 0]
  set out [open $report a]
  puts $out "== $master: [llength [dict get $masters $master]] instances, first [get_full_name $inst]"
  close $out
  set ins [get_pins -of_objects $inst -filter "direction == input"]
  set outs [get_pins -of_objects $inst -filter "direction == output"]
  report_checks -to $ins -path_delay min_max -fields {slew cap input_pins} -digits 4 -group_path_count 2 >> $report
  report_checks -through $outs -path_delay min_max -fields {slew cap input_pins} -digits 4 -group_path_count 2 >> $report
  report_power -instances $inst -digits 6 >> $report.power
}
