# Straps of a level's power grid for its integration notes, by layer and
# net: width, count, the spacings between straps of one net (the pitch) and
# the first strap's centre from the die's west or south edge

source $::env(FLOW_DIR)/common/open.tcl
read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Centre lines of the straps, by layer, direction, net and width. Shapes
# shorter than 2 um are the landing pads of via stacks and are left out.
set shortest [expr {2 * $dbu}]
set straps [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || max([$box getDX], [$box getDY]) < $shortest} continue
      set layer [[$box getTechLayer] getName]
      if {[$box getDX] > [$box getDY]} {
        set direction horizontal
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        set width [$box getDY]
      } else {
        set direction vertical
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set width [$box getDX]
      }
      dict lappend straps [list $layer $direction $net_name $width] $centre
    }
  }
}

set out [open $::env(OUTPUT) w]
puts $out "# $::env(DESIGN), [file tail $::env(INPUT)]: straps by layer and net (um)"
puts $out [format "%-6s %-10s %-4s %7s %6s %9s  %s" layer direction net width straps first "spacings (count)"]
foreach key [lsort -index 0 -dictionary [dict keys $straps]] {
  lassign $key layer direction net_name width
  set centres [lsort -integer -unique [dict get $straps $key]]
  set spacings [dict create]
  foreach a [lrange $centres 0 end-1] b [lrange $centres 1 end] {
    dict incr spacings [format %.3f [expr {($b - $a) / $dbu}]]
  }
  set common [lrange [lsort -stride 2 -index 1 -integer -decreasing $spacings] 0 5]
  puts $out [format "%-6s %-10s %-4s %7.3f %6d %9.3f  %s" $layer $direction $net_name [expr {$width / $dbu}] \
    [llength $centres] [expr {[lindex $centres 0] / $dbu}] $common]
}
close $out
