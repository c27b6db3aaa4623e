source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/checks.tcl
source $::env(FLOW_DIR)/cluster/rows.tcl
read_liberty $::env(ENGINE_LIB)
open_stage

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die xMax] / $dbu}]
set height [expr {[$die yMax] / $dbu}]
lassign [lmap value [find_notch] {expr {$value / $dbu}}] notch_x0 notch_y0 notch_x1 notch_y1

# Bump map
# A square grid centred on the die. Columns alternate VDD and VSS, starting
# with VDD in the west. A site over the notch, or within the keep-out of its
# edges, gets no bump.
set pitch $::env(PDN_BUMP_PITCH)
set keepout $::env(PDN_BUMP_KEEPOUT)
set columns [expr {int(floor($width / $pitch))}]
set rows [expr {int(floor($height / $pitch))}]
set grid 0.08
set bump_x0 [expr {$grid * round(($width - $pitch * ($columns - 1)) / 2 / $grid)}]
set bump_y0 [expr {$grid * round(($height - $pitch * ($rows - 1)) / 2 / $grid)}]
set bumps {}
for {set i 0} {$i < $columns} {incr i} {
  set x [expr {$bump_x0 + $i * $pitch}]
  set net [expr {$i % 2 ? "VSS" : "VDD"}]
  for {set j 0} {$j < $rows} {incr j} {
    set y [expr {$bump_y0 + $j * $pitch}]
    set dx [expr {max($notch_x0 - $x, 0, $x - $notch_x1)}]
    set dy [expr {max($notch_y0 - $y, 0, $y - $notch_y1)}]
    if {hypot($dx, $dy) <= $keepout} continue
    lappend bumps [list $net $x $y]
  }
}

# Standard-cell grid in the strips and the spine
# As in the engine: M1 and M2 rails, M5 pairs at the engine's pitch, M6
# straps dense. The rails and M5 straps stop at
# the engines, but pdngen runs the VSS straps and the north row's VDD straps
# across them, between the engines' own M6 pins, and cuts the south row's
# VDD straps at them, for a reason not yet found.
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(PDN_M5_PITCH) -offset $::env(PDN_M5_OFFSET)
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 \
  -pitch $::env(PDN_M6_PITCH) -offset [expr {$::env(PDN_M6_PITCH) / 2}]

# Stage pocket
# Its rows lie between the halos of two engines, 9.5 um across, where the
# lattice leaves its pairs wherever the M5 offset puts them. A row end more
# than PDN_M5_ROW_END_REACH from the nearest lattice pair gets a pair of its
# own 0.7 um inside it, so that no row end is fed from one side alone over
# more than that.
set south_engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] ne "MX"} {
    lappend south_engines [list [[$inst getBBox] xMin] $inst]
  }
}
set south_engines [lmap pair [lsort -integer -index 0 $south_engines] {lindex $pair 1}]
set stage_column $::env(FLOOR_STAGE_COLUMN)
set pocket_x0 [expr {[[[lindex $south_engines [expr {$stage_column - 1}]] getBBox] xMax] / $dbu + $::env(FLOOR_HALO)}]
set pocket_x1 [expr {[[[lindex $south_engines $stage_column] getBBox] xMin] / $dbu - $::env(FLOOR_HALO)}]
set pocket_core_x0 [expr {[[$block getCoreArea] xMin] / $dbu}]
set m5_pitch $::env(PDN_M5_PITCH)
set pocket_pairs {}
for {set k 0} {$pocket_core_x0 + $::env(PDN_M5_OFFSET) + $k * $m5_pitch < $pocket_x1} {incr k} {
  set x [expr {$pocket_core_x0 + $::env(PDN_M5_OFFSET) + $k * $m5_pitch}]
  if {$x - 0.06 > $pocket_x0 && $x + 0.252 < $pocket_x1} {
    lappend pocket_pairs $x
  }
}
if {$pocket_pairs eq {}} {
  error "no M5 lattice pair inside the stage pocket ($pocket_x0 to $pocket_x1 um)"
}
set pocket_ends {}
if {[lindex $pocket_pairs 0] - 0.06 - $pocket_x0 > $::env(PDN_M5_ROW_END_REACH)} {
  lappend pocket_ends [expr {$pocket_x0 + 0.7}]
}
if {$pocket_x1 - ([lindex $pocket_pairs end] + 0.252) > $::env(PDN_M5_ROW_END_REACH)} {
  lappend pocket_ends [expr {$pocket_x1 - 0.7 - 0.312}]
}
foreach x $pocket_ends {
  add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 \
    -pitch $m5_pitch -number_of_straps 1 -offset [expr {$x - $pocket_core_x0}]
}
puts "stage pocket: lattice pairs at [join $pocket_pairs {, }] um, end pairs at [expr {$pocket_ends eq {} ? {none} : [join $pocket_ends {, }]}] um"

