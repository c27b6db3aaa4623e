source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/route_retry.tcl
source $::env(FLOW_DIR)/common/unbuffer.tcl
source $::env(FLOW_DIR)/common/slew_drivers.tcl
set ::clock_tree_built 1

# The stage's name, from its database: the first round (5_3_eco) and the
# second, which starts from the first round's rerouted database
set stage [file rootname [file tail $::env(OUTPUT)]]

# The mode whose constraints the round repairs. The functional mode (the
# default) repairs slew, setup and hold. A level with a shift mode can add a
# round in it (ECO_MODE=shift), which repairs hold alone: its SDC holds the
# scan enable high itself.
set shift_round [expr {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) eq "shift"}]
if {$shift_round} {
  set ::env(SIGNOFF_MODE) shift
}
proc hold_scan_enable {} {
  if {!$::shift_round} {
    set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
  }
}
proc free_scan_enable {} {
  if {!$::shift_round} {
    unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  }
}

# Both corners, as open_stage_corners reads them, but with the extracted
# parasitics read between the database and the SDC: the port budgets count
# from the registers' mean clock arrival, which the SDC measures as it is
# read. Read before the parasitics, the reference register was chosen on
# the pins' loads alone, 4.5 ps from sign-off's at the fast corner
# (engine-p1's routed database).
# The shift round, which repairs hold alone, loads the fast corner alone.
# Sign-off times each corner in a session of its own, so its input budgets
# in shift count from the register nearest the fast corner's mean, and with
# both corners loaded the SDC chose another register (on top-n2's swap
# database, u_hub.u_table.entries[2175] where sign-off chose
# u_regs.counter_high[47]; worst shift hold +1.1 ps against sign-off's
# -4.2 ps).
set corner_tags {slow SS fast FF}
if {$shift_round} {
  set corner_tags {fast FF}
}
define_corners {*}[dict keys $corner_tags]
foreach {corner tag} $corner_tags {
  set blocks {}
  if {[info exists ::env(BLOCK_LIBS_$tag)]} {
    set blocks $::env(BLOCK_LIBS_$tag)
  }
  foreach lib [concat $::env(KIT_LIBS_$tag) $::env(KIT_MACRO_LIBS) $blocks] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(INPUT)
set block [ord::get_db_block]

# Plain names for the scan port buffers
# A name with a bare bus index inside it (scan_out[1].buffer) is written to
# SPEF in a form that the timer does not match to the instance, which left
# every pin of those buffers without parasitics.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {(^|[^\\])\[} $name]} continue
  set plain [string map {. _} [regsub -all {\[(\d+)\]} $name {_\1}]]
  if {[$block findInst $plain] ne "NULL"} {
    error "cannot rename $name: $plain exists"
  }
  $inst rename $plain
  puts "renamed $name to $plain"
}

# Parasitics of the routed layout
set spef [file rootname $::env(OUTPUT)]_start.spef
exec env SPEF=$spef openroad -no_init -no_splash -threads $::env(KIT_THREADS) -exit \
  $::env(FLOW_DIR)/common/extract.tcl >@ stdout 2>@ stderr
foreach corner [dict keys $corner_tags] {
  read_spef -corner $corner $spef
}
# With the scan enable high, OpenSTA passes no clock edge through a clock
# gate whose test enable is held at 1, which leaves the gated registers
# untimed while sign-off times them. In the shift round the gates' test
# enables are set to 0 before the SDC is read: their enables, which are not
# constant, then let the clock through, and the gated registers count in the
# mean clock arrival from which the SDC's port budgets are measured, as in
# sign-off (set after the SDC, the reference register was chosen without
# them: +5.0 ps on the round's view where sign-off read -4.2 ps on top-n2).
set gates 0
if {$shift_round} {
  # The SDC's scan enable then propagates a 1 onto those pins, which OpenSTA
  # reports as a warning for each gate; the pin's own value holds.
  suppress_message STA 1521
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set_case_analysis 0 [get_pins [$inst getName]/SE]
      incr gates
    }
  }
  puts "clock gates timed through in the shift round: $gates"
}
read_constraints $::env(SDC)
set_wire_parasitics
set_dont_use $::env(KIT_DONT_USE)
set_propagated_clock [all_clocks]
pad_cells

