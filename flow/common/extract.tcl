# Parasitics of a routed database, in a session of its own: extraction drops
# the router's patches from the database that it reads, so the session that
# edits and saves a database must not extract.
source [file dirname [info script]]/cut_resistance.tcl
read_db $::env(INPUT)
set_cut_resistance
extract_parasitics -ext_model_file $::env(KIT_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)
