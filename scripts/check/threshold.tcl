# SLVT share of a level's own standard cells

# At most 32% of the cells of each level (Jedburgh-REX requirements, Targets: leakage budget)
set slvt_limit 32.0

set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Logic cells only: macros, hardened engines, taps, fill and decap are left out
set cells 0
set area 0.0
set slvt_cells 0
set slvt_area 0.0
set flavours [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP}} {
    continue
  }
  if {![regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
    error "cell [$inst getName] of [$master getName] has no threshold flavour in its name"
  }
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set area [expr {$area + $cell_area}]
  dict incr flavours $flavour
  if {$flavour eq "SL"} {
    incr slvt_cells
    set slvt_area [expr {$slvt_area + $cell_area}]
  }
}
if {$cells == 0} {
  error "no standard cells in $::env(CHECK_ODB)"
}

set count_share [expr {100.0 * $slvt_cells / $cells}]
set area_share [expr {100.0 * $slvt_area / $area}]
puts "$level: [file tail $::env(CHECK_ODB)], $cells cells ([join [lmap {flavour count} $flavours {format "%s %d" $flavour $count}] ", "]), [format %.1f $area] um2"
puts [format "SLVT cells %d of %d, %.1f%% (limit %.1f%%)" $slvt_cells $cells $count_share $slvt_limit]
puts [format "SLVT area %.1f of %.1f um2, %.1f%%" $slvt_area $area $area_share]
if {$count_share <= $slvt_limit} {
  puts "THRESHOLD PASS"
  exit 0
}
puts "THRESHOLD FAIL"
exit 1
