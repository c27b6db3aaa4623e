# A level's power grid by layer, read from its database, as reStructuredText tables

source $::env(FLOW_DIR)/common/open.tcl
read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set tolerance [expr {max(1, round(0.002 * $dbu))}]
set containment [expr {round(0.1 * $dbu)}]

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc mode {values} {
  set counts [dict create]
  foreach value $values {
    dict incr counts $value
  }
  set best {}
  set most 0
  dict for {value count} $counts {
    if {$count > $most || ($count == $most && $value < $best)} {
      set best $value
      set most $count
    }
  }
  return $best
}

proc spacings {sorted} {
  set result {}
  foreach a [lrange $sorted 0 end-1] b [lrange $sorted 1 end] {
    lappend result [expr {$b - $a}]
  }
  return $result
}

proc centre {a b} {
  return [expr {($a + $b) / 2}]
}

# reStructuredText simple table
proc table {header rows} {
  set widths [lmap cell $header {string length $cell}]
  foreach row $rows {
    set i 0
    foreach cell $row {
      lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
      incr i
    }
  }
  set border [join [lmap width $widths {string repeat = $width}] "  "]
  set lines [list $border]
  foreach row [concat [list $header] $rows] {
    set cells {}
    foreach cell $row width $widths {
      lappend cells [format "%-${width}s" $cell]
    }
    lappend lines [string trimright [join $cells "  "]]
    if {$row eq $header} {
      lappend lines $border
    }
  }
  lappend lines $border
  return [join $lines \n]
}

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Where a strap runs: over one macro, across macros, or clear of them
proc region_of {x0 y0 x1 y1} {
  set crossed {}
  foreach macro $::macros {
    lassign $macro name mx0 my0 mx1 my1
    if {$x1 <= $mx0 || $x0 >= $mx1 || $y1 <= $my0 || $y0 >= $my1} continue
    set margin $::containment
    if {$x0 >= $mx0 - $margin && $x1 <= $mx1 + $margin && $y0 >= $my0 - $margin && $y1 <= $my1 + $margin} {
      return [list over $name]
    }
    lappend crossed $name
  }
  return [list [expr {[llength $crossed] ? "across" : "off"}] $crossed]
}

proc inside_macro {x y} {
  foreach macro $::macros {
    lassign $macro name mx0 my0 mx1 my1
    if {$x >= $mx0 && $x <= $mx1 && $y >= $my0 && $y <= $my1} {
      return 1
    }
  }
  return 0
}

# Cut geometry of a via: size of a cut, pitch between cut centres, rows, columns
proc cut_geometry {via} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "CUT"} {
      lappend boxes $box
    }
  }
  if {![llength $boxes]} {
    return {}
  }
  set sizes [lsort -unique [lmap box $boxes {list [$box getDX] [$box getDY]}]]
  set xs [lsort -integer -unique [lmap box $boxes {centre [$box xMin] [$box xMax]}]]
  set ys [lsort -integer -unique [lmap box $boxes {centre [$box yMin] [$box yMax]}]]
  set pitches {}
  foreach centres [list $xs $ys] {
    if {[llength $centres] > 1} {
      lappend pitches [um [tcl::mathfunc::min {*}[spacings $centres]]]
    } else {
      lappend pitches -
    }
  }
  set size mixed
  if {[llength $sizes] == 1} {
    set size [join [lindex $sizes 0] " x "]
  }
  return [list $size [join $pitches ", "] [llength $ys] [llength $xs]]
}

# Supply nets and their shapes
set nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] && [$net getSigType] in {POWER GROUND}} {
    lappend nets $net
  }
}
if {![llength $nets]} {
  error "$::env(INPUT): no special supply net, so no power grid to read"
}

