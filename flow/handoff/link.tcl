# Read-back of a level's netlist: it links against the kit's LEF and
# Liberty and, at the top, the engine's hand-off views, with no master
# missing. The port list and a shell that instantiates the level once are
# written for the check of the level's own views.

source $::env(FLOW_DIR)/common/open.tcl

read_kit_views
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_liberty_corner SS
# Taps have no Liberty cell; the loop below checks every other master.
suppress_message ORD 2011
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

set block [ord::get_db_block]
set problems 0

# Every instance has a master from LEF, and every one with a signal pin a
# cell from Liberty; taps have supply pins alone and no timing view.
set instances 0
set macros 0
set physical 0
foreach inst [$block getInsts] {
  incr instances
  set master [$inst getMaster]
  if {[$master isBlock]} {
    incr macros
  }
  set signals 0
  foreach mterm [$master getMTerms] {
    incr signals [expr {[$mterm getSigType] ni {POWER GROUND}}]
  }
  if {$signals == 0} {
    incr physical
    continue
  }
  if {[get_lib_cells -quiet */[$master getName]] eq {}} {
    puts "READBACK problem: [$inst getName] ([$master getName]) has no Liberty cell"
    incr problems
  }
}
set leaves [llength [get_cells -hierarchical *]]
if {$leaves != $instances} {
  puts "READBACK problem: the netlist has $leaves instances and the database $instances"
  incr problems
}
puts [format "READBACK link %s: %d instances (%d macros or blocks, %d without signal pins), %d problems" \
  $::env(DESIGN) $instances $macros $physical $problems]

# Ports, bit by bit
set ports {}
set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  lappend ports [list $name [$bterm getIoType]]
  if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
    dict lappend buses $base $index
  } else {
    dict set buses $name {}
  }
}
set out [open $::env(WORK_DIR)/ports.txt w]
foreach port [lsort -dictionary -index 0 $ports] {
  puts $out [join $port " "]
}
close $out

set connections {}
set wires {}
dict for {base indices} $buses {
  if {[llength $indices]} {
    set high [tcl::mathfunc::max {*}$indices]
    set low [tcl::mathfunc::min {*}$indices]
    lappend wires "  wire \[$high:$low\] $base;"
  } else {
    lappend wires "  wire $base;"
  }
  lappend connections "    .$base\($base\)"
}
set out [open $::env(WORK_DIR)/shell.v w]
puts $out "module handoff_shell;"
puts $out [join $wires \n]
puts $out "  $::env(DESIGN) u_block ("
puts $out [join $connections ",\n"]
puts $out "  );"
puts $out "endmodule"
close $out
puts "READBACK ports: [llength $ports] bits in [dict size $buses] ports"

if {$problems == 0} {
  puts "READBACK DONE"
}
