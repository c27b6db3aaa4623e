# Engine hold buffers by the class of path they pay for, at the fast corner
source $::env(FLOW_DIR)/common/open.tcl
set ::clock_tree_built 1
open_stage_corners

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# Names of the repair's buffers, hold* unless HOLD_PATTERN says otherwise
set pattern hold*
if {[info exists ::env(HOLD_PATTERN)]} {
  set pattern $::env(HOLD_PATTERN)
}

# Parasitics and hold margin of the stage that wrote the database
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route"
  set margin $::env(ROUTE_HOLD_MARGIN)
} else {
  estimate_parasitics -placement
  set parasitics "placement"
  set margin $::env(CTS_HOLD_MARGIN)
}
# HOLD_MARGIN for a database of a later stage
if {[info exists ::env(HOLD_MARGIN)]} {
  set margin $::env(HOLD_MARGIN)
}

# Hold buffers, and the other buffers on signal nets by name
set location [dict create]
set others [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match $pattern $name]} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName]
      }
    }
    if {![string match BUF* $master] || [lsort $pins] ne {A Y}} {
      error "$name matches $pattern but is a $master, not a buffer"
    }
    lassign [$inst getLocation] x y
    dict set location $name [list [expr {int($x / $dbu / 20) * 20}] [expr {int($y / $dbu / 20) * 20}]]
    continue
  }
  set output [$inst findITerm Y]
  if {[string match BUF* $master] && $output ne "NULL" && [$output getNet] ne "NULL"
      && [[$output getNet] getSigType] ne "CLOCK"} {
    dict incr others [regsub {_?[\d\[].*$} $name {}]
  }
}
if {[dict size $location] == 0} {
  error "no instance matches $pattern in $::env(INPUT)"
}

# Buffers that an earlier stage's census listed in its table (HOLD_EARLIER)
set earlier [dict create]
if {[info exists ::env(HOLD_EARLIER)] && $::env(HOLD_EARLIER) ne ""} {
  set file [open $::env(HOLD_EARLIER)]
  foreach line [lrange [split [string trim [read $file]] \n] 1 end] {
    set name [lindex [split $line \t] 0]
    if {[dict exists $location $name]} {
      dict set earlier $name 1
    }
  }
  close $file
  if {[dict size $earlier] == 0} {
    error "none of the buffers listed in $::env(HOLD_EARLIER) is in $::env(INPUT)"
  }
}

# Hold uncertainty, read with reconvergence pessimism removal off, where the
# required time is the capture clock, the hold time and the uncertainty
sta::set_crpr_enabled 0
set uncertainty {}
foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 20 -endpoint_path_count 1] {
  if {![$end is_output_delay]} {
    set value [expr {[$end data_required_time] - [$end target_clk_delay] - [$end margin]}]
    lappend uncertainty [format %.3f [expr {$value * 1e12}]]
  }
}
sta::set_crpr_enabled 1
set uncertainty [lsort -unique $uncertainty]
if {[llength $uncertainty] != 1} {
  error "hold uncertainty not read: '$uncertainty'"
}

proc instance_of {pin} {
  return [get_full_name [$pin instance]]
}

proc kind_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [get_property [$pin instance] ref_name]
  if {[lsearch -exact $::env(KIT_MACROS) $cell] >= 0} {
    return memory
  }
  if {[regexp {^(SDF|DFF)} $cell]} {
    return register
  }
  if {[string match ICG* $cell]} {
    return gate
  }
  error "[get_full_name $pin] is on a $cell, neither port, register, clock gate nor memory"
}

# Early clock arrival at a register's or memory's clock pin, fast corner
set launch_cache [dict create]
proc launch_arrival {pin} {
  global launch_cache
  set name [get_full_name $pin]
  if {[dict exists $launch_cache $name]} {
    return [dict get $launch_cache $name]
  }
  set found {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise min]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ fast \S*min \S+ \^ \(clock prop\)} [$path tag]]} {
      lappend found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  if {$found eq {}} {
    error "no fast-corner clock arrival at $name"
  }
  dict set launch_cache $name [tcl::mathfunc::min {*}$found]
  return [dict get $launch_cache $name]
}