set rails [dict create]
set straps {}
set pads [dict create]
set vias [dict create]
set via_geometry [dict create]
set via_sites [dict create]
set layer_kinds [dict create]
foreach net $nets {
  set net_name [$net getName]
  set shapes 0
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      incr shapes
      if {[$box isVia]} {
        set via [$box getBlockVia]
        set kind generated
        if {$via eq "NULL"} {
          set via [$box getTechVia]
          set kind "kit [$via getName]"
        }
        set pair "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
        set name [$via getName]
        if {![dict exists $via_geometry $name]} {
          dict set via_geometry $name [cut_geometry $via]
        }
        set geometry [dict get $via_geometry $name]
        if {$geometry eq {}} {
          set key [list $pair $kind "not readable" "not readable" ""]
          set array ""
        } else {
          lassign $geometry size pitch rows columns
          set key [list $pair $kind $size $pitch $rows]
          set array $columns
        }
        lassign [$box getViaXY] x y
        set site [list $net_name $name $x $y]
        set doubled [dict exists $via_sites $site]
        dict set via_sites $site 1
        dict lappend vias $key [list $net_name [inside_macro $x $y] $array $doubled]
        continue
      }
      set layer [[$box getTechLayer] getName]
      set type [$box getWireShapeType]
      set horizontal [expr {[$box getDX] >= [$box getDY]}]
      set where "([um [$box xMin]], [um [$box yMin]])"
      switch $type {
        FOLLOWPIN {
          if {!$horizontal} {
            error "cannot classify $layer: a vertical rail of $net_name at $where"
          }
          dict set layer_kinds $layer rails 1
          dict lappend rails $layer [list $net_name [centre [$box yMin] [$box yMax]] [$box getDY]]
        }
        STRIPE {
          set direction [expr {$horizontal ? "horizontal" : "vertical"}]
          dict set layer_kinds $layer $direction 1
          if {$horizontal} {
            set line [centre [$box yMin] [$box yMax]]
            set width [$box getDY]
          } else {
            set line [centre [$box xMin] [$box xMax]]
            set width [$box getDX]
          }
          lassign [region_of [$box xMin] [$box yMin] [$box xMax] [$box yMax]] region macro
          lappend straps [list $layer $direction $net_name $width $line $region $macro]
        }
        DRCFILL {
          dict incr pads $layer
        }
        default {
          error "cannot classify $layer: a shape of type $type on $net_name at $where"
        }
      }
    }
  }
  if {$shapes == 0} {
    error "$::env(INPUT): supply net $net_name has no special wires, so no power grid to read"
  }
}

# A layer holds rails or straps of one direction, never both
dict for {layer kinds} $layer_kinds {
  if {[dict size $kinds] > 1} {
    error "cannot classify $layer: it holds [join [dict keys $kinds] { and }] shapes"
  }
  set preferred [string tolower [[[ord::get_db_tech] findLayer $layer] getDirection]]
  if {![dict exists $kinds rails] && ![dict exists $kinds $preferred]} {
    error "cannot classify $layer: its straps run [dict keys $kinds], across its $preferred tracks"
  }
}

# Lattice of one net's centre lines: pitch, phase from the origin, lines off it
proc lattice {lines origin} {
  set lines [lsort -integer -unique $lines]
  if {[llength $lines] < 2} {
    return [list {} [expr {[lindex $lines 0] - $origin}] {}]
  }
  set pitch [mode [spacings $lines]]
  set phase [mode [lmap line $lines {expr {($line - $origin) % $pitch}}]]
  set off {}
  foreach line $lines {
    set rest [expr {($line - $origin - $phase) % $pitch}]
    if {$rest > $::tolerance && $rest < $pitch - $::tolerance} {
      lappend off $line
    }
  }
  return [list $pitch $phase $off]
}

# Bands: groups of two or more lines closer than three times the smallest
# spacing, as under a bump column
proc bands {lines} {
  set lines [lsort -integer -unique $lines]
  if {[llength $lines] < 4} {
    return {}
  }
  set smallest [tcl::mathfunc::min {*}[spacings $lines]]
  set groups {}
  set group [list [lindex $lines 0]]
  foreach line [lrange $lines 1 end] {
    if {$line - [lindex $group end] > 3 * $smallest} {
      lappend groups $group
      set group {}
    }
    lappend group $line
  }
  lappend groups $group
  if {[llength $groups] < 2} {
    return {}
  }
  foreach group $groups {
    if {[llength $group] < 2} {
      return {}
    }
  }
  return $groups
}