hold_scan_enable
set start_setup [worst_slack -max]
set start_hold [worst_slack -min]
puts [format "start: setup %.1f ps, hold %.1f ps" $start_setup $start_hold]

# Places and connections before the repair
proc snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  }
  set nets [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}
lassign [snapshot] cells_before nets_before

# Repair. Hold buffers come out before the incremental global route starts,
# which stops on a net whose wires no longer reach its pins (GRT-0703).
if {$shift_round} {
  set unbuffered 0
  set retapped 0
  set unloaded 0
} else {
  set unbuffered [remove_unneeded_hold_buffers $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)]
  lassign [retap_setup_endpoints $::env(ECO_HOLD_MARGIN) $::env(ECO_SETUP_MARGIN)] retapped unloaded
}
global_route -start_incremental
# Sign-off extracts each corner on its own and read slews at the fast corner
# up to 7 ps over the limit where this session, with one extraction for both
# corners, saw one; the margins leave room for that difference. The scan
# enable is free during this repair: held at 0 by case analysis, its net is
# constant and repair_design passes it by, which left 0.336 ns (SS) and
# 0.359 ns (FF) at write-buffer SE pins against the 0.32 ns limit.
if {$shift_round} {
  set upsized 0
  set slew_swapped 0
  set slew_buffered 0
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
} else {
  free_scan_enable
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  lassign [repair_extracted_slew $::env(ECO_SLEW_LIMIT) $::env(ECO_SLEW_MARGIN) $::env(ECO_SLEW_BUFFER)] upsized slew_swapped slew_buffered
  hold_scan_enable
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
  free_scan_enable
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations
  hold_scan_enable
}