# Leaf buffer and clock gate of a clock path listed from the clock pin up
proc clock_branch {pins} {
  set gate none
  foreach pin [lrange $pins 1 end] {
    if {[string match */GCLK [get_full_name $pin]]} {
      set gate [instance_of $pin]
      break
    }
  }
  return [list [instance_of [lindex $pins 1]] $gate]
}

# One path end as a record, with the hold buffers on it. Scan links are
# also counted by the clock relation of their two flops, buffered or not.
set links [dict create]
proc path_record {end {tally 1}} {
  global pattern uncertainty margin links
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set start_kind [kind_of $start]
  set end_kind [kind_of $finish]
  set end_pin [get_property $finish name]

  # Data path and its hold buffers
  set points [get_property $end points]
  set arrivals [dict create]
  foreach point $points {
    dict set arrivals [get_full_name [get_property $point pin]] [get_property $point arrival]
  }
  set buffers {}
  set buffer_delay 0.0
  dict for {name arrival} $arrivals {
    if {[regexp {^(.+)/Y$} $name -> inst] && [string match $pattern $inst]} {
      if {![dict exists $arrivals $inst/A]} {
        error "hold buffer $inst on the path to [get_full_name $finish] without its input"
      }
      lappend buffers $inst
      set buffer_delay [expr {$buffer_delay + $arrival - [dict get $arrivals $inst/A]}]
    }
  }

  # Launch and capture clock branches
  if {$start_kind eq "port"} {
    set launch_branch {port port}
  } else {
    set pins [[$end path] pins]
    set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] [get_full_name $start]]
    set clock_pins [lrange $pins [expr {$index + 1}] end]
    set launch_branch [clock_branch $clock_pins]
  }
  set capture_branch {port port}
  if {$end_kind ne "port"} {
    set capture_branch [clock_branch [[$end target_clk_path] pins]]
  }

  # Class
  if {$end_kind eq "register" && $end_pin eq "SI"} {
    set class "scan link"
    lassign $launch_branch launch_leaf launch_gate
    lassign $capture_branch capture_leaf capture_gate
    if {$start_kind eq "port"} {
      set detail "from the scan input port"
    } elseif {$launch_leaf eq $capture_leaf} {
      set detail "same leaf buffer"
    } elseif {$launch_gate eq $capture_gate && $launch_gate ne "none"} {
      set detail "same clock gate, other leaf"
    } elseif {$launch_gate eq $capture_gate} {
      set detail "ungated, other leaf"
    } else {
      set detail "other clock gate"
    }
    if {$tally} {
      dict incr links "$detail links"
    }
    if {$tally && $buffers ne {}} {
      dict incr links "$detail buffered"
    }
  } elseif {$end_kind eq "memory"} {
    set class "memory input"
    switch -regexp -- $end_pin {
      {^(r|w)?addr_in} {set detail address}
      {^(wd_in|wdata_in)} {set detail "write data"}
      {^w_?mask_in} {set detail "write mask"}
      {^(we_in|ce_in|wen_in|ren_in)$} {set detail enable}
      default {error "memory pin [get_full_name $finish] of no known kind"}
    }
  } elseif {$end_kind in {register gate} && $end_pin in {D ENA SE}} {
    set detail [dict get {D "data pin" ENA "clock gate enable" SE "scan enable"} $end_pin]
    switch -- $start_kind {
      register {set class "register to register"}
      port {set class "port to register"}
      memory {set class "other"; set detail "memory output to $detail"}
      default {error "hold path from a $start_kind into [get_full_name $finish]"}
    }
  } elseif {$end_kind eq "port"} {
    set class "other"
    set detail "$start_kind to output port"
  } else {
    error "hold path into [get_full_name $finish] of no known class"
  }
  if {$buffers eq {}} {
    return {}
  }

  # Clock arrivals
  if {$start_kind eq "port"} {
    set launch [get_property [lindex $points 0] arrival]
  } else {
    set launch [launch_arrival [lindex $clock_pins 0]]
  }
  set capture [expr {[$end target_clk_delay] * 1e12}]
  set hold [expr {[$end margin] * 1e12}]
  set reconvergence [expr {$capture + $uncertainty + $hold - [$end data_required_time] * 1e12}]
  set skew [expr {$capture - $reconvergence - $launch}]

  # The buffers pay for the skew, the library hold time, the uncertainty
  # and the repair margin, less the path's own delay. That need is worked
  # out again without a late capture clock, without the margin and without
  # either.
  set own [expr {[get_property [lindex $points end] arrival] - $launch - $buffer_delay}]
  if {$buffer_delay <= 0} {
    error "hold buffers $buffers on the path to [get_full_name $finish] add no delay"
  }
  # Buffers come whole, so a path that needs any delay keeps at least one
  set step [expr {$buffer_delay / [llength $buffers]}]
  set shares {}
  foreach {late extra} [list $skew $margin [expr {min($skew, 0.0)}] $margin $skew 0.0 [expr {min($skew, 0.0)}] 0.0] {
    set delay [expr {max(0.0, $late + $hold + $uncertainty + $extra - $own)}]
    lappend shares [expr {min(1.0, ceil(max(0.0, $delay / $step - 1e-6)) / [llength $buffers])}]
  }
  return [dict create class $class detail $detail start [get_full_name $start] end [get_full_name $finish] \
    slack [get_property $end slack] skew $skew own $own hold $hold buffer_delay $buffer_delay buffers $buffers \
    shares $shares]
}

