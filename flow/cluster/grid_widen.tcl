# The top's M8 and M9 straps widened on the routed top
#
# M8 and M9 carry power only, so their straps can change after the route
# without touching a signal wire. On the second layout (top-n2) sign-off read
# a static drop of 1.844% on VDD against 1.8%, at the middle of engine 2
# (385.8, 117.3 um), which stands halfway between two VDD bump columns (die x
# 327.36 and 427.36) under a VSS column, so that its current crosses about
# 50 um of M8 from the bands. Every M8 and M9 strap of the grid stage's width
# (PDN_M8_WIDTH, PDN_M9_WIDTH) takes GRID_M8_WIDTH and GRID_M9_WIDTH about
# its centre line; the vias and the bump pins stay where they are, inside it.

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
read_db $::env(INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set widths [dict create \
  M8 [list [expr {round($::env(PDN_M8_WIDTH) * $dbu)}] [expr {round($::env(GRID_M8_WIDTH) * $dbu)}]] \
  M9 [list [expr {round($::env(PDN_M9_WIDTH) * $dbu)}] [expr {round($::env(GRID_M9_WIDTH) * $dbu)}]]]
# The kit allows no strap wider than 2 um, and the straps of a layer stand at
# least this far apart once widened.
set widest [expr {round(2.0 * $dbu)}]
set spacing [expr {round($::env(GRID_SPACING) * $dbu)}]

set changed [dict create M8 0 M9 0]
set boxes {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [[$wire getTechLayer] getName]
      if {![dict exists $widths $layer]} continue
      lassign [dict get $widths $layer] old new
      if {$new > $widest} {
        error "$layer strap width [expr {double($new) / $dbu}] um exceeds 2 um"
      }
      set x0 [$wire xMin]
      set y0 [$wire yMin]
      set x1 [$wire xMax]
      set y1 [$wire yMax]
      # M8 runs east-west and M9 north-south, so a strap's width is its
      # extent across its direction.
      set across [expr {$layer eq "M8" ? $y1 - $y0 : $x1 - $x0}]
      if {$across != $old} {
        lappend boxes [list $layer $net_name $x0 $y0 $x1 $y1]
        continue
      }
      set grow [expr {($new - $old) / 2}]
      if {$layer eq "M8"} {
        set y0 [expr {$y0 - $grow}]
        set y1 [expr {$y1 + $grow}]
      } else {
        set x0 [expr {$x0 - $grow}]
        set x1 [expr {$x1 + $grow}]
      }
      set type [$wire getWireShapeType]
      odb::dbSBox_destroy $wire
      odb::dbSBox_create $swire [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 $type
      dict incr changed $layer
      lappend boxes [list $layer $net_name $x0 $y0 $x1 $y1]
    }
  }
}

# No two straps of different nets on a layer may come within the spacing.
set problems {}
foreach layer {M8 M9} {
  set on [lsearch -all -inline -index 0 $boxes $layer]
  set count [llength $on]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $on $i] - net_a ax0 ay0 ax1 ay1
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      lassign [lindex $on $j] - net_b bx0 by0 bx1 by1
      if {$net_a eq $net_b} continue
      set dx [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set dy [expr {max($by0 - $ay1, $ay0 - $by1)}]
      if {$dx < $spacing && $dy < $spacing} {
        lappend problems [format "%s %s and %s straps %.3f um apart at (%.3f, %.3f)" $layer $net_a $net_b \
          [expr {double(max($dx, $dy)) / $dbu}] [expr {double($ax0) / $dbu}] [expr {double($ay0) / $dbu}]]
      }
    }
  }
}
if {[dict get $changed M8] == 0 || [dict get $changed M9] == 0} {
  error "grid widening changed [dict get $changed M8] M8 and [dict get $changed M9] M9 straps"
}
if {$problems ne {}} {
  error "grid widening:\n[join [lrange $problems 0 9] \n]"
}
check_power_grid -net VDD
check_power_grid -net VSS
save_stage
stage_report [file rootname [file tail $::env(OUTPUT)]] [list \
  "M8 straps widened" [format "%d to %.3f um" [dict get $changed M8] $::env(GRID_M8_WIDTH)] \
  "M9 straps widened" [format "%d to %.3f um" [dict get $changed M9] $::env(GRID_M9_WIDTH)]]
