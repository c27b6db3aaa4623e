# The engines' clock: a trunk of its own from the clock mux, and one delay
# chain for the whole register tree above the point where it parts.
#
# Sourced by the clock-tree stage once the tree is built without the engines
# (CTS_DETACH_MACROS) and the SDC is read with propagated clocks; `detached`
# holds the engines' clock pins and the nets that they were on.
#
# With the engines on the tree (trial-m, 2026-12-26), the builder balanced the
# registers against the engines' pins plus their views' latency with a chain
# of 29 delay buffers at the root of the register part and another of 21 in
# the clock gates' part, 446 ps each at the slow corner, behind the clock mux
# (233 ps). The registers' clock arrived at 1,100 ps, and since the two
# chains are not shared, on-chip variation counted on about 900 ps of clock
# between a gated and an ungated register, and on more between an engine and
# the top. Here the engines hang on a trunk of their own along the spine,
# tapped at the mux, and the registers' tree gets one chain between the mux
# and everything else it drives, as long as the engines' latest pin plus
# their latency asks. Paths between top registers then share that chain, and
# the clock balance (clock_balance.tcl) evens the engines' pins afterwards.

source $::env(FLOW_DIR)/cluster/clock_procs.tcl

set trunk_block [ord::get_db_block]
set trunk_units [$trunk_block getDbUnitsPerMicron]
set trunk_root [$trunk_block findNet $::env(CTS_BALANCE_ROOT)]
if {$trunk_root eq "NULL"} {
  error "no clock root net $::env(CTS_BALANCE_ROOT)"
}
set trunk_pins {}
foreach pair $detached {
  lassign $pair iterm root
  if {$root ne $::env(CTS_BALANCE_ROOT)} {
    error "[[$iterm getInst] getName] was clocked from $root, not from $::env(CTS_BALANCE_ROOT)"
  }
  lappend trunk_pins $iterm
}
if {![llength $trunk_pins]} {
  error "no engine clock pin was detached for the trunk (CTS_DETACH_MACROS)"
}
set trunk_driver ""
foreach iterm [$trunk_root getITerms] {
  if {[$iterm isOutputSignal]} {
    set trunk_driver $iterm
  }
}
if {$trunk_driver eq ""} {
  error "clock root net [$trunk_root getName] has no driving cell"
}

proc trunk_um {value} {
  return [expr {double($value) / $::trunk_units}]
}
proc trunk_dbu {value} {
  return [expr {round($value * $::trunk_units)}]
}