# Worst fast-corner hold path of every endpoint, then a path through each
# buffer that none of those passes
set owner [dict create]
set records {}
foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 100000000 -endpoint_path_count 1] {
  if {![$end is_check] && ![$end is_output_delay]} continue
  set record [path_record $end]
  if {$record eq {}} continue
  lappend records $record
  foreach name [dict get $record buffers] {
    if {![dict exists $owner $name]
        || [dict get [lindex $records [dict get $owner $name]] slack] > [dict get $record slack]} {
      dict set owner $name [expr {[llength $records] - 1}]
    }
  }
}
set through 0
foreach name [dict keys $location] {
  if {[dict exists $owner $name]} continue
  set ends [find_timing_paths -path_delay min -scenes fast -through [get_pins $name/A]]
  if {$ends eq {}} {
    error "no fast-corner hold path through $name"
  }
  set record [path_record [lindex $ends 0] 0]
  if {$record eq {} || $name ni [dict get $record buffers]} {
    error "the fast-corner hold path through $name does not list it"
  }
  lappend records $record
  dict set owner $name [expr {[llength $records] - 1}]
  incr through
}
if {[dict size $owner] != [dict size $location]} {
  error "[dict size $owner] buffers on hold paths against [dict size $location] placed"
}

# Totals by class and by class and detail
set classes {"scan link" "memory input" "register to register" "port to register" "other"}
set cases {built "no late clock" "no margin" neither}
set groups [dict create]
set tiles [dict create]
set rows {}
proc add {group field amount} {
  global groups
  set value 0
  if {[dict exists $groups $group $field]} {
    set value [dict get $groups $group $field]
  }
  dict set groups $group $field [expr {$value + $amount}]
}
dict for {name index} $owner {
  set record [lindex $records $index]
  set stage [expr {[dict exists $earlier $name] ? "earlier" : "this"}]
  set class [dict get $record class]
  if {$class ni $classes} {
    error "class $class is not among: $classes"
  }
  foreach group [list $class "$class: [dict get $record detail]"] {
    add $group buffers 1
    add $group $stage 1
    foreach case $cases share [dict get $record shares] {
      add $group $case $share
    }
    dict set groups $group paths $index 1
  }
  set tile [dict get $location $name]
  dict incr tiles $tile
  dict incr tiles "$tile $class"
  lappend rows [join [list $name $stage $class [dict get $record detail] [join $tile ,] \
    [dict get $record start] [dict get $record end] \
    {*}[lmap field {slack skew own hold buffer_delay} {format %.2f [dict get $record $field]}] \
    [llength [dict get $record buffers]] {*}[lmap share [dict get $record shares] {format %.3f $share}]] \t]
}

proc median {values} {
  return [lindex [lsort -real $values] [expr {[llength $values] / 2}]]
}

