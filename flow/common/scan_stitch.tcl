# Scan chains by clock gate and placement
# The scan flops are split into equal chains, west to east. Within a chain
# the flops of one clock net are stitched together, group after group, and
# each group is walked in bands alternately east and west, and the chain ends
# on its flop nearest its scan output's pin. SDFH has only QN,
# so every stage inverts: the data on scan_out is the shifted pattern,
# inverted once per flop it passed.

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/checks.tcl
open_stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band [expr {round(5.4 * $dbu)}]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Walk a strip in bands from north to south (or back), each band in turn
# east and west.
proc walk {flops downward} {
  global band
  set rows [dict create]
  foreach flop $flops {
    lassign [center $flop] x y
    dict lappend rows [expr {$y / $band}] [list $x $flop]
  }
  set order {}
  set eastward 1
  set keys [lsort -integer [dict keys $rows]]
  if {$downward} {
    set keys [lreverse $keys]
  }
  foreach key $keys {
    set sorted [lsort -integer -index 0 [dict get $rows $key]]
    if {!$eastward} {
      set sorted [lreverse $sorted]
    }
    foreach pair $sorted {
      lappend order [lindex $pair 1]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# A buffer between a scan port and its chain, as at every other port
proc buffer_port {bterm inside_net} {
  set block [ord::get_db_block]
  set name [$bterm getName]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)] "$name.buffer"]
  # The port's net carries the port's name, or write_verilog leaves the port
  # unconnected.
  set old_net [$block findNet $name]
  if {$old_net ne "NULL"} {
    $old_net rename "$name.rtl"
  }
  set port_net [odb::dbNet_create $block $name]
  $bterm connect $port_net
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $inside_net
  } else {
    [$buffer findITerm A] connect $inside_net
    [$buffer findITerm Y] connect $port_net
  }
  set box [$bterm getBBox]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] \
    [expr {min(max([$box yMin], [[$block getCoreArea] yMin]), [[$block getCoreArea] yMax] - 270)}]
  $buffer setPlacementStatus PLACED
}

proc by_x {flops} {
  set pairs [lmap flop $flops {list [lindex [center $flop] 0] $flop}]
  return [lmap pair [lsort -integer -index 0 $pairs] {lindex $pair 1}]
}

# Flops grouped by the net at their clock pin (the clock itself or one clock
# gate's output), nearest group first, each walked from the side nearer the
# last flop. A link between two groups crosses branches of the tree that are
# balanced only coarsely, and most such links took hold buffers when the
# chains followed placement alone.
proc by_clock {flops} {
  set groups [dict create]
  foreach flop $flops {
    set net [[$flop findITerm CLK] getNet]
    dict lappend groups [expr {$net eq "NULL" ? "" : [$net getName]}] $flop
  }
  set left {}
  dict for {name members} $groups {
    set sum_x 0
    set sum_y 0
    foreach flop $members {
      lassign [center $flop] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend left [list $members [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }

  lassign [center [lindex $flops 0]] point_x point_y
  set order {}
  while {$left ne {}} {
    set best 0
    set best_distance {}
    for {set index 0} {$index < [llength $left]} {incr index} {
      lassign [lindex $left $index] members x y
      set distance [expr {abs($x - $point_x) + abs($y - $point_y)}]
      if {$best_distance eq {} || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lassign [lindex $left $best] members x y
    set members [walk $members [expr {$point_y > $y}]]
    lappend order {*}$members
    lassign [center [lindex $members end]] point_x point_y
    set left [lreplace $left $best $best]
  }
  return $order
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set count $::env(SCAN_CHAINS)
if {[llength $flops] < 2 * $count} {
  error "only [llength $flops] scan flops for $count chains"
}

set flops [by_x $flops]
set size [expr {int(ceil([llength $flops] / double($count)))}]
set lengths {}
for {set chain 0} {$chain < $count} {incr chain} {
  set strip [by_x [lrange $flops [expr {$chain * $size}] [expr {($chain + 1) * $size - 1}]]]
  set half [expr {[llength $strip] / 2}]
  set west [lrange $strip 0 [expr {$half - 1}]]
  set east [lrange $strip $half end]

  # The west half of the block goes down its west side; the east half down
  # its east side.
  if {$chain < $count / 2.0} {
    set order [concat [walk $west 1] [walk $east 0]]
  } else {
    set order [concat [walk $east 1] [walk $west 0]]
  }
  set order [by_clock $order]

  # The chain ends on its flop nearest the scan output's pin, so that the
  # output path, timed in the functional mode like every other port, is
  # short. The flop leaves its place in the order, which joins its two
  # neighbours by one link that only shift mode times.
  set output [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
  if {$output eq "NULL"} {
    error "no port $::env(SCAN_OUT)\[$chain\]"
  }
  set pin [$output getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set nearest 0
  set nearest_distance {}
  for {set index 0} {$index < [llength $order]} {incr index} {
    lassign [center [lindex $order $index]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest_distance eq {} || $distance < $nearest_distance} {
      set nearest $index
      set nearest_distance $distance
    }
  }
  set order [concat [lreplace $order $nearest $nearest] [list [lindex $order $nearest]]]
  puts [format "scan chain %d ends %.1f um from its output pin" $chain [expr {double($nearest_distance) / $dbu}]]

  # No chain ends on a synchronizer's first stage: move such a flop back
  # past the last one that may end the chain.
  if {$::env(SCAN_NO_END) ne {}} {
    set last [expr {[llength $order] - 1}]
    while {$last > 0} {
      set name [[lindex $order $last] getName]
      set matched 0
      foreach pattern $::env(SCAN_NO_END) {
        if {[string match $pattern $name]} {
          set matched 1
        }
      }
      if {!$matched} break
      incr last -1
    }
    set order [concat [lrange $order 0 [expr {$last - 1}]] \
      [lrange $order [expr {$last + 1}] end] [list [lindex $order $last]]]
  }

  # Scan input to the first flop
  set input [$block findBTerm "$::env(SCAN_IN)\[$chain\]"]
  if {$input eq "NULL"} {
    error "no port $::env(SCAN_IN)\[$chain\]"
  }
  set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
  set unused [$input getNet]
  if {$unused ne "NULL"} {
    $input disconnect
    if {[llength [$unused getITerms]] == 0} {
      odb::dbNet_destroy $unused
    }
  }
  buffer_port $input $net

  # Each flop's output to the next one's scan input
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $net
    set qn [$flop findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName].scan_qn"]
      $qn connect $net
    }
  }

  # Last flop to the scan output, in place of the RTL's tie
  set output [$block findBTerm "$::env(SCAN_OUT)\[$chain\]"]
  if {$output eq "NULL"} {
    error "no port $::env(SCAN_OUT)\[$chain\]"
  }
  set tie_net [$output getNet]
  if {$tie_net ne "NULL"} {
    $output disconnect
    set iterms [$tie_net getITerms]
    if {[llength $iterms] == 1 && [llength [$tie_net getBTerms]] == 0} {
      set driver [[lindex $iterms 0] getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    if {[llength [$tie_net getITerms]] == 0 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  buffer_port $output $net

  lappend lengths [llength $order]
  puts "scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}

check_constraints

save_stage
estimate_parasitics -placement
stage_report 3_2_chains [list "scan chains" [join $lengths " + "]]
