# Pin table of a level for its integration notes: every port by edge and
# layer, a bus on one line, and the supply pins by layer

source $::env(FLOW_DIR)/common/open.tcl
read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

proc edge_of {box} {
  global die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  return inside
}

set ports [dict create]
set supplies [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr supplies "$name [[$box getTechLayer] getName]"
      }
    }
    continue
  }
  set base $name
  regexp {^(.+)\[\d+\]$} $name -> base
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set edge [edge_of $box]
      if {$edge in {west east}} {
        set along [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      } else {
        set along [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      }
      dict lappend ports [list $base [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName]] $along
    }
  }
}

set out [open $::env(OUTPUT) w]
puts $out [format "# %s, %s: ports by edge and layer, position along the edge in um" \
  $::env(DESIGN) [file tail $::env(INPUT)]]
puts $out [format "# die %.3f x %.3f um" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
puts $out [format "%-20s %-7s %5s %-6s %-5s %10s %10s" port dir bits edge layer from to]
foreach key [lsort -index 2 [lsort -dictionary -index 0 [dict keys $ports]]] {
  set positions [dict get $ports $key]
  lassign $key base direction edge layer
  puts $out [format "%-20s %-7s %5d %-6s %-5s %10.3f %10.3f" $base $direction [llength $positions] $edge $layer \
    [tcl::mathfunc::min {*}$positions] [tcl::mathfunc::max {*}$positions]]
}
puts $out ""
puts $out "# supply pin shapes"
dict for {key count} $supplies {
  puts $out [format "%-20s %-5s %5d" {*}$key $count]
}
close $out
