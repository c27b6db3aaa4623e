# Global-route probe of a placed or clock-tree database, judged by the route
# stage's rule: no overflow and no non-default rule dropped. Nothing is
# saved; the verdict, the congestion markers and the per-layer overflow go
# to PROBE_REPORT and its .markers file.
source $::env(FLOW_DIR)/common/open.tcl
if {[info exists ::env(ENGINE_LIB)]} {
  read_liberty $::env(ENGINE_LIB)
}
open_stage

source $::env(FLOW_DIR)/common/route_layers.tcl
set_route_layers
set_macro_extension $::env(ROUTE_MACRO_EXTENSION)

set passes $::env(PROBE_PASSES)
if {$passes > 10} {
  error "a probe takes at most ten passes, not $passes"
}
utl::teeStringBegin
global_route -congestion_iterations $passes -allow_congestion -verbose \
  -congestion_report_file $::env(PROBE_REPORT).markers
set text [utl::teeStringEnd]

set tables [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text]
if {![llength $tables]} {
  error "no congestion table in the router's output"
}
set overflow [lindex $tables end]
set dropped [lsort -unique [regexp -all -inline -line {^\[WARNING GRT-0273\].*$} $text]]
set layers [regexp -all -inline -line {^(M\d)\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $text]

set lines [list [format "probe of %s, %d passes" $::env(INPUT) $passes]]
lappend lines [format "%s overflow %d, non-default rules dropped %d" \
  [expr {$overflow == 0 && ![llength $dropped] ? "PASS" : "FAIL"}] $overflow [llength $dropped]]
set last [lrange $layers end-[expr {3 * 8 - 1}] end]
foreach {line layer value} $last {
  lappend lines [format "  %-4s overflow %s" $layer $value]
}
foreach message $dropped {
  lappend lines "  $message"
}
set file [open $::env(PROBE_REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
