# Read-back of a level's abstract and its Liberty of one corner: a shell
# that instantiates the level once, with every port of the netlist
# connected, links against them, and both have exactly the netlist's ports
# with the same directions.

source $::env(FLOW_DIR)/common/open.tcl

read_lef $::env(KIT_TECH_LEF)
read_lef $::env(VIEW_LEF)
read_liberty $::env(VIEW_LIB)
read_verilog $::env(WORK_DIR)/shell.v
link_design handoff_shell

set problems 0
proc problem {text} {
  puts "READBACK problem: $text"
  incr ::problems
}

set inst [[ord::get_db_block] findInst u_block]
set master [$inst getMaster]
if {[$master getName] ne $::env(DESIGN) || ![$master isBlock]} {
  problem "u_block is [$master getName], not the block $::env(DESIGN) of the abstract"
}
set cell [get_lib_cells -quiet */$::env(DESIGN)]
if {[llength $cell] != 1 || [get_name [get_property $cell library]] ne [file rootname [file tail $::env(VIEW_LIB)]]} {
  problem "the Liberty cell of $::env(DESIGN) does not come from [file tail $::env(VIEW_LIB)]"
}

set directions {INPUT input OUTPUT output INOUT bidirect}
set expected [dict create]
set in [open $::env(WORK_DIR)/ports.txt]
foreach line [split [string trim [read $in]] \n] {
  dict set expected [lindex $line 0] [dict get $directions [lindex $line 1]]
}
close $in

# The abstract's signal pins
set lef_pins 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  incr lef_pins
  set name [$mterm getName]
  if {![dict exists $expected $name]} {
    problem "abstract pin $name is no port of the netlist"
  } elseif {[dict get $directions [$mterm getIoType]] ne [dict get $expected $name]} {
    problem "abstract pin $name is [$mterm getIoType], the netlist's port [dict get $expected $name]"
  }
  if {[[$inst findITerm $name] getNet] eq "NULL"} {
    problem "abstract pin $name is left open by the shell"
  }
}

# The Liberty cell's pins. write_timing_model gives the supply pins as
# plain inputs without arcs, not as pg_pin; they are noted and not counted.
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  }
}
set lib_pins 0
foreach pin [get_pins u_block/*] {
  set name [get_property $pin lib_pin_name]
  if {[get_property $pin direction] in {power ground}} continue
  if {$name in $supplies} {
    puts "READBACK note: Liberty pin $name is an [get_property $pin direction] pin, where the abstract has a supply pin"
    continue
  }
  incr lib_pins
  if {![dict exists $expected $name]} {
    problem "Liberty pin $name is no port of the netlist"
  } elseif {[get_property $pin direction] ne [dict get $expected $name]} {
    problem "Liberty pin $name is [get_property $pin direction], the netlist's port [dict get $expected $name]"
  }
}

foreach {kind count} [list abstract $lef_pins Liberty $lib_pins] {
  if {$count != [dict size $expected]} {
    problem "the $kind has $count signal pins and the netlist [dict size $expected] ports"
  }
}
puts [format "READBACK views %s %s: abstract %d pins, Liberty %d pins, netlist %d ports, %d problems" \
  $::env(DESIGN) $::env(VIEW_CORNER) $lef_pins $lib_pins [dict size $expected] $problems]
if {$problems == 0} {
  puts "READBACK DONE"
}
