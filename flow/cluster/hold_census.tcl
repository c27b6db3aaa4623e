# Where the hold buffers stand and what they pay for
#
#   make cluster-run CL=<build> STAGE=4_1_cts SCRIPT=flow/cluster/hold_census.tcl \
#     HOLD_REPORT=<file>
#
# A hold buffer is a cell whose name starts with "hold". Each chain of them
# is followed forward to the pin that it feeds and back past buffers and
# inverters to the cell that drives it. The chain's class is the pair of
# ends: a top port, a top register, an engine pin or top logic; and shift
# where the chain feeds a scan input or an engine's scan pin, functional
# otherwise.
source $::env(FLOW_DIR)/common/open.tcl
read_liberty $::env(ENGINE_LIB)
open_stage

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set tile [expr {20 * $dbu}]

proc is_hold {inst} {
  return [string match hold* [$inst getName]]
}

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_class {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return "port"
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq {}} {
      return "undriven"
    }
    if {[[$driver getMaster] isBlock]} {
      return "engine"
    }
    if {[regexp {^(DFF|SDF|DLL)} [[$driver getMaster] getName]]} {
      return "register"
    }
    if {![is_repeater $driver]} {
      return "logic"
    }
    set net [input_net $driver]
    if {$net eq "NULL"} {
      return "undriven"
    }
  }
  return "logic"
}

# Sinks of a net, past hold buffers: {class shift}
proc sink_classes {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_hold $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[sink_classes $next]
      }
      continue
    }
    if {[[$inst getMaster] isBlock]} {
      lappend found [list engine [string match scan_* $pin]]
    } elseif {[regexp {^(DFF|SDF|DLL)} [[$inst getMaster] getName]]} {
      lappend found [list register [expr {$pin eq "SI"}]]
    } else {
      lappend found [list logic 0]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list port [string match scan_* [$bterm getName]]]
  }
  return $found
}

set classes [dict create]
set tiles [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  incr total
  lassign [$inst getLocation] x y
  dict incr tiles [list [expr {int($x / $tile) * 20}] [expr {int($y / $tile) * 20}]]

}

# Chains, each from its head, and their buffers by class
set members [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} continue
  set cell $inst
  for {set step 0} {$step < 200} {incr step} {
    set in [input_net $cell]
    set previous {}
    foreach iterm [$in getITerms] {
      if {[$iterm isOutputSignal] && [is_hold [$iterm getInst]]} {
        set previous [$iterm getInst]
      }
    }
    if {$previous eq {}} break
    set cell $previous
  }
  dict lappend members [$cell getName] $inst
}
# With BOX (x0 y0 x1 y1 um), only the chains whose head stands in it
set box {}
if {[info exists ::env(BOX)] && [llength $::env(BOX)] == 4} {
  set box [lmap value $::env(BOX) {expr {round($value * $dbu)}}]
}
dict for {head chain} $members {
  set inst [$block findInst $head]
  if {$box ne {}} {
    lassign [$inst getLocation] x y
    lassign $box x0 y0 x1 y1
    if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
  }
  set from [driver_class [input_net $inst]]
  set sinks [sink_classes [output_net $inst]]
  set to [lsort -unique [lmap sink $sinks {lindex $sink 0}]]
  set shift [expr {[llength [lsearch -all -index 1 $sinks 1]] > 0 ? "shift" : "functional"}]
  set key [list $from [join $to +] $shift]
  if {![dict exists $classes $key]} {
    dict set classes $key {0 0}
  }
  lassign [dict get $classes $key] chains buffers
  dict set classes $key [list [incr chains] [expr {$buffers + [llength $chain]}]]
}

set lines [list "hold buffers in $::env(INPUT): $total[expr {$box ne {} ? ", chains headed in $::env(BOX)" : ""}]" "" \
  [format "%-10s %-22s %-11s %8s %8s" "from" "to" "kind" "chains" "buffers"]]
foreach entry [lsort -integer -decreasing -index 1 [lmap {key value} $classes {list $key [lindex $value 1] [lindex $value 0]}]] {
  lassign $entry key buffers chains
  lassign $key from to shift
  lappend lines [format "%-10s %-22s %-11s %8d %8d" $from $to $shift $chains $buffers]
}
lappend lines "" "densest 20 um tiles (x, y of the south-west corner, um)"
set ranked [lsort -integer -decreasing -index 1 [lmap {key value} $tiles {list $key $value}]]
foreach entry [lrange $ranked 0 14] {
  lassign $entry key count
  lappend lines [format "%-16s %6d" [join $key ", "] $count]
}
set text [join $lines \n]
puts $text
if {[info exists ::env(HOLD_REPORT)]} {
  set file [open $::env(HOLD_REPORT) w]
  puts $file $text
  close $file
}
