# Detailed routing that survives a pin without an access point
#
# The router can stop on a pin without an access point (DRT-1231) on a net
# that the last changes never touched: the engine's ECO met it, and so did a
# new session routing over the ECO's wires (2026-12-25, on the scan enable of
# a flop in u_marks). The net named loses its wires, and routing starts again,
# five times at most. Gives the number of nets whose wires were removed.
proc detailed_route_retrying {report} {
  set block [ord::get_db_block]
  set removed 0
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $report \
                         -droute_end_iter $::env(ROUTE_ITERATIONS) -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return $removed
    }
    if {$attempt >= 5 || ![regexp {DRT-1231} $message]} {
      error $message
    }
    set blocked [regexp -all -inline {Pin (\S+) does not have access point} $output]
    if {![llength $blocked]} {
      error "no pin named with $message"
    }
    foreach {match pin} $blocked {
      set iterm [$block findITerm $pin]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "pin $pin of DRT-1231 not found"
      }
      set net [$iterm getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr removed
      }
      puts "routing again without the wires of [$net getName] ($pin)"
    }
  }
}