# Upper grid
# M7 runs over everything, the engines included, and meets the engines' M6
# supply pins and the strips' M6 straps. M8 crosses it. M9 runs only in
# bands under the bump columns, a band of several straps under each pad,
# since no single strap may be wider than 2 um. pdngen drops a strap that
# stands less than about 2 um from its neighbour, and takes a strap's offset
# at its centre line.
set m7_pitch $::env(PDN_M7_PITCH)
add_pdn_stripe -grid top -layer M7 -width $::env(PDN_M7_WIDTH) \
  -spacing [expr {$m7_pitch / 2 - $::env(PDN_M7_WIDTH)}] -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
set m8_pitch $::env(PDN_M8_PITCH)
add_pdn_stripe -grid top -layer M8 -width $::env(PDN_M8_WIDTH) \
  -spacing [expr {$m8_pitch / 2 - $::env(PDN_M8_WIDTH)}] -pitch $m8_pitch -offset [expr {$m8_pitch / 4}]
set m9_width $::env(PDN_M9_WIDTH)
set band $::env(PDN_M9_BAND)
set band_pitch $::env(PDN_M9_BAND_PITCH)
set band_offsets {}
# pdngen counts a strap's offset from the core's edge, and the bumps stand on
# the die's grid.
set core_x0 [expr {[[$block getCoreArea] xMin] / $dbu}]
for {set k 0} {$k < $band} {incr k} {
  set centre [expr {$bump_x0 + ($k - ($band - 1) / 2.0) * $band_pitch}]
  lappend band_offsets $centre
  add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$pitch - $m9_width}] \
    -pitch [expr {2 * $pitch}] -offset [expr {$centre - $core_x0}]
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Engines
# Their M6 supply pins meet the top's M7 straps; nothing else is added over
# them.
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
# The grid's halo round them is one row narrower than the rows' (FLOOR_HALO):
# the outermost rows' rails lie on the rows' halo edge, and at the same halo
# pdngen stopped the M5 straps one rail short of them. The top's first whole
# sign-off run (2026-12-27) read a drop of 52.4% on VDD and 20.1% on VSS on
# those two rows, y = 11.07 um below the south row's engines and y = 224.91 um
# above them, fed along their rails from the channels.
set halo $::env(PDN_MACRO_HALO)
if {$halo > $::env(FLOOR_HALO) - 0.27 + 1e-6} {
  error "the power grid's macro halo ($halo um) must lie a row inside the rows' halo ($::env(FLOOR_HALO) um)"
}
define_pdn_grid -name engines -macro -cells [lsort -unique $masters] -voltage_domains CORE \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid engines -layers {M6 M7} -cut_pitch {0.078 0.078}

pdngen

# Supply pins at the bumps
# Each bump lands on the M9 straps of its band: one pin a strap, as long as
# the pad, so that sign-off feeds each rail at its bump sites.
set pad $::env(PDN_BUMP_PAD)
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
}
set m9 [[ord::get_db_tech] findLayer M9]
set sources {}
foreach bump $bumps {
  lassign $bump net_name x y
  set bterm [$block findBTerm $net_name]
  foreach offset $band_offsets {
    set centre [expr {$x + $offset - $bump_x0}]
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $m9 [expr {round(($centre - $m9_width / 2) * $dbu)}] \
      [expr {round(($y - $pad / 2) * $dbu)}] [expr {round(($centre + $m9_width / 2) * $dbu)}] \
      [expr {round(($y + $pad / 2) * $dbu)}]
    $bpin setPlacementStatus FIRM
    foreach step {-0.25 0 0.25} {
      lappend sources [list $net_name $centre [expr {$y + $step * $pad}]]
    }
  }
}