# Net order: the first net from the origin, the others by their offset from it
proc net_order {phases} {
  set sorted [lsort -stride 2 -index 1 -integer $phases]
  set first_phase [lindex $sorted 1]
  set text [lindex $sorted 0]
  foreach {name phase} [lrange $sorted 2 end] {
    set delta [expr {$phase - $first_phase}]
    append text ", $name +[um $delta]"
  }
  return $text
}

proc pitch_text {pitches} {
  set pitches [lsort -unique $pitches]
  if {$pitches eq {} || $pitches eq [list {}]} {
    return -
  }
  set texts {}
  foreach pitch $pitches {
    if {$pitch eq {}} {
      lappend texts -
    } else {
      lappend texts [um $pitch]
    }
  }
  return [join $texts ", "]
}

proc counts_text {counts} {
  return [join [lmap {name count} $counts {string cat "$name $count"}] ", "]
}

set strap_rows {}

# Rails
foreach layer [lsort -dictionary [dict keys $rails]] {
  set by_net [dict create]
  set widths {}
  foreach rail [dict get $rails $layer] {
    lassign $rail net_name line width
    dict lappend by_net $net_name $line
    lappend widths $width
  }
  set phases {}
  set pitches {}
  set counts {}
  dict for {net_name lines} $by_net {
    lassign [lattice $lines $core_y] pitch phase off
    lappend phases $net_name $phase
    lappend pitches $pitch
    lappend counts $net_name [llength [lsort -unique $lines]]
  }
  set first [lindex [lsort -stride 2 -index 1 -integer $phases] 1]
  lappend strap_rows [list $layer horizontal [join [lmap width [lsort -unique $widths] {um $width}] ", "] \
    [pitch_text $pitches] "[um $first] from core S" [net_order $phases] [counts_text $counts] "rails on the rows"]
}

