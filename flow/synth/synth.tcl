yosys -import

set top $::env(SYNTH_TOP)
set work $::env(WORK_DIR)
file mkdir $work [file dirname $::env(REPORT)]

# Kit cells and macros as black boxes
foreach lib $::env(KIT_LIBS_SS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $::env(KIT_MACRO_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
# The clock gate wrapper and any hardened level come in as black boxes and
# are filled in or kept below.
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
foreach define $::env(SYNTH_DEFINES) {
  lappend slang_args -D $define
}
foreach dir $::env(SYNTH_INCDIRS) {
  lappend slang_args -I $dir
}
foreach module [concat rex_clock_gate $::env(SYNTH_BLACKBOXES)] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(SYNTH_RTL)
setattr -unset init
read_verilog -overwrite $::env(SYNTH_CLOCK_GATE)
hierarchy -check -top $top

# Generic synthesis
synth -top $top -flatten -noabc
opt_clean -purge

# An array written from several clocks stays a memory here; it must be split
# in the RTL, since the flow maps no memory to flops by itself.
set memories [tee -q -s result.string select -list {t:$mem_v2}]
if {[string trim $memories] ne ""} {
  error "arrays left as memories: $memories"
}

# Register names
# Flops are named after the bit they hold, so that equivalence can match them.
splitnets
yosys rename -wire {t:$_*FF*}
opt_clean -purge

# Flops
set dont_use {}
foreach pattern $::env(KIT_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(KIT_DFF_LIB) {*}$dont_use
opt

# Logic
set constraints [open $work/abc.constr w]
puts $constraints "set_driving_cell [lindex $::env(KIT_BUFFER) 0]"
puts $constraints "set_load $::env(KIT_SCALE_FF)"
close $constraints

set liberty {}
foreach lib $::env(KIT_LIBS_SS) {
  lappend liberty -liberty $lib
}
setundef -zero
abc -script $::env(SYNTH_ABC_SCRIPT) {*}$liberty {*}$dont_use \
  -constr $work/abc.constr -D $::env(SYNTH_CLOCK_PS)
opt_clean -purge

# Constants and feedthroughs
hilomap -singleton -hicell {*}$::env(KIT_TIE_HIGH) -locell {*}$::env(KIT_TIE_LOW)
insbuf -buf {*}$::env(KIT_BUFFER)
opt_clean -purge
check -assert -mapped

# Cell counts
proc count {selection} {
  set text [tee -q -s result.string select -count {*}$selection]
  regexp {(\d+) objects} $text -> number
  return $number
}
set macro_sel {}
foreach macro [concat $::env(KIT_MACROS) $::env(SYNTH_BLACKBOXES)] {
  lappend macro_sel t:$macro
}
set total [count "$top/t:*_ASAP7_75t_*"]
set buffers [count "$top/t:BUF*_ASAP7_75t_*"]
set inverters [count "$top/t:INV*_ASAP7_75t_*"]
set ties [count "$top/t:TIE*_ASAP7_75t_*"]
set flops [count "$top/t:DFF*_ASAP7_75t_*"]
set gates [count "$top/t:ICG*_ASAP7_75t_*"]
set slvt [count "$top/t:*_ASAP7_75t_SL"]
set lvt [count "$top/t:*_ASAP7_75t_L"]
set rvt [count "$top/t:*_ASAP7_75t_R"]
set macros 0
foreach sel $macro_sel {
  incr macros [count "$top/$sel"]
}

foreach lib $::env(KIT_MACRO_LIBS) {
  lappend liberty -liberty $lib
}
set stat [tee -q -o $work/stat.txt -s result.string stat {*}$liberty]
regexp {Chip area for (?:top )?module '\\?[^']*': ([0-9.]+)} $stat -> chip_area

set report [open $::env(REPORT) w]
puts $report "synthesis of $top, [clock format [clock seconds] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
puts $report [format "%-28s %10d" "standard cells" $total]
puts $report [format "%-28s %10d" "logic cells (no buffers)" [expr {$total - $buffers}]]
puts $report [format "%-28s %10d" "buffers" $buffers]
puts $report [format "%-28s %10d" "inverters" $inverters]
puts $report [format "%-28s %10d" "tie cells" $ties]
puts $report [format "%-28s %10d" "flip-flops" $flops]
puts $report [format "%-28s %10d" "clock gates" $gates]
puts $report [format "%-28s %10d" "macros and blocks" $macros]
puts $report [format "%-28s %10.1f" "area, cells and macros um2" $chip_area]
puts $report [format "%-28s %9.1f%%" "SLVT share of cells" [expr {100.0 * $slvt / max($total, 1)}]]
puts $report [format "%-28s %9.1f%%" "LVT share of cells" [expr {100.0 * $lvt / max($total, 1)}]]
puts $report [format "%-28s %9.1f%%" "RVT share of cells" [expr {100.0 * $rvt / max($total, 1)}]]
close $report

write_verilog -noexpr -noattr -nohex -nodec $::env(OUTPUT)

# Hardened blocks are instantiated without parameters. The frontend leaves the
# package's values on the black box cells, which OpenSTA cannot read, so drop them.
if {[string trim $::env(SYNTH_BLACKBOXES)] ne ""} {
  set file [open $::env(OUTPUT)]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set skipping ""
  foreach line $lines {
    if {$skipping ne ""} {
      if {[regexp {^\s*\) (\S+ \()$} $line -> rest]} {
        lappend kept "  $skipping $rest"
        set skipping ""
      }
      continue
    }
    if {[regexp {^\s*(\S+) #\($} $line -> module] && $module in $::env(SYNTH_BLACKBOXES)} {
      set skipping $module
      continue
    }
    lappend kept $line
  }
  set file [open $::env(OUTPUT) w]
  puts -nonewline $file [join $kept "\n"]
  close $file
}
