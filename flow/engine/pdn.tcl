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
# above; at this pitch even the narrowest macro (6 um) gets two of each.
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name memories -macro -cells [lsort -unique $masters] \
  -voltage_domains CORE -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 \
  -pitch $::env(PDN_M5_MACRO_PITCH) -offset 1.08
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6} -cut_pitch {0.078 0.078}

pdngen

# Checks
check_macros
check_supply_pins
save_stage
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(REPORT_DIR)/2_3_pdn_$net.txt
}

stage_report 2_3_pdn