# Straps by layer and region
set groups [dict create]
foreach strap $straps {
  lassign $strap layer direction net_name width line region macro
  if {$region eq "over"} {
    set master [[[$block findInst $macro] getMaster] getName]
  } else {
    set region lattice
    set master {}
  }
  dict lappend groups [list $layer $direction $region $master] $strap
}
set order {}
foreach key [dict keys $groups] {
  lappend order [list [string range [lindex $key 0] 1 end] [lsearch {lattice over} [lindex $key 2]] \
    [lindex $key 3] $key]
}
set order [lsort -dictionary -index 2 $order]
set order [lsort -integer -index 1 $order]
foreach item [lsort -integer -index 0 $order] {
  set key [lindex $item 3]
  lassign $key layer direction region master
  set members [dict get $groups $key]
  set horizontal [expr {$direction eq "horizontal"}]
  set origin [expr {$horizontal ? $core_y : $core_x}]
  set side [expr {$horizontal ? "S" : "W"}]
  set widths [lsort -integer -unique [lmap strap $members {lindex $strap 3}]]
  set width_text [join [lmap width $widths {um $width}] ", "]

  if {$region eq "over"} {
    # Over macros: pitch inside each macro, offset from the macro's edge
    set by_macro [dict create]
    foreach strap $members {
      lassign $strap - - net_name - line - macro
      dict lappend by_macro [list $macro $net_name] $line
    }
    set pitches {}
    set offsets [dict create]
    set counts [dict create]
    set macro_names {}
    dict for {macro_net lines} $by_macro {
      lassign $macro_net macro net_name
      lappend macro_names $macro
      set lines [lsort -integer -unique $lines]
      dict incr counts $net_name [llength $lines]
      lappend pitches {*}[spacings $lines]
      set box [lindex $macros [lsearch -index 0 -exact $macros $macro]]
      set edge [expr {$horizontal ? [lindex $box 2] : [lindex $box 1]}]
      dict lappend offsets $net_name [expr {[lindex $lines 0] - $edge}]
    }
    set phases {}
    dict for {net_name values} $offsets {
      lappend phases $net_name [mode $values]
    }
    set first [lindex [lsort -stride 2 -index 1 -integer $phases] 1]
    set pitch [mode $pitches]
    set macro_count [llength [lsort -unique $macro_names]]
    lappend strap_rows [list $layer $direction $width_text [pitch_text [list $pitch]] "[um $first] from macro $side" \
      [net_order $phases] [counts_text $counts] "over $macro_count $master"]
    continue
  }

  set by_net [dict create]
  set crossed {}
  set crossing [dict create]
  foreach strap $members {
    lassign $strap - - net_name - line - names
    dict lappend by_net $net_name $line
    if {[llength $names]} {
      lappend crossed {*}$names
      dict set crossing $net_name $line 1
    }
  }
  set crossed [llength [lsort -unique $crossed]]
  if {$crossed} {
    set lines_across [lmap net_name [dict keys $by_net] {
      expr {[dict exists $crossing $net_name] ? "$net_name [dict size [dict get $crossing $net_name]]" : "$net_name 0"}
    }]
    set where "across $crossed macros (lines across: [join $lines_across {, }])"
  } else {
    set where "clear of the macros"
  }

  # Bands under the bumps
  set band_phases {}
  set band_pitches {}
  set band_text {}
  set band_counts [dict create]
  dict for {net_name lines} $by_net {
    set found [bands $lines]
    if {$found eq {}} {
      set band_phases {}
      break
    }
    set centres [lmap group $found {expr {([lindex $group 0] + [lindex $group end]) / 2}}]
    lappend band_phases $net_name [expr {[lindex $centres 0] - $origin}]
    lappend band_pitches [mode [spacings $centres]]
    set band_text [list [mode [lmap group $found {llength $group}]] \
      [mode [concat {*}[lmap group $found {spacings $group}]]]]
    dict set band_counts $net_name [llength $found]
  }
  if {$band_phases ne {}} {
    lassign $band_text size inner
    set first [lindex [lsort -stride 2 -index 1 -integer $band_phases] 1]
    set counts {}
    dict for {net_name count} $band_counts {
      lappend counts $net_name "$count bands"
    }
    lappend strap_rows [list $layer $direction $width_text \
      "bands of $size at [um $inner], [pitch_text $band_pitches] apart" \
      "[um $first] from core $side (band centre)" [net_order $band_phases] [counts_text $counts] $where]
    continue
  }

  # A lattice, and the lines off it
  set phases {}
  set pitches {}
  set counts {}
  set off_lines [dict create]
  dict for {net_name lines} $by_net {
    lassign [lattice $lines $origin] pitch phase off
    lappend phases $net_name $phase
    lappend pitches $pitch
    lappend counts $net_name [expr {[llength [lsort -unique $lines]] - [llength $off]}]
    if {[llength $off]} {
      dict set off_lines $net_name $off
    }
  }
  set first [lindex [lsort -stride 2 -index 1 -integer $phases] 1]
  lappend strap_rows [list $layer $direction $width_text [pitch_text $pitches] \
    "[um $first] from core $side" [net_order $phases] [counts_text $counts] $where]
  if {[dict size $off_lines]} {
    # Lines off the lattice, given by the first net's positions when the
    # other nets stand at one offset from them
    set counts {}
    set firsts {}
    dict for {net_name lines} $off_lines {
      lappend counts $net_name [llength $lines]
      lappend firsts $net_name [lindex [lsort -integer $lines] 0]
    }
    set lead [lindex [lsort -stride 2 -index 1 -integer $firsts] 0]
    set lead_lines [lsort -integer [dict get $off_lines $lead]]
    set order_text $lead
    set positions {}
    dict for {net_name lines} $off_lines {
      if {$net_name eq $lead} continue
      set deltas [lsort -unique [lmap a $lead_lines b [lsort -integer $lines] {
        expr {$a eq {} || $b eq {} ? "none" : $b - $a}
      }]]
      if {[llength $deltas] == 1 && $deltas ne "none"} {
        append order_text ", $net_name +[um $deltas]"
      } else {
        set order_text -
      }
    }
    set axis [expr {$horizontal ? "y" : "x"}]
    if {$order_text eq "-"} {
      dict for {net_name lines} $off_lines {
        lappend positions "$net_name [join [lmap line $lines {um $line}] { }]"
      }
    } else {
      lappend positions [join [lmap line $lead_lines {um $line}] { }]
    }
    lappend strap_rows [list $layer $direction $width_text - "die $axis as listed" $order_text \
      [counts_text $counts] "$where, off the lattice at die $axis [join $positions {; }]"]
  }
}

