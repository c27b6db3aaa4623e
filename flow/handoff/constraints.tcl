# Read-back of one mode's SDC in OpenSTA, on the level's netlist with its
# slow corner's parasitics

# Output-port timing groups in the kit's Liberty, read and ignored
suppress_msg 1212

foreach lib [concat $::env(KIT_LIBS_SS) $::env(KIT_MACRO_LIBS) $::env(BLOCK_LIBS_SS)] {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)
if {$::env(READBACK_SPEF) ne ""} {
  read_spef $::env(READBACK_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation
  set annotation [sta::redirect_string_end]
  regexp {Found (\d+) unannotated drivers} $annotation -> unannotated
  regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
  puts "READBACK note: [file tail $::env(READBACK_SPEF)] leaves $unannotated drivers unannotated and $partial partly annotated"
}
read_sdc $::env(READBACK_SDC)

puts [format "READBACK sdc %s %s: %d clocks (%s), %d inputs, %d outputs" \
  $::env(DESIGN) [file tail $::env(READBACK_SDC)] [llength [all_clocks]] \
  [join [lmap clock [all_clocks] {get_name $clock}] ", "] [llength [all_inputs]] [llength [all_outputs]]]
puts "READBACK DONE"
