# Engine pins at their committed positions

source $::env(FLOW_DIR)/engine/outline.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Ports against the committed list
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  dict set ports [$bterm getName] $bterm
}
set listed {}
foreach pin $outline_pins {
  dict set listed [lindex $pin 0] 1
}
set missing {}
foreach name [dict keys $ports] {
  if {![dict exists $listed $name]} {
    lappend missing $name
  }
}
set unknown {}
foreach name [dict keys $listed] {
  if {![dict exists $ports $name]} {
    lappend unknown $name
  }
}
if {$missing ne {} || $unknown ne {}} {
  error "ports and committed pins differ: [llength $missing] ports without a pin ([lrange $missing 0 9]),\
    [llength $unknown] pins without a port ([lrange $unknown 0 9])"
}
if {[dict size $listed] != [llength $outline_pins]} {
  error "a port has more than one committed pin"
}

# Edges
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
foreach name [dict keys $ports] {
  if {$name in $north && $name in $south} {
    error "port $name is on both edges"
  }
  if {$name ni $north && $name ni $south} {
    error "port $name has no edge"
  }
}

set die [$block getDieArea]
set west_edge 0
set east_edge [$die xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$die xMax] / 2} {
    set west_edge [expr {max($west_edge, [$box xMax])}]
  } else {
    set east_edge [expr {min($east_edge, [$box xMin])}]
  }
}
set span_x0 [format %.3f [expr {$west_edge / double($dbu) + $::env(FLOOR_HALO)}]]
set span_x1 [format %.3f [expr {$east_edge / double($dbu) - $::env(FLOOR_HALO)}]]
set span $span_x0-$span_x1

# The tool keeps these regions with the ports. Only its own pin placement,
# which seeds the port buffers for global placement, puts pins in them. The
# pins themselves come from the committed list.
set_io_pin_constraint -pin_names $north -region top:$span
set_io_pin_constraint -pin_names $south -region bottom:$span

# Committed pins
# Pins are made in the order of the committed list, which is the order of the
# database that it was written from, so that the pins and their shapes get
# the same numbers here. A pin that exists already is made again, as the
# tool's own pin placement does.
proc place_committed_pins {} {
  global outline_pins ports north die dbu tech span span_x0 span_x1
  foreach pin $outline_pins {
    lassign $pin name layer_name x0 y0 x1 y1
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "pin $name is on $layer_name, which the technology does not have"
    }
    if {$name in $north} {
      set edge_y [expr {[$die yMax] / double($dbu)}]
    } else {
      set edge_y [expr {[$die yMin] / double($dbu)}]
    }
    if {$x0 < $span_x0 || $x1 > $span_x1 || $y0 > $edge_y || $y1 < $edge_y} {
      error "pin $name ($x0 $y0 $x1 $y1) is not on its edge between x = $span"
    }
    set bterm [dict get $ports $name]
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer \
      [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    $bpin setPlacementStatus PLACED
  }
}
