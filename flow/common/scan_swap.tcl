# Scan flops
# Every DFFHQNxN becomes the SDFHxN of its threshold flavour, with its scan
# enable on the scan enable port and its scan input left open for stitching.
# The master can't be swapped in place (the pin lists differ), so a new
# instance takes over the nets and then the old name.

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
open_stage

set db [ord::get_db]
set block [ord::get_db_block]
set enable [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
  error "no net on the scan enable port $::env(SCAN_ENABLE)"
}
set enable_net [$enable getNet]

set swapped 0
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    if {[string match DFF* [$master getName]]} {
      lappend plain [$inst getName]
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan flop for [$master getName]"
  }

  set name [$inst getName]
  set scan [odb::dbInst_create $block $scan_master "${name}.scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan rename $name
  incr swapped
}

puts "scan: $swapped flops swapped, [llength $plain] kept without scan"
foreach name $plain {
  puts "  without scan: $name"
}

save_stage
stage_report 2_2_scan [list "scan flops" $swapped "flops without scan" [llength $plain]]
