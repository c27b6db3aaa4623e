# Floorplan and scan targets, held on a placed database and the flow's settings

# Targets
set utilization_target 53.0
set utilization_tolerance 2.0
set engine_aspect {1.5 2.0}
set channel_limit 12.0
set chains {engine 2 cluster 16}
set signal_top {engine M5 cluster M7}
set supply_top {engine M6 cluster M9}
set pin_sides {
  engine {north {^in_ ^cfg_ ^scan_ ^clk$ ^rst_n$} south {^match_ ^evt_}}
  cluster {west {^s_axis_} south {^m_axis_ ^apb_}}
}

set level $::env(CHECK_LEVEL)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place"}]
set scan [expr {[info exists ::env(CHECK_SCAN)] ? $::env(CHECK_SCAN) : "stitched"}]
set failures 0

# Known misses stand in the pending list as floorplan/LEVEL/ITEM, and a row whose item passes must go
set pending_file [expr {[info exists ::env(CHECK_PENDING)] ? $::env(CHECK_PENDING) : "signoff/pending"}]
set pending {}
if {[file exists $pending_file]} {
  set file [open $pending_file]
  foreach line [split [read $file] "\n"] {
    if {[regexp "^floorplan/$level/(\\S+)\\s" $line -> item]} {
      lappend pending $item
    }
  }
  close $file
}
set judged {}

proc result {item passed detail} {
  global failures pending judged
  lappend judged $item
  set listed [expr {$item in $pending}]
  set verdict [expr {$passed ? ($listed ? "FAIL" : "PASS") : ($listed ? "OPEN" : "FAIL")}]
  if {$passed && $listed} {
    set detail "$detail; passes, so its pending row must be removed"
  }
  puts [format "%-4s %-22s %s" $verdict $item $detail]
  if {$verdict eq "FAIL"} {
    incr failures
  }
}

proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    error "the flow settings have no $name"
  }
  return [dict get $settings $name]
}

proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc layer_level {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

proc corners {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# The edge of a box that its pins lie nearest to
proc pin_edge {box pins} {
  lassign $box x0 y0 x1 y1
  lassign $pins p0 q0 p1 q1
  set gaps [list west [expr {$p0 - $x0}] east [expr {$x1 - $p1}] south [expr {$q0 - $y0}] north [expr {$y1 - $q1}]]
  return [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
}

# Union of the signal pins of an instance, optionally only those whose names match a pattern
proc signal_pins {inst {pattern *}} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {SIGNAL CLOCK} || ![string match $pattern [$mterm getName]]} {
      continue
    }
    set box [$iterm getBBox]
    if {$found eq ""} {
      set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lassign $found x0 y0 x1 y1
      set found [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
                      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
  }
  return $found
}

# Settings
set settings [dict create]
set file [open $::env(CHECK_SETTINGS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\w+)=(.*)$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $file
set prefix [string toupper $level]_

read_db $::env(CHECK_ODB)
set block [[[ord::get_db] getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
puts "$level: [file tail $::env(CHECK_ODB)], die [format %.2f [microns [$die dx]]] x [format %.2f [microns [$die dy]]] um, stage $stage"

# Utilization
# Only standard cells grow with the tree and repair; macros and taps keep their area
set cell_area 0.0
set fixed_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  # Fill and decap cells of the finished layout take up the free area
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    set fixed_area [expr {$fixed_area + $area}]
  }
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
if {$level eq "engine"} {
  set setting_value [expr {100.0 * [setting ${prefix}FLOOR_UTILIZATION]}]
  result utilization/setting [expr {abs($setting_value - $utilization_target) < 0.01}] \
    "${prefix}FLOOR_UTILIZATION [format %.1f $setting_value]% (target $utilization_target%)"
  if {$stage eq "place"} {
    set growth [setting ${prefix}FLOOR_GROWTH]
    set projected [expr {100.0 * (($cell_area - $fixed_area) * $growth + $fixed_area) / $core_area}]
    set detail "[format %.1f $utilization]% placed, [format %.1f $projected]% after the flow's growth of $growth"
  } else {
    set projected $utilization
    set detail "[format %.1f $utilization]%"
  }
  result utilization/design [expr {abs($projected - $utilization_target) <= $utilization_tolerance}] \
    "$detail (target $utilization_target +- $utilization_tolerance)"

  set aspect [expr {double([$die dy]) / [$die dx]}]
  lassign $engine_aspect low high
  result outline [expr {$aspect >= $low && $aspect <= $high}] \
    "height over width [format %.2f $aspect] (about 1:2, from $low to $high)"
} else {
  result utilization/design 1 "[format %.1f $utilization]% (no target at the top)"
}

# Keep-outs: no standard cell inside a macro's halo
set halo_um [setting ${prefix}FLOOR_HALO]
set halo [expr {round($halo_um * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      lappend intruders "[$inst getName] at [$macro getName]"
    }
  }
}
result keepout [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells within $halo_um um of a macro [lrange $intruders 0 2]"

# Placement status of every instance
set unplaced {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
}
result placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] instances unplaced [lrange $unplaced 0 2]"

# Pin sides
set misplaced {}
set sideless {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  dict for {side patterns} [dict get $pin_sides $level] {
    foreach pattern $patterns {
      if {[regexp $pattern $name]} {
        set wanted $side
      }
    }
  }
  if {$wanted eq ""} {
    continue
  }
  incr counted
  set box [$bterm getBBox]
  if {[$box dx] == 0 && [$box dy] == 0} {
    lappend sideless $name
    continue
  }
  set side [pin_edge [corners $die] [corners $box]]
  if {$side ne $wanted} {
    lappend misplaced "$name $side"
  }
}
result pins/sides [expr {$counted > 0 && [llength $misplaced] == 0 && [llength $sideless] == 0}] \
  "$counted ports held, [llength $misplaced] on the wrong edge [lrange $misplaced 0 3], [llength $sideless] unplaced [lrange $sideless 0 3]"

# Macro orientation and position
set center_x [expr {([$core xMin] + [$core xMax]) / 2.0}]
set center_y [expr {([$core yMin] + [$core yMax]) / 2.0}]
if {$level eq "engine"} {
  set wrong {}
  set west 0
  set east 0
  set front_end {}
  foreach macro $macros {
    set name [[$macro getMaster] getName]
    set box [$macro getBBox]
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    if {$name eq "fakeram_256x64"} {
      set facing [expr {$middle_x < $center_x ? "east" : "west"}]
      incr [expr {$middle_x < $center_x ? "west" : "east"}]
      set edge [pin_edge [corners $box] [signal_pins $macro]]
      if {$edge ne $facing} {
        lappend wrong "[$macro getName] [$macro getOrient] pins $edge"
      }
    } elseif {$middle_y < $center_y} {
      lappend front_end "[$macro getName] ($name)"
    }
  }
  result macros/banks [expr {$west == 4 && $east == 4 && [llength $wrong] == 0}] \
    "$west banks west and $east east of the centre, [llength $wrong] with pins away from the central column [lrange $wrong 0 2]"
  result macros/front_end [expr {[llength $front_end] == 0}] \
    "[llength $front_end] maps, buffer or context store south of the centre [lrange $front_end 0 2]"
} else {
  set wrong {}
  set south 0
  set north 0
  foreach macro $macros {
    set box [$macro getBBox]
    set middle_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set row [expr {$middle_y < $center_y ? "south" : "north"}]
    incr $row
    set facing [expr {$row eq "south" ? "north" : "south"}]
    set edge [pin_edge [corners $box] [signal_pins $macro in_*]]
    if {$edge ne $facing} {
      lappend wrong "[$macro getName] [$macro getOrient] ingress pins $edge"
    }
  }
  result macros/engines [expr {$south == 5 && $north == 3 && [llength $wrong] == 0}] \
    "$south engines south and $north north, [llength $wrong] with ingress pins away from the spine [lrange $wrong 0 2]"

  # Channels between neighbouring engines and the spine between the rows
  set wide {}
  foreach one $macros {
    foreach other $macros {
      if {$one eq $other} {
        continue
      }
      set a [$one getBBox]
      set b [$other getBBox]
      set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
      set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
      if {$overlap_y > 0 && [$b xMin] >= [$a xMax]} {
        set gap [microns [expr {[$b xMin] - [$a xMax]}]]
      } elseif {$overlap_x > 0 && [$b yMin] >= [$a yMax]} {
        set gap [microns [expr {[$b yMin] - [$a yMax]}]]
      } else {
        continue
      }
      set between 0
      foreach third $macros {
        set c [$third getBBox]
        if {$third ne $one && $third ne $other && [$c xMin] >= [$a xMax] && [$c xMax] <= [$b xMin] && $overlap_y > 0} {
          set between 1
        }
      }
      if {!$between && $gap > $channel_limit} {
        lappend wide "[$one getName]-[$other getName] [format %.2f $gap]"
      }
    }
  }
  result channels [expr {[llength $wide] == 0}] "[llength $wide] channels over $channel_limit um [lrange $wide 0 2]"
}

# Scan chains, traced from each scan input through buffers, inverters, latches and hardened blocks
proc next_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

proc output_net {inst {pin ""}} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && ($pin eq "" || [[$iterm getMTerm] getName] eq $pin)} {
      return [$iterm getNet]
    }
  }
  return ""
}

# The stage after a net on a chain: a scan input, an engine's scan input or an output port, reached
# directly or through buffers, inverters, delay cells and lockup latches. A flop's output also feeds
# functional logic, some of it through buffers to ports, so a port ends the chain only when no scan input
# lies behind the net. Hold repair strings up to about twenty buffers on one shift path at the top (the
# search stopped at eight until 2026-12-25 and called such chains open), so it goes 64 deep.
proc next_stage {net} {
  set nets [list $net]
  set port {}
  for {set depth 0} {$depth < 64 && $nets ne {}} {incr depth} {
    set through {}
    foreach net $nets {
      foreach load [next_loads $net] {
        if {[string match "*dbBTerm*" $load]} {
          if {$port eq {}} {
            set port [list port $load]
          }
          continue
        }
        set inst [$load getInst]
        set master [[$inst getMaster] getName]
        set pin [[$load getMTerm] getName]
        if {[string match SDF* $master] && $pin eq "SI"} {
          return [list flop [output_net $inst]]
        } elseif {[[$inst getMaster] isBlock] && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          return [list block [output_net $inst "scan_out\[$index\]"]]
        } elseif {[regexp {^(BUF|INV|HB|DLL)} $master] && $pin in {A D}} {
          lappend through [output_net $inst]
        }
      }
    }
    set nets [lmap net $through {expr {$net eq "NULL" ? [continue] : $net}}]
  }
  return $port
}

proc trace_chain {bterm} {
  set net [$bterm getNet]
  set flops 0
  set visited [dict create]
  while {$net ne "" && $net ne "NULL"} {
    if {[dict exists $visited [$net getName]]} {
      return [list loop $flops]
    }
    dict set visited [$net getName] 1
    lassign [next_stage $net] kind next
    switch $kind {
      port {
        return [list [$next getName] $flops]
      }
      flop {
        incr flops
        set net $next
      }
      block {
        set net $next
      }
      default {
        set net ""
      }
    }
  }
  return [list open $flops]
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set expected [dict get $chains $level]
if {$scan eq "unstitched"} {
  result scan/chains 1 "not judged: the database is from before stitching ($scan_flops scan flops)"
} else {
  set complete 0
  set on_chains 0
  set broken {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
      continue
    }
    lassign [trace_chain $bterm] end flops
    if {[regexp {^scan_out\[\d+\]$} $end]} {
      incr complete
      incr on_chains $flops
    } else {
      lappend broken "[$bterm getName] $end after $flops flops"
    }
  }
  result scan/chains [expr {$complete == $expected && [llength $broken] == 0}] \
    "$complete chains from scan_in to scan_out (target $expected), broken [lrange $broken 0 2]"
  result scan/flops [expr {$scan_flops > 0 && $on_chains == $scan_flops}] \
    "$on_chains of $scan_flops scan flops on the chains"
}
if {$level eq "engine"} {
  result scan/setting [expr {[setting ${prefix}SCAN_CHAINS] == $expected}] \
    "${prefix}SCAN_CHAINS [setting ${prefix}SCAN_CHAINS] (target $expected)"
}

# Routing layers
set signal_limit [layer_level [dict get $signal_top $level]]
set supply_limit [layer_level [dict get $supply_top $level]]
set high_pins {}
foreach bterm [$block getBTerms] {
  set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_limit : $signal_limit}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getRoutingLevel] > $limit} {
        lappend high_pins "[$bterm getName] [$layer getName]"
      }
    }
  }
}
result layers/pins [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] ports above [dict get $signal_top $level] (signal) or [dict get $supply_top $level] (supply) [lrange $high_pins 0 2]"

set high_wires {}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  set limit [expr {$supply ? $supply_limit : $signal_limit}]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [$sbox getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend high_wires "[$net getName] [$layer getName]"
        break
      }
    }
  }
  set wire [$net getWire]
  if {!$supply && $wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $limit} {
        lappend high_wires "[$net getName] [$layer getName]"
        break
      }
    }
  }
}
result layers/wires [expr {[llength $high_wires] == 0}] \
  "[llength $high_wires] nets with wires above their layers [lrange [lsort -unique $high_wires] 0 2]"

if {$level eq "engine"} {
  set pin_layer [setting ${prefix}FLOOR_PIN_LAYER]
  result layers/setting [expr {[layer_level $pin_layer] <= $signal_limit}] \
    "${prefix}FLOOR_PIN_LAYER $pin_layer (signals to [dict get $signal_top $level])"
}

foreach item $pending {
  if {$item ni $judged} {
    result $item 0 "pending row names no item of this check"
  }
}

set open [llength [lmap item $pending {expr {$item in $judged ? $item : [continue]}}]]
puts [expr {$failures ? "CHECK FAIL ($failures items)" : ($open ? "CHECK OPEN ($open pending items)" : "CHECK PASS")}]
exit [expr {$failures ? 1 : 0}]
