# Engine macro placement
# The transition banks stand in two columns on the west and east edges,
# mirrored so that their pins (all on one M4 edge) face the compare and
# crossbar logic in the central column. The front-end memories lie across the
# north end of the central column, near the ingress pins, in two back-to-back
# pairs: both class maps face the middle channel, where the label unit sits,
# and the byte buffer and context store face the side channels.

source $::env(FLOW_DIR)/common/checks.tcl

proc instances_of {masters} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

proc width_um {inst} {
  set master [$inst getMaster]
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc height_um {inst} {
  set master [$inst getMaster]
  return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# x goes on the site grid, and y on the M4 track grid, so that the macro's
# pins line up with the tracks. Rounding is toward the inside of the core.
proc snap {value step direction} {
  if {$direction eq "up"} {
    return [expr {$step * ceil($value / $step - 1e-6)}]
  }
  return [expr {$step * floor($value / $step + 1e-6)}]
}

proc place_at {inst x x_round y y_round orientation} {
  set x [snap $x 0.054 $x_round]
  set y [snap $y 0.048 $y_round]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

proc place_engine_macros {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set left [expr {[$core xMin] / $dbu}]
  set right [expr {[$core xMax] / $dbu}]
  set bottom [expr {[$core yMin] / $dbu}]
  set top [expr {[$core yMax] / $dbu}]
  set halo $::env(FLOOR_HALO)

  # Transition banks
  set banks [instances_of fakeram_256x64]
  if {[llength $banks] != 8} {
    error "expected 8 transition banks, found [llength $banks]"
  }
  set bank_width [width_um [lindex $banks 0]]
  set bank_height [height_um [lindex $banks 0]]
  for {set i 0} {$i < 4} {incr i} {
    set y [expr {$bottom + (3 - $i) * ($bank_height + $halo)}]
    place_at [lindex $banks $i] $left up $y up MY
    place_at [lindex $banks [expr {$i + 4}]] [expr {$right - $bank_width}] down $y up R0
  }

  # Front-end memories
  set maps [instances_of fakeram7_256x32]
  set buffer [instances_of fakeregfile_128x64]
  set store [instances_of {fakeregfile_32x46 fakeregfile_64x64}]
  if {[llength $maps] != 2 || [llength $buffer] != 1 || [llength $store] != 1} {
    error "expected 2 class maps, 1 byte buffer and 1 context store"
  }
  set map_width [width_um [lindex $maps 0]]
  set west_pair [expr {[width_um $buffer] + $map_width}]
  set east_pair [expr {$map_width + [width_um $store]}]
  set span [expr {$right - $left - 2 * $bank_width}]
  set channel [expr {($span - $west_pair - $east_pair) / 3.0}]
  if {$channel < $::env(FLOOR_CHANNEL)} {
    error [format "front-end channels of %.1f um, less than %.1f" $channel $::env(FLOOR_CHANNEL)]
  }
  puts [format "front-end channels %.2f um" $channel]

  # The north pins sit over these memories, which block M1 to M4, so a band
  # of rows is left above them for the pins' wires to reach the channels.
  set ceiling [expr {$top - $::env(FLOOR_PIN_BAND)}]
  set x [expr {$left + $bank_width + $channel}]
  place_at $buffer $x down [expr {$ceiling - [height_um $buffer]}] down R0
  set x [expr {$x + [width_um $buffer]}]
  place_at [lindex $maps 0] $x up [expr {$ceiling - [height_um [lindex $maps 0]]}] down MY
  set x [expr {$x + $map_width + $channel}]
  place_at [lindex $maps 1] $x down [expr {$ceiling - [height_um [lindex $maps 1]]}] down R0
  set x [expr {$x + $map_width}]
  place_at $store $x up [expr {$ceiling - [height_um $store]}] down MY
}
