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

stage_report 2_3_pdn
