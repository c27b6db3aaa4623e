source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/checks.tcl
open_stage

# Taps and endcaps
# Rows are cut around each macro by its halo. Macros stand flush with the
# core edge, so no row is left too short for a tap.
set halo $::env(FLOOR_HALO)
tapcell \
  -distance $::env(PDN_TAP_DISTANCE) \
  -tapcell_master $::env(KIT_TAP) \
  -endcap_master $::env(KIT_TAP) \
  -halo_width_x $halo \
  -halo_width_y $halo

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# M1 and M2 follow the rows. M5 straps are sparse over the central column,
# where the crossbar needs the vertical tracks. M6 carries no signal, so its
# straps are dense, and they are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(PDN_M5_PITCH) -offset [expr {$::env(PDN_M5_PITCH) / 2}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 \
  -pitch $::env(PDN_M6_PITCH) -offset [expr {$::env(PDN_M6_PITCH) / 2}]

# Row-end straps
# A row cut by a macro's halo ends wherever the macro stands, not at a strap,
# and the rails between its last strap pair and its end are fed from one side
# only. At sign-off the worst drops of both nets were at such ends: clock
# buffers in the last 3 to 5 um of rows beside the SRAMs (0.607% and 0.665%,
# against 0.2% and less in the rows' interior). Where a row end lies more
# than PDN_ROW_END_REACH beyond the lattice's last pair, one more pair stands
# just inside the end, the whole core's height, cut by pdngen at the macros
# like the lattice; its rails then have a via stack within a few sites of
# their end. Ends at the core's edges are left alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set m5_pitch $::env(PDN_M5_PITCH)
set pair_width [expr {0.12 + 0.072 + 0.12}]
set reach $::env(PDN_ROW_END_REACH)
# Left edges of the lattice's pairs
set lattice {}
for {set x [expr {$core_x0 + $m5_pitch / 2 - 0.06}]} {$x < $core_x1} {set x [expr {$x + $m5_pitch}]} {
  lappend lattice $x
}
set ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set x0 [expr {[$box xMin] / double($dbu)}]
  set x1 [expr {[$box xMax] / double($dbu)}]
  # West end of a row east of a macro: the first pair inside it
  if {$x0 > $core_x0 + 0.5} {
    set first [lindex [lsort -real [lmap x $lattice {expr {$x >= $x0 ? $x : 1e9}}]] 0]
    if {$first - $x0 > $reach} {
      dict set ends [format %.3f [expr {$x0 + 0.108}]] 1
    }
  }
  # East end of a row west of a macro: the last pair inside it
  if {$x1 < $core_x1 - 0.5} {
    set last [lindex [lsort -real [lmap x $lattice {expr {$x + $pair_width <= $x1 ? $x + $pair_width : -1e9}}]] end]
    if {$x1 - $last > $reach} {
      dict set ends [format %.3f [expr {$x1 - 0.108 - $pair_width}]] 1
    }
  }
}
set row_end_pairs 0
foreach x [lsort -real [dict keys $ends]] {
  # A pair that would come within the spacing of a lattice pair is not needed
  set clash 0
  foreach l $lattice {
    if {$x < $l + $pair_width + 0.072 && $l < $x + $pair_width + 0.072} {
      set clash 1
    }
  }
  if {$clash} continue
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 \
    -pitch $m5_pitch -offset [expr {$x + 0.06 - $core_x0}] -number_of_straps 1
  incr row_end_pairs
  puts [format "row-end strap pair at x = %.3f um" $x]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6} -cut_pitch {0.078 0.078}

# Macro grid
# The memories' supply rails run across them on M4. Dense M5 straps over each
# macro, starting near its west edge, pick them up and reach the M6 straps
# above. The narrow macros named in PDN_DENSE_MACROS get straps at a finer
# pitch: at the common pitch the context store's 6 um regfile had two straps
# of each net, and its centre dropped 10.1 mV at sign-off. The macro grids
# have no halo: with the rows' halo of 2.16 um, a macro standing 64 nm from
# its neighbour lost every strap within that neighbour's halo, the west 2.4 um
# of the regfile among them. The rows keep their halo, so the core grid still
# stops short of the macros wherever there are no rows.
set masters {}
set dense {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[lsearch -exact $::env(PDN_DENSE_MACROS) [$master getName]] >= 0} {
      lappend dense [$master getName]
    } else {
      lappend masters [$master getName]
    }
  }
}
set macro_grids {}
if {[llength $masters]} {
  lappend macro_grids memories [lsort -unique $masters] $::env(PDN_M5_MACRO_PITCH)
}
if {[llength $dense]} {
  lappend macro_grids dense_memories [lsort -unique $dense] $::env(PDN_M5_DENSE_PITCH)
}
foreach {grid cells pitch} $macro_grids {
  define_pdn_grid -name $grid -macro -cells $cells \
    -voltage_domains CORE -halo {0 0 0 0}
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 \
    -pitch $pitch -offset [expr {$pitch / 2}]
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6} -cut_pitch {0.078 0.078}
}

pdngen

# Checks
check_macros
check_supply_pins
save_stage
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORT_DIR)/2_3_pdn_$net.txt
}

stage_report 2_3_pdn [list "row-end strap pairs" $row_end_pairs]
