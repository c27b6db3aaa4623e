# Scan flops at the top, swapped as in the engine

source $::env(FLOW_DIR)/common/open.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/checks.tcl
read_liberty $::env(ENGINE_LIB)
open_stage

set db [ord::get_db]
set block [ord::get_db_block]
set enable [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
  error "no net on the scan enable port $::env(SCAN_ENABLE)"
}
set enable_net [$enable getNet]

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Every DFFHQNxN becomes the SDFHxN of its threshold flavour, with its scan
# enable on the port and its scan input left open for stitching. The pin
# lists differ, so a new instance takes over the nets and then the name.
set swapped 0
set plain {}
set stray {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$inst getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    if {[regexp {^(DFF|DH|DL)} [$master getName]]} {
      if {[matches_any $name $::env(SCAN_PLAIN)]} {
        lappend plain $name
      } else {
        lappend stray "$name ([$master getName])"
      }
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan flop for [$master getName]"
  }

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

# No scan flop has an asynchronous reset, so the reset synchronizers' flops
# stay as they are. Any other register without scan would be missing from
# every chain.
if {$stray ne {}} {
  error "[llength $stray] registers can't take scan:\n[join [lrange $stray 0 19] \n]"
}
foreach pattern $::env(SCAN_PLAIN) {
  if {[lsearch -glob $plain $pattern] < 0} {
    error "no register without scan matches $pattern"
  }
}

global_connect
check_supply_pins

puts "scan: $swapped flops swapped, [llength $plain] kept without scan"
foreach name $plain {
  puts "  without scan: $name"
}

save_stage
stage_report 2_5_scan [list "scan flops" $swapped "flops without scan" [llength $plain]]