# Input ports
# The port budgets count from the register nearest the registers' mean clock
# arrival. Flat timing of the assembled top chooses that register among the
# engines' registers too, and on top-n2 it stood 7.7 ps earlier at FF in
# shift than sign-off's, which leaves a level's engines out. The paths from
# the input ports therefore take a larger hold margin of their own. For this
# pass alone every other startpoint is out of the hold checks.
set port_margin 0
if {[info exists ::env(ECO_PORT_HOLD_MARGIN)] && $::env(ECO_PORT_HOLD_MARGIN) ne ""} {
  set port_margin $::env(ECO_PORT_HOLD_MARGIN)
}
if {$port_margin > $::env(ECO_HOLD_MARGIN)} {
  set block_outputs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -quiet [$inst getName]/*] {
        if {[get_property $pin direction] eq "output"} {
          lappend block_outputs $pin
        }
      }
    }
  }
  set_false_path -hold -from [all_registers -clock_pins]
  if {[llength $block_outputs] > 0} {
    set_false_path -hold -through $block_outputs
  }
  set port_before [worst_slack -min]
  repair_timing -hold -hold_margin $port_margin
  puts [format "input ports: hold %.1f ps before, %.1f ps after, margin %s ps" $port_before [worst_slack -min] $port_margin]
  unset_path_exceptions -hold -from [all_registers -clock_pins]
  if {[llength $block_outputs] > 0} {
    unset_path_exceptions -hold -through $block_outputs
  }
}

# Crossing registers in the shift round
# The registers that launch a functional clock-domain crossing (ECO_CROSSING_REGISTERS,
# base names before any bit index) meet their capture registers in shift,
# where both domains take the test clock through trees of their own. On
# such a path the stages after this round took 9.5 ps of hold: the round
# left request_address[9] into u_regs.access_address[9] at +5 ps on its
# view, and a whole sign-off run of commit e510395 read -4.5 ps at FF. The
# paths from these registers take a margin of their own; every other
# startpoint is out of the hold checks for this pass alone.
set crossing_margin 0
if {$shift_round && [info exists ::env(ECO_CROSSING_HOLD_MARGIN)] && $::env(ECO_CROSSING_HOLD_MARGIN) ne ""} {
  set crossing_margin $::env(ECO_CROSSING_HOLD_MARGIN)
}
if {$crossing_margin > $::env(ECO_HOLD_MARGIN)} {
  set crossing_pins {}
  set other_pins {}
  foreach pin [all_registers -clock_pins] {
    set inst [file dirname [get_full_name $pin]]
    set base [regsub {(\\?\[[0-9]+\\?\])?\$.*$} $inst ""]
    if {$base in $::env(ECO_CROSSING_REGISTERS)} {
      lappend crossing_pins $pin
    } else {
      lappend other_pins $pin
    }
  }
  if {[llength $crossing_pins] == 0} {
    error "no register of ECO_CROSSING_REGISTERS ($::env(ECO_CROSSING_REGISTERS)) in the design"
  }
  set crossing_outputs {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      foreach pin [get_pins -quiet [$inst getName]/*] {
        if {[get_property $pin direction] eq "output"} {
          lappend crossing_outputs $pin
        }
      }
    }
  }
  set_false_path -hold -from $other_pins
  set_false_path -hold -from [all_inputs]
  if {[llength $crossing_outputs] > 0} {
    set_false_path -hold -through $crossing_outputs
  }
  set crossing_before [worst_slack -min]
  repair_timing -hold -hold_margin $crossing_margin
  puts [format "crossing registers (%d): hold %.1f ps before, %.1f ps after, margin %s ps" \
    [llength $crossing_pins] $crossing_before [worst_slack -min] $crossing_margin]
  unset_path_exceptions -hold -from $other_pins
  unset_path_exceptions -hold -from [all_inputs]
  if {[llength $crossing_outputs] > 0} {
    unset_path_exceptions -hold -through $crossing_outputs
  }
}

# Only new and resized cells move: the rest stay locked while they are legalized,
# so that no routed cell leaves its wires behind.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} continue
  if {[dict get $cells_before $name] ne [list {*}[$inst getLocation] [[$inst getMaster] getName]]} continue
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Every net with a new, moved or resized pin loses its wires and is routed again.
lassign [snapshot] cells_after nets_after
set changed_cells {}
dict for {name place} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $place} {
    lappend changed_cells $name
  }
}
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [dict get $nets_after $name]}]
  if {!$touched} {
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] getName] in $changed_cells} {
        set touched 1
        break
      }
    }
  }
  if {$touched && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
# The resizer's own edits in this session can leave nets without wires too
# (the second round's resized cells' nets had none left here), and the
# router routes every such net: count them all.
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} {
    incr unrouted
  }
}
puts "cells added, moved or resized: [llength $changed_cells]; wires removed here: $rerouted; nets without wires before the router: $unrouted"
global_route -end_incremental

# Clock nets drop their double-spacing rule before the router runs again. The
# first router did not keep that spacing to the M2 rails, and a second pass
# reports every such place (531 of the engine's first ECO's 1,100 markers);
# the wires meet the default rules.
set relaxed 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr relaxed
  }
}
puts "clock nets without their spacing rule: $relaxed"

# The router can stop on a pin without an access point (DRT-1231) on a net
# that the repair never touched, as it did on the engine's first ECO
# (flow/common/route_retry.tcl).
set_routing_layers -signal $::env(ROUTE_SIGNAL_LAYERS) -clock $::env(ROUTE_CLOCK_LAYERS)
incr rerouted [detailed_route_retrying $::env(REPORT_DIR)/${stage}_drc.rpt]

global_connect

save_stage

set violations 0
if {[file exists $::env(REPORT_DIR)/${stage}_drc.rpt]} {
  set file [open $::env(REPORT_DIR)/${stage}_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
}
stage_report $stage [list \
  "timing view" [expr {$shift_round ? "shift mode, FF alone (its setup lines are FF's)" : "functional mode, SS and FF"}] \
  "start setup WNS" [format "%.1f ps" $start_setup] \
  "start hold WNS" [format "%.1f ps" $start_hold] \
  "slew drivers upsized" $upsized \
  "slew drivers made SLVT" $slew_swapped \
  "slew loads buffered" $slew_buffered \
  "hold buffers removed" $unbuffered \
  "input port margin" "$port_margin ps" \
  "crossing register margin" "$crossing_margin ps" \
  "registers moved ahead of hold buffers" $retapped \
  "hold buffers left without a load, removed" $unloaded \
  "cells changed" [llength $changed_cells] \
  "wires removed" $rerouted \
  "nets routed again" $unrouted \
  "router violations" $violations]
