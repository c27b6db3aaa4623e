# Engine pins
# Ingress, configuration, clock, reset and scan come in on the north edge,
# which faces the spine; match records and events leave on the south edge.
# Both rows of pins stay within the central column, clear of the bank columns.

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {$ports eq {}} {
      error "no port matches $pattern"
    }
    foreach port $ports {
      lappend names [get_name $port]
    }
  }
  return [lsort -unique $names]
}

set north [ports_matching $::env(FLOOR_NORTH_PINS)]
set south [ports_matching $::env(FLOOR_SOUTH_PINS)]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  if {$name in $north && $name in $south} {
    error "port $name is on both edges"
  }
  if {$name ni $north && $name ni $south} {
    error "port $name has no edge"
  }
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set west_edge 0
set east_edge [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set box [$inst getBBox]
  if {[$box xMin] < [[$block getDieArea] xMax] / 2} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set span [format "%.3f-%.3f" [expr {$west_edge / $dbu + $::env(FLOOR_HALO)}] \
  [expr {$east_edge / $dbu - $::env(FLOOR_HALO)}]]

set_io_pin_constraint -pin_names $north -region top:$span
set_io_pin_constraint -pin_names $south -region bottom:$span
place_pins -hor_layers M4 -ver_layers $::env(FLOOR_PIN_LAYER) -min_distance 2 -min_distance_in_tracks