# A buffer of the trunk at (x, y) um, driven from net `from`; returns its
# output net.
set trunk_count 0
proc trunk_buffer {master from x y} {
  set name [format "clktrunk_%d" $::trunk_count]
  set inst [odb::dbInst_create $::trunk_block $master $name]
  set net [odb::dbNet_create $::trunk_block "clktrunk_net_$::trunk_count"]
  $net setSigType CLOCK
  [$inst findITerm A] connect $from
  [$inst findITerm Y] connect $net
  set core [$::trunk_block getCoreArea]
  set x [expr {min(max([trunk_dbu $x], [$core xMin]), [$core xMax] - [trunk_dbu 2])}]
  set y [expr {min(max([trunk_dbu $y], [$core yMin]), [$core yMax] - [trunk_dbu 2])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr ::trunk_count
  return $net
}

set trunk_master [[ord::get_db] findMaster $::env(CTS_TRUNK_BUFFER)]
if {$trunk_master eq "NULL"} {
  error "no buffer $::env(CTS_TRUNK_BUFFER)"
}
set trunk_step $::env(CTS_TRUNK_STEP)

# The trunk runs from the clock root's driver (the clock mux, which the tree
# builder moves near the middle of its loads) up or down to the spine's
# middle line (the mean height of the engines' clock pins), then along it
# to the last engine column on either side. It has a station at each engine
# column and enough between them that no segment is longer than the step.
lassign [center [$trunk_driver getBBox]] x0 y0
set x0 [trunk_um $x0]
set y0 [trunk_um $y0]
puts [format "clock root %s driven by %s (%s) at %.2f %.2f um" [$trunk_root getName] \
  [[$trunk_driver getInst] getName] [[[$trunk_driver getInst] getMaster] getName] $x0 $y0]
set columns [dict create]
set spine_y 0.0
foreach iterm $trunk_pins {
  lassign [center [$iterm getBBox]] x y
  dict lappend columns [format %.3f [trunk_um $x]] $iterm
  set spine_y [expr {$spine_y + [trunk_um $y]}]
}
set spine_y [expr {$spine_y / [llength $trunk_pins]}]
proc trunk_along {xa ya xb yb s} {
  set rise [expr {abs($yb - $ya)}]
  if {$s <= $rise} {
    return [list $xa [expr {$ya + ($yb > $ya ? $s : -$s)}]]
  }
  return [list [expr {$xa + ($xb > $xa ? 1 : -1) * ($s - $rise)}] $yb]
}
set branches [list \
  [lsort -real -decreasing [lmap column [dict keys $columns] {if {$column < $x0} {set column} else continue}]] \
  [lsort -real [lmap column [dict keys $columns] {if {$column >= $x0} {set column} else continue}]]]
set taps 0
foreach branch $branches {
  set x $x0
  set y $y0
  set net $trunk_root
  foreach column $branch {
    set length [expr {abs($column - $x) + abs($spine_y - $y)}]
    set between [expr {int(ceil($length / $trunk_step)) - 1}]
    for {set i 1} {$i <= $between} {incr i} {
      lassign [trunk_along $x $y $column $spine_y [expr {$length * $i / ($between + 1)}]] station_x station_y
      set net [trunk_buffer $trunk_master $net $station_x $station_y]
    }
    set net [trunk_buffer $trunk_master $net $column $spine_y]
    # Each engine's pin gets a buffer of its own beside it, from the station
    # of its column.
    foreach iterm [dict get $columns $column] {
      $iterm connect [trunk_buffer $trunk_master $net [expr {$column + 1.0}] $spine_y]
      incr taps
    }
    set x $column
    set y $spine_y
  }
}
if {$taps != [llength $trunk_pins]} {
  error "the trunk reached $taps of [llength $trunk_pins] engine clock pins"
}
puts [format "engine clock trunk: %d buffers, %d engine pins, spine line at y %.2f um" \
  $trunk_count $taps $spine_y]
detailed_placement
estimate_parasitics -placement

# The register tree's chain
# The registers' mean is raised to the engines' latest pin plus their view
# latency and CTS_TRUNK_MARGIN; the balance then brings every engine pin to
# the registers' mean less that latency.
set trunk_clock [get_clocks $::env(CTS_BALANCE_CLOCK)]
set trunk_latency [balance_view_latency $::env(ENGINE_LIB) $::env(CTS_BALANCE_BLOCK_CLOCK)]
set trunk_loads {}
foreach iterm [$trunk_root getITerms] {
  if {[$iterm isInputSignal] && ![string match clktrunk_* [[$iterm getInst] getName]]} {
    lappend trunk_loads [sta::find_pin [$iterm getName]]
  }
}
if {![llength $trunk_loads]} {
  error "clock root net [$trunk_root getName] drives nothing but the trunk"
}
proc trunk_latest {} {
  set latest -inf
  foreach iterm $::trunk_pins {
    set latest [expr {max($latest, [get_property [sta::find_pin [$iterm getName]] arrival_max_rise])}]
  }
  return $latest
}
set trunk_chain 0
set trunk_unit 14.0
set trunk_before [balance_mean $trunk_clock]
set trunk_engines [trunk_latest]
lassign [[$trunk_driver getInst] getLocation] x y
set location [list [trunk_um $x] [trunk_um $y]]
for {set round 0} {$round < 3} {incr round} {
  set mean [balance_mean $trunk_clock]
  set latest [trunk_latest]
  set deficit [expr {$latest + $trunk_latency + $::env(CTS_TRUNK_MARGIN) - $mean}]
  puts [format "register chain round %d: registers' mean %.1f ps, engines' latest pin %.1f ps, view latency %.1f ps, %.1f ps short" \
    $round $mean $latest $trunk_latency $deficit]
  if {$deficit <= 0} break
  set count [expr {max(1, int(ceil($deficit / $trunk_unit)))}]
  for {set i 0} {$i < $count} {incr i} {
    set net [get_nets -of_objects [lindex $trunk_loads 0]]
    set buffer [insert_buffer -buffer_cell $::env(CTS_TRUNK_CHAIN_BUFFER) -net [get_full_name $net] \
      -load_pins $trunk_loads -location $location -buffer_name clkchain_ -net_name clkchain_net_]
    [[[sta::sta_to_db_inst $buffer] findITerm Y] getNet] setSigType CLOCK
    incr trunk_chain
  }
  detailed_placement
  estimate_parasitics -placement
  set trunk_unit [expr {max(5.0, ([balance_mean $trunk_clock] - $mean) / $count)}]
}
set trunk_after [balance_mean $trunk_clock]
set trunk_report [list "engine clock trunk buffers" $trunk_count \
  "engines' latest clock pin on the trunk" [format "%.1f ps" $trunk_engines] \
  "register chain buffers" $trunk_chain \
  "registers' mean clock arrival before and after the chain" [format "%.1f and %.1f ps" $trunk_before $trunk_after]]