proc group_line {label group} {
  global groups earlier cases
  if {![dict exists $groups $group]} {
    return [format "%-40s %7d" $label 0]
  }
  set line [format "%-40s %7d" $label [dict get $groups $group buffers]]
  if {[dict size $earlier]} {
    foreach stage {earlier this} {
      append line [format " %7d" [expr {[dict exists $groups $group $stage] ? [dict get $groups $group $stage] : 0}]]
    }
  }
  set chosen [lmap index [dict keys [dict get $groups $group paths]] {lindex $::records $index}]
  set skews [lmap record $chosen {dict get $record skew}]
  set late [llength [lmap skew $skews {if {$skew > 0} {set skew} else continue}]]
  append line [format " %6d %7.1f %7.1f %5.0f%% %7.1f %7.1f" [llength $chosen] [median $skews] \
    [tcl::mathfunc::max {*}$skews] [expr {100.0 * $late / [llength $chosen]}] \
    [median [lmap record $chosen {dict get $record own}]] [median [lmap record $chosen {dict get $record hold}]]]
  foreach case $cases {
    append line [format " %7.0f" [dict get $groups $group $case]]
  }
  return $line
}

# Report
set database $::env(INPUT)
set written [clock format [file mtime $database] -format {%Y-%m-%d %H:%M} -gmt 1]
set counted [lmap {prefix count} [lsort -stride 2 -index 1 -integer -decreasing $others] {list $prefix $count}]
set lines [list "hold buffers in $database of $written UTC" \
  "[dict size $location] named $pattern, timed at the fast corner on $parasitics parasitics, hold uncertainty\
$uncertainty ps, repair margin $margin ps" \
  "[llength $records] worst paths carry them, $through found by a path through the buffer" \
  "other buffers on signal nets, not counted: [join $counted {, }]" \
  "" \
  "skew: capture less launch clock arrival after reconvergence pessimism, ps, median and largest; late: paths" \
  "whose capture clock is late; own: the path's delay without its hold buffers, ps, median; hold: the library's" \
  "hold time, ps, median; needed: whole buffers of the path's own mean delay that the margin calls for, as" \
  "built, without a late capture clock, without the margin, and without either" \
  ""]
set header [format "%-40s %7s" class buffers]
if {[dict size $earlier]} {
  append header [format " %7s %7s" earlier this]
}
append header [format " %6s %7s %7s %6s %7s %7s %7s %7s %7s %7s" paths skew largest late own hold \
  needed "no late" "no mrgn" neither]
lappend lines $header
foreach class $classes {
  lappend lines [group_line $class $class]
  foreach group [lsort [dict keys $groups "$class: *"]] {
    lappend lines [group_line "  [string range $group [string length "$class: "] end]" $group]
  }
}
lappend lines [format "%-40s %7d" all [dict size $owner]] ""

lappend lines "scan links by the clock branches of their two flops, fast corner" \
  [format "%-40s %7s %7s" relation links buffered]
foreach relation {"same leaf buffer" "same clock gate, other leaf" "ungated, other leaf" "other clock gate"
    "from the scan input port"} {
  set counts {}
  foreach field {links buffered} {
    lappend counts [expr {[dict exists $links "$relation $field"] ? [dict get $links "$relation $field"] : 0}]
  }
  lappend lines [format "%-40s %7d %7d" $relation {*}$counts]
}
lappend lines ""

lappend lines "densest 20 um tiles (x, y of the south-west corner, um)" \
  [format "%-10s %7s %7s %7s %7s %7s %7s" tile all scan memory reg-reg port other]
set ranked [lsort -integer -decreasing -index 1 [lmap {key value} $tiles {
  if {[llength $key] == 2} {list $key $value} else continue
}]]
foreach entry [lrange $ranked 0 14] {
  lassign $entry tile count
  lappend lines [format "%-10s %7d %7d %7d %7d %7d %7d" [join $tile ,] $count {*}[lmap class $classes {
    expr {[dict exists $tiles "$tile $class"] ? [dict get $tiles "$tile $class"] : 0}
  }]]
}

set text [join $lines \n]
puts $text
if {[info exists ::env(HOLD_REPORT)]} {
  set file [open $::env(HOLD_REPORT) w]
  puts $file $text
  close $file
}
if {[info exists ::env(HOLD_TABLE)]} {
  set file [open $::env(HOLD_TABLE) w]
  puts $file [join {buffer stage class detail tile start end slack skew own hold buffer_delay buffers_on_path
    needed no_late_clock no_margin neither} \t]
  puts $file [join $rows \n]
  close $file
}
