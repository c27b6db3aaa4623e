# Resistance of each cut layer for extraction
# The kit's technology LEF gives its vias no resistance, so extraction counted
# every via as a short. The kit's wire estimates (setRC.tcl) give each cut
# layer a resistance in kilo-ohms; the database takes ohms per cut. Sign-off
# extracts with the same values.
proc set_cut_resistance {} {
  set file [open $::env(KIT_DIR)/setRC.tcl]
  set text [read $file]
  close $file
  set tech [ord::get_db_tech]
  set found 0
  foreach {- layer kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $text] {
    set cut [$tech findLayer $layer]
    if {$cut eq "NULL"} {
      error "setRC.tcl names $layer, which the technology does not have"
    }
    $cut setResistance [expr {$kilohms * 1000.0}]
    incr found
  }
  if {$found == 0} {
    error "no cut layer resistance found in $::env(KIT_DIR)/setRC.tcl"
  }
}
