# Parasitics of a routed stage that wrote none of its own

source $::env(FLOW_DIR)/common/open.tcl
read_db $::env(INPUT)

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  error "[file tail $::env(INPUT)] has no routed signal net, so it has no parasitics to extract"
}
source $::env(FLOW_DIR)/common/cut_resistance.tcl
set_cut_resistance
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $::env(OUTPUT)