if {![llength $strap_rows]} {
  error "$::env(INPUT): the supply nets have no rails or straps"
}

# Vias between layers
set via_rows {}
foreach key [lsort -dictionary [dict keys $vias]] {
  lassign $key pair kind size pitch rows
  set counts [dict create]
  set over 0
  set doubles 0
  set arrays {}
  foreach via [dict get $vias $key] {
    lassign $via net_name inside columns doubled
    dict incr counts $net_name
    incr over $inside
    incr doubles $doubled
    lappend arrays $columns
  }
  if {$size eq "not readable"} {
    set array_text "not readable"
  } else {
    set low [tcl::mathfunc::min {*}$arrays]
    set high [tcl::mathfunc::max {*}$arrays]
    set array_text [expr {$low == $high ? "$rows x $low" : "$rows x $low to $rows x $high"}]
  }
  lappend via_rows [list $pair $kind $size $pitch $array_text [counts_text [dict get $counts]] $over $doubles]
}

# The level's supply pins
set pin_rows {}
set pin_sites [dict create]
set pin_layer {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set by_layer [dict create]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict lappend by_layer [[$box getTechLayer] getName] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  dict for {layer boxes} $by_layer {
    set size [mode [lmap box $boxes {
      lassign $box x0 y0 x1 y1
      list [um [expr {$x1 - $x0}]] [um [expr {$y1 - $y0}]]
    }]]
    set xs [lsort -integer -unique [lmap box $boxes {centre [lindex $box 0] [lindex $box 2]}]]
    set ys [lsort -integer -unique [lmap box $boxes {centre [lindex $box 1] [lindex $box 3]}]]
    lappend pin_rows [list [$bterm getName] $layer [llength $boxes] [join $size " x "] \
      [pitch_text [list [mode [spacings $xs]]]] [pitch_text [list [mode [spacings $ys]]]]]

    # Pins in bands stand for pad sites: the band's centre and the pin's centre
    set found [bands $xs]
    if {$found ne {}} {
      set pin_layer $layer
      foreach group $found {
        set site_x [expr {([lindex $group 0] + [lindex $group end]) / 2}]
        foreach box $boxes {
          set x [centre [lindex $box 0] [lindex $box 2]]
          if {$x >= [lindex $group 0] && $x <= [lindex $group end]} {
            dict set pin_sites [list $site_x [centre [lindex $box 1] [lindex $box 3]]] [$bterm getName]
          }
        }
      }
    }
  }
}