# Checks
# Every bump's pins must lie on metal of its own net, and the straps must
# stay out of the notch.
set problems {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire xMax] > [expr {round($notch_x0 * $dbu)}] && [$wire yMax] > [expr {round($notch_y0 * $dbu)}]} {
        lappend problems "$net_name [[$wire getTechLayer] getName] wire over the notch"
      }
    }
  }
}
# No M5 strap may reach over an engine. pdngen cuts the lattice's straps at
# the engines' halos, but can leave a strap whose pair straddles an engine's
# edge running over the whole column of engines.
set m5 [[ord::get_db_tech] findLayer M5]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire getTechLayer] ne $m5} continue
        if {[$wire xMax] > [$box xMin] && [$wire xMin] < [$box xMax] && [$wire yMax] > [$box yMin] && [$wire yMin] < [$box yMax]} {
          lappend problems [format "%s M5 strap at x %.3f over %s" $net_name \
            [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] [$inst getName]]
        }
      }
    }
  }
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [$wire getTechLayer] eq $m9} {
        lappend straps [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      set covered 0
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$x0 <= [$box xMin] && [$box xMax] <= $x1 && $y0 <= [$box yMin] && [$box yMax] <= $y1} {
          set covered 1
          break
        }
      }
      if {!$covered} {
        lappend problems [format "%s bump pin at %.3f, %.3f not inside an M9 strap of its net" $net_name \
          [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
      }
    }
  }
}
if {$problems ne {}} {
  error "power grid:\n[join [lrange [lsort -unique $problems] 0 9] \n]"
}
check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORT_DIR)/2_4_pdn_$net.txt
}

# Bump map and feed points
file mkdir $::env(REPORT_DIR)
set file [open $::env(REPORT_DIR)/2_4_bumps.txt w]
puts $file "# net x_um y_um"
foreach bump $bumps {
  puts $file [format "%s %.3f %.3f" {*}$bump]
}
close $file
set file [open $::env(REPORT_DIR)/2_4_sources.toml w]
foreach net_name {VDD VSS} {
  set points {}
  foreach source $sources {
    lassign $source name x y
    if {$name eq $net_name} {
      lappend points [format {["M9", %.3f, %.3f]} $x $y]
    }
  }
  puts $file "sources.$net_name = \[[join $points {, }]\]"
}
close $file

set counts [dict create VDD 0 VSS 0]
foreach bump $bumps {
  dict incr counts [lindex $bump 0]
}
set lines [list \
  [format "%-44s %10s" "bump grid" [format "%d x %d at %.1f um" $columns $rows $pitch]] \
  [format "%-44s %10s um" "first bump" [format "%.3f, %.3f" $bump_x0 $bump_y0]] \
  [format "%-44s %10d" "VDD bumps" [dict get $counts VDD]] \
  [format "%-44s %10d" "VSS bumps" [dict get $counts VSS]] \
  [format "%-44s %10d" "sites dropped at the notch" [expr {$columns * $rows - [llength $bumps]}]] \
  [format "%-44s %10s" "M7 straps, width at pitch a net" [format "%.3f @ %.2f um" $::env(PDN_M7_WIDTH) $m7_pitch]] \
  [format "%-44s %10s" "M8 straps, width at pitch a net" [format "%.3f @ %.2f um" $::env(PDN_M8_WIDTH) $m8_pitch]] \
  [format "%-44s %10s" "M9 bands, straps x width at pitch a net" \
     [format "%d x %.3f @ %.1f um" $band $m9_width [expr {2 * $pitch}]]]]
set file [open $::env(REPORT_DIR)/2_4_grid.rpt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

save_stage
stage_report 2_4_pdn
