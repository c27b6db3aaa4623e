source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
read_db $::env(INPUT)
set stage [file rootname [file tail $::env(OUTPUT)]]

# Power ECO on the routed database: a second M5 strap beside each strap over
# the macros named in PDN_DENSE_MACROS.
#
# The drop analysis gives each macro its whole current at one node, the node
# of its supply rails nearest its centre. On the context store's
# fakeregfile_32x46 (6.08 um wide, about 7 mW) the current leaves that M4 rail
# through the two-cut M4-M5 via of the nearest strap and the two-cut M5-M6 via
# above it, and these cuts set the drop: 4.21 mV on VDD and 4.76 mV on VSS with
# straps at 1.08 um, against a limit of 4.2 mV (0.6% of 0.7 V). A grid whose
# straps there were 0.216 um wide read 2.15 and 2.78 mV in the same analysis
# with the macros' power alone. Here each strap gets a twin of the same width
# 0.192 um away (the pitch of a pair), on the side away from its partner of
# the other net, with a copy of each of its vias: twice the cuts at every
# crossing, with vias that pdngen made. M5 carries almost no signal over
# these macros (three wires at their east edge on the engine of 2026-12-25);
# a twin that would come within 0.072 um of any other M5 shape, or whose
# M4-M5 vias would leave the macro's rails, is left out and counted.

# With no macro named, the database passes through unchanged: on the
# specified memory power (1.5 mW for the regfile, against about 7 mW when the
# kit's Liberty power was counted as well) the regfile's own drop was 0.57 mV
# with straps at 1.08 um, so it keeps the common macro pitch and needs no twin.
if {![llength $::env(PDN_DENSE_MACROS)]} {
  save_stage
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::env(REPORT_DIR)/${stage}_$net.txt
  }
  stage_report $stage [list "dense macros" "none named, database unchanged"]
  exit
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set offset [expr {round(0.192 * $dbu)}]
set spacing [expr {round(0.072 * $dbu)}]
set rail_end [expr {round(0.096 * $dbu)}]

proc overlaps {a b gap} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap}]
}

proc box_of {shape} {
  return [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
}

# The macros
set macros {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne "NULL" && [[$inst getMaster] isBlock]
      && [lsearch -exact $::env(PDN_DENSE_MACROS) [[$inst getMaster] getName]] >= 0} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  error "no instance of $::env(PDN_DENSE_MACROS)"
}

# Every M5 shape near the macros: supply straps and signal wires
set near {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend near [list [expr {[$box xMin] - 2 * $offset}] [$box yMin] [expr {[$box xMax] + 2 * $offset}] [$box yMax]]
}
proc is_near {box} {
  foreach area $::near {
    if {[overlaps $box $area 0]} {
      return 1
    }
  }
  return 0
}
set others {}
set itr [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  $itr begin [$net getWire]
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M5"} continue
      set box [box_of $shape]
      if {[is_near $box]} {
        lappend others $box
      }
    }
  }
}
set signal_shapes [llength $others]

# The straps over each macro, and their vias
set straps {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      if {[[$sbox getTechLayer] getName] ne "M5"} continue
      set box [box_of $sbox]
      if {[is_near $box]} {
        lappend others $box
      }
      foreach inst $macros {
        set macro [$inst getBBox]
        if {[$sbox xMin] >= [$macro xMin] && [$sbox xMax] <= [$macro xMax]
            && [$sbox yMin] >= [$macro yMin] - $spacing && [$sbox yMax] <= [$macro yMax] + $spacing} {
          lappend straps [list $net_name $swire $sbox $inst]
        }
      }
    }
  }
}

proc via_layers {sbox} {
  set via [$sbox getBlockVia]
  if {$via eq "NULL"} {
    set via [$sbox getTechVia]
  }
  return [list $via [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

set added 0
set vias_added 0
set skipped {}
foreach strap $straps {
  lassign $strap net_name swire sbox inst
  set box [box_of $sbox]
  lassign $box x0 y0 x1 y1
  set middle [expr {($x0 + $x1) / 2}]
  set macro [$inst getBBox]

  # The partner: the nearest strap of the other net over the same macro
  set partner {}
  foreach other $straps {
    lassign $other other_net - other_box other_inst
    if {$other_net eq $net_name || $other_inst ne $inst} continue
    set distance [expr {abs(([$other_box xMin] + [$other_box xMax]) / 2 - $middle)}]
    if {$partner eq {} || $distance < $partner} {
      set partner $distance
      set partner_x [expr {([$other_box xMin] + [$other_box xMax]) / 2}]
    }
  }
  set sides [expr {$partner ne {} && $partner_x > $middle ? {-1 1} : {1 -1}}]

  # Vias on the strap
  set vias {}
  foreach via_box [$swire getWires] {
    if {![$via_box isVia]} continue
    lassign [$via_box getViaXY] vx vy
    if {$vx < $x0 || $vx > $x1 || $vy < $y0 || $vy > $y1} continue
    lassign [via_layers $via_box] via bottom top
    if {$bottom eq "M4" && $top eq "M5" || $bottom eq "M5" && $top eq "M6"} {
      lappend vias [list $via $vx $vy $bottom [box_of $via_box]]
    }
  }

  set placed 0
  foreach side $sides {
    set shift [expr {$side * $offset}]
    set twin [list [expr {$x0 + $shift}] $y0 [expr {$x1 + $shift}] $y1]
    set clear 1
    foreach other $others {
      if {$other ne $box && [overlaps $twin $other $spacing]} {
        set clear 0
        break
      }
    }
    foreach via $vias {
      lassign $via - - - bottom via_box
      if {$bottom eq "M4" && ([lindex $via_box 0] + $shift < [$macro xMin] + $rail_end
                              || [lindex $via_box 2] + $shift > [$macro xMax] - $rail_end)} {
        set clear 0
      }
    }
    if {!$clear} continue
    odb::dbSBox_create $swire [$sbox getTechLayer] {*}$twin STRIPE
    foreach via $vias {
      lassign $via via vx vy
      odb::dbSBox_create $swire $via [expr {$vx + $shift}] $vy STRIPE
      incr vias_added
    }
    lappend others $twin
    incr added
    set placed 1
    break
  }
  if {!$placed} {
    lappend skipped "$net_name strap at x [format %.3f [expr {$middle / double($dbu)}]] over [$inst getName]"
  }
}
foreach line $skipped {
  puts "no room for a twin: $line"
}
puts "straps over the macros: [llength $straps], twins added: $added, vias added: $vias_added"
if {![llength $straps]} {
  error "no M5 strap found over $::env(PDN_DENSE_MACROS)"
}

save_stage
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORT_DIR)/${stage}_$net.txt
}
stage_report $stage [list \
  "dense macros" [llength $macros] \
  "straps over them" [llength $straps] \
  "twins added" $added \
  "twins left out" [llength $skipped] \
  "vias added" $vias_added \
  "M5 signal shapes near them" $signal_shapes]
