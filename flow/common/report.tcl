# Stage summary: timing at the slow corner, cells, area, utilization, Vt mix

proc stage_report {stage {notes {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set um2 [expr {double($dbu) * $dbu}]

  set cells 0
  set slvt 0
  set flops 0
  set buffers 0
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / $um2}]
    if {[$master isBlock]} {
      incr macros
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set tap_area [expr {$tap_area + $area}]
    } else {
      incr cells
      set cell_area [expr {$cell_area + $area}]
      if {[string match *_ASAP7_75t_SL $name]} { incr slvt }
      if {[regexp {^(DFF|SDF)} $name]} { incr flops }
      if {[regexp {^(BUF|HB)} $name]} { incr buffers }
    }
  }

  set core [$block getCoreArea]
  set core_width [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
  set core_height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
  set core_area [expr {$core_width * $core_height}]
  set die [$block getDieArea]
  set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
  set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]

  set lines {}
  lappend lines "$stage, [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
  if {[sta::network_is_linked] && [llength [all_clocks]] > 0} {
    lappend lines [format "%-30s %10.1f ps" "setup WNS (SS)" [worst_slack -max]]
    lappend lines [format "%-30s %10.1f ps" "setup TNS (SS)" [total_negative_slack -max]]
    lappend lines [format "%-30s %10d" "failing endpoints" [sta::endpoint_violation_count max]]
  }
  lappend lines [format "%-30s %10d" "standard cells" $cells]
  lappend lines [format "%-30s %10d" "buffers" $buffers]
  lappend lines [format "%-30s %10d" "flip-flops" $flops]
  lappend lines [format "%-30s %10d" "macros" $macros]
  lappend lines [format "%-30s %10.1f um2" "cell area" $cell_area]
  lappend lines [format "%-30s %10.1f um2" "tap area" $tap_area]
  lappend lines [format "%-30s %10.1f um2" "macro area" $macro_area]
  lappend lines [format "%-30s %10s um" "die" [format "%.3f x %.3f" $die_width $die_height]]
  lappend lines [format "%-30s %10s um" "core" [format "%.3f x %.3f" $core_width $core_height]]
  lappend lines [format "%-30s %9.1f%%" "utilization" \
    [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  lappend lines [format "%-30s %9.1f%%" "SLVT share of cells" [expr {100.0 * $slvt / max($cells, 1)}]]
  foreach {label value} $notes {
    lappend lines [format "%-30s %10s" $label $value]
  }

  file mkdir $::env(REPORT_DIR)
  set file [open $::env(REPORT_DIR)/$stage.rpt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

# Worst failing paths, one for each pair of start and end registers (bit
# indices taken off), so that a wide bus does not fill the list
proc path_name {pin} {
  set name [get_full_name $pin]
  regsub {/[A-Z]+$} $name {} name
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  regsub -all {\[\d+\]} $name {[*]} name
  return $name
}

proc distinct_paths {count} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [$clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set seen [dict create]
  set lines [list [format "%10s %6s  %-60s %s" "slack ps" "cells" "from" "to"]]
  foreach end [find_timing_paths -path_delay max -group_path_count 20000 \
                 -endpoint_path_count 1 -slack_max 0] {
    set pins [[$end path] pins]
    while {[get_full_name [lindex $pins end]] in $clock_ports} {
      set pins [lrange $pins 0 end-1]
    }
    set from [path_name [lindex $pins end]]
    set to [path_name [lindex $pins 0]]
    if {[dict exists $seen "$from $to"]} continue
    dict set seen "$from $to" 1
    set cells [expr {([llength $pins] - 1) / 2}]
    lappend lines [format "%10.1f %6d  %-60s %s" [expr {[$end slack] * 1e12}] $cells $from $to]
    if {[dict size $seen] >= $count} break
  }
  return [join $lines \n]
}