# Pad sites on their lattice, the empty ones, and the obstructions beside them
set site_lines {}
if {[dict size $pin_sites]} {
  set xs [lsort -integer -unique [lmap site [dict keys $pin_sites] {lindex $site 0}]]
  set ys [lsort -integer -unique [lmap site [dict keys $pin_sites] {lindex $site 1}]]
  set pitch_x [mode [spacings $xs]]
  set pitch_y [mode [spacings $ys]]
  set x0 [lindex $xs 0]
  set y0 [lindex $ys 0]
  set columns [expr {($xs eq [list $x0]) ? 1 : round(([lindex $xs end] - $x0) / double($pitch_x)) + 1}]
  set rows [expr {($ys eq [list $y0]) ? 1 : round(([lindex $ys end] - $y0) / double($pitch_y)) + 1}]
  set counts [dict create]
  dict for {site net_name} $pin_sites {
    dict incr counts $net_name
  }
  set empty {}
  for {set i 0} {$i < $columns} {incr i} {
    for {set j 0} {$j < $rows} {incr j} {
      set site [list [expr {$x0 + $i * $pitch_x}] [expr {$y0 + $j * $pitch_y}]]
      if {![dict exists $pin_sites $site]} {
        lappend empty $site
      }
    }
  }
  lappend site_lines [format "pad sites on %s: %s, a lattice of %d x %d at %s x %s um from die (%s, %s), %d empty" \
    $pin_layer [counts_text [dict get $counts]] $columns $rows [um $pitch_x] [um $pitch_y] [um $x0] [um $y0] \
    [llength $empty]]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $pin_layer} continue
    set ox0 [$box xMin]
    set oy0 [$box yMin]
    set ox1 [$box xMax]
    set oy1 [$box yMax]
    set nearest {}
    foreach site [dict keys $pin_sites] {
      lassign $site x y
      set distance [expr {hypot(max($ox0 - $x, 0, $x - $ox1), max($oy0 - $y, 0, $y - $oy1))}]
      if {$nearest eq {} || $distance < $nearest} {
        set nearest $distance
      }
    }
    set inside 0
    set beside {}
    foreach site $empty {
      lassign $site x y
      set distance [expr {hypot(max($ox0 - $x, 0, $x - $ox1), max($oy0 - $y, 0, $y - $oy1))}]
      if {$distance == 0} {
        incr inside
      } else {
        lappend beside $distance
      }
    }
    set line [format "%s obstruction (%s, %s) to (%s, %s): %d empty sites inside, %d beside it" $pin_layer \
      [um $ox0] [um $oy0] [um $ox1] [um $oy1] $inside [llength $beside]]
    if {[llength $beside]} {
      append line [format " (at most %s um away)" [um [tcl::mathfunc::max {*}$beside]]]
    }
    append line [format ", nearest pad site %s um away" [um $nearest]]
    lappend site_lines $line
  }
}

# The macros' own supply pins, which the grid picks up
set macro_rows {}
set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
foreach master_name [lsort -unique $masters] {
  set master [[ord::get_db] findMaster $master_name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} continue
    set by_layer [dict create]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] eq "NULL"} continue
        dict lappend by_layer [[$box getTechLayer] getName] $box
      }
    }
    dict for {layer boxes} $by_layer {
      set horizontal [mode [lmap box $boxes {expr {[$box getDX] >= [$box getDY]}}]]
      if {$horizontal} {
        set widths [lmap box $boxes {$box getDY}]
        set lines [lsort -integer -unique [lmap box $boxes {centre [$box yMin] [$box yMax]}]]
      } else {
        set widths [lmap box $boxes {$box getDX}]
        set lines [lsort -integer -unique [lmap box $boxes {centre [$box xMin] [$box xMax]}]]
      }
      set pitch [pitch_text [list [mode [spacings $lines]]]]
      lappend macro_rows [list $master_name [$mterm getName] $layer \
        [expr {$horizontal ? "horizontal" : "vertical"}] [um [mode $widths]] [llength $boxes] $pitch]
    }
  }
}

# Report
set die [$block getDieArea]
set text [list \
  "$::env(DESIGN), [file tail $::env(INPUT)]: die [um [$die dx]] x [um [$die dy]] um, core from ([um $core_x], [um $core_y]) um, lengths in um" \
  "" \
  [table {layer direction width pitch "first offset" "net order" "lines" where} $strap_rows] \
  "" \
  [table {layers via "cut (nm)" "cut pitch x, y" cuts vias "over macros" "on another"} $via_rows]]
if {[dict size $pads]} {
  lappend text "" "via stack landing pads: [counts_text [dict get $pads]]"
}
if {[llength $pin_rows]} {
  lappend text "" [table {net layer pins size "x pitch" "y pitch"} $pin_rows]
}
if {[llength $site_lines]} {
  lappend text "" {*}$site_lines
}
if {[llength $macro_rows]} {
  lappend text "" [table {macro net layer direction width shapes pitch} $macro_rows]
}
set text [join $text \n]
puts $text
if {[info exists ::env(OUTPUT)]} {
  set file [open $::env(OUTPUT) w]
  puts $file $text
  close $file
}
