source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
read_liberty $::env(ENGINE_LIB)
open_stage

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Port groups, each in the order of its patterns
proc ports_in_order {patterns} {
  set names {}
  foreach pattern $patterns {
    set ports [get_ports -quiet $pattern]
    if {$ports eq {}} {
      error "no port matches $pattern"
    }
    set matched [lsort -dictionary [lmap port $ports {get_name $port}]]
    foreach name $matched {
      if {$name ni $names} {
        lappend names $name
      }
    }
  }
  return $names
}

set groups {INGRESS CORE TEST MATCH APB}
foreach group $groups {
  set members($group) [ports_in_order $::env(FLOOR_PINS_$group)]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set owners 0
  foreach group $groups {
    if {$name in $members($group)} {
      incr owners
    }
  }
  if {$owners != 1} {
    error "port $name is in $owners pin groups"
  }
}

# Spine height, from the engine rows
set south_top 0
set north_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set north_bottom [expr {min($north_bottom, [$box yMin])}]
  } else {
    set south_top [expr {max($south_top, [$box yMax])}]
  }
}
set spine_middle [expr {($south_top + $north_bottom) / 2.0 / $dbu}]

# Stretch of edge for a group
set pitch $::env(FLOOR_PINS_PITCH)
set gap $::env(FLOOR_PINS_GAP)
proc span {group} {
  global members pitch
  return [expr {([llength $members($group)] + 2) * $pitch}]
}

# Scan inputs under their engines
# A test port wired straight to the pins of one engine column (the engines'
# scan inputs) goes on the south edge under that column. Its wire then
# crosses the south row on M7 instead of running the length of the spine.
set port_columns {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set east [[$inst getBBox] xMax]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $members(TEST)} {
        dict lappend port_columns [$bterm getName] $east
      }
    }
  }
}
set columns {}
dict for {name easts} $port_columns {
  if {[llength [lsort -unique $easts]] == 1} {
    dict lappend columns [lindex $easts 0] $name
  }
}
dict for {east names} $columns {
  set group COLUMN_$east
  lappend groups $group
  set members($group) [lsort -dictionary $names]
  set kept {}
  foreach name $members(TEST) {
    if {$name ni $names} {
      lappend kept $name
    }
  }
  set members(TEST) $kept
  set to [expr {$east / $dbu - $gap}]
  set regions($group) [list bottom [expr {$to - [span $group]}] $to]
}

# West edge
# The ingress bus is centred on the spine, where the hub sends beats east.
# The core clock and reset sit just south of it, and the test ports just
# north of it, near where the engines' scan chains start.
set ingress_0 [expr {$spine_middle - [span INGRESS] / 2}]
set ingress_1 [expr {$spine_middle + [span INGRESS] / 2}]
set regions(INGRESS) [list left $ingress_0 $ingress_1]
set regions(CORE) [list left [expr {$ingress_0 - $gap - [span CORE]}] [expr {$ingress_0 - $gap}]]
set regions(TEST) [list left [expr {$ingress_1 + $gap}] [expr {$ingress_1 + $gap + [span TEST]}]]

# South edge
# Match records and APB leave near the southwest corner, beside the merger
# and the register block in the west strip.
set match_0 $::env(FLOOR_PINS_CORNER)
set match_1 [expr {$match_0 + [span MATCH]}]
set regions(MATCH) [list bottom $match_0 $match_1]
set regions(APB) [list bottom [expr {$match_1 + $gap}] [expr {$match_1 + $gap + [span APB]}]]

foreach group $groups {
  lassign $regions($group) edge from to
  set_io_pin_constraint -pin_names $members($group) -region [format "%s:%.3f-%.3f" $edge $from $to] \
    -group -order
}
place_pins -hor_layers $::env(FLOOR_PINS_WEST_LAYER) -ver_layers $::env(FLOOR_PINS_SOUTH_LAYER) \
  -min_distance $pitch -corner_avoidance $::env(FLOOR_PINS_CORNER)

# Checks
# Every port lies on its own group's stretch of the west or south edge, so
# none is on the notch.
set problems {}
foreach group $groups {
  lassign $regions($group) edge from to
  foreach name $members($group) {
    set bterm [$block findBTerm $name]
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      if {$edge eq "left"} {
        set on_edge [expr {[$box xMin] == 0}]
        set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      } else {
        set on_edge [expr {[$box yMin] == 0}]
        set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
      if {!$on_edge || $along < $from - $pitch || $along > $to + $pitch} {
        lappend problems [format "%s at %.3f um is off its %s stretch %.3f-%.3f" $name $along $edge $from $to]
      }
    }
  }
}
if {$problems ne {}} {
  error "pin placement:\n[join [lrange $problems 0 19] \n]"
}

set lines {}
foreach group $groups {
  lassign $regions($group) edge from to
  lappend lines [format "%-10s %4d ports  %-6s %8.3f to %8.3f um" \
    [string tolower $group] [llength $members($group)] $edge $from $to]
}
file mkdir $::env(REPORT_DIR)
set file [open $::env(REPORT_DIR)/2_3_pin_groups.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

save_stage
stage_report 2_3_pins
