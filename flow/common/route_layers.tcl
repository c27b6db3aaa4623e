# Routing layers and the global router's capacity adjustments, for the
# global-route stage and its probe.
#
# ROUTE_ADJUSTMENT is one adjustment for every signal layer, or pairs of
# layers and adjustments. ROUTE_REGION_ADJUSTMENT, which may be empty, is a
# list of groups "x1 y1 x2 y2 layers adjustment" (um; layers as M2-M4 or M3):
# inside the box each of those layers keeps that share of its tracks unused
# in place of the layer's own adjustment.
proc set_route_layers {} {
  set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
  if {[llength $::env(ROUTE_ADJUSTMENT)] == 1} {
    set_global_routing_layer_adjustment $::env(ROUTE_SIGNAL_LAYERS) $::env(ROUTE_ADJUSTMENT)
  } else {
    foreach {layers adjustment} $::env(ROUTE_ADJUSTMENT) {
      set_global_routing_layer_adjustment $layers $adjustment
    }
  }
  set regions {}
  if {[info exists ::env(ROUTE_REGION_ADJUSTMENT)]} {
    set regions $::env(ROUTE_REGION_ADJUSTMENT)
  }
  if {[llength $regions] % 6} {
    error "ROUTE_REGION_ADJUSTMENT needs groups of six (x1 y1 x2 y2 layers adjustment): $regions"
  }
  foreach {x1 y1 x2 y2 layers adjustment} $regions {
    if {![regexp {^M(\d+)(?:-M(\d+))?$} $layers -> first last]} {
      error "ROUTE_REGION_ADJUSTMENT: layers $layers are not M<n> or M<n>-M<m>"
    }
    if {$last eq ""} {
      set last $first
    }
    for {set n $first} {$n <= $last} {incr n} {
      set_global_routing_region_adjustment [list $x1 $y1 $x2 $y2] -layer M$n -adjustment $adjustment
      puts "region adjustment: M$n $adjustment in ($x1, $y1) to ($x2, $y2) um"
    }
  }
}
