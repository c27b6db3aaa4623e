# Abstract of a level that the flow gives none: every layer on which the
# level has a shape is blocked over the die, less the notch where the die
# has one.

source $::env(FLOW_DIR)/common/open.tcl
read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die xMax] / $dbu}]
set height [expr {[$die yMax] / $dbu}]

# The notch is the placement blockage in the die's northeast corner.
set notch {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
    set notch [list [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
  }
}

set bloated $::env(OUTPUT).bloated
write_abstract_lef -bloat_occupied_layers $bloated

# The kit's technology has no overlap layer, so the macro stays a rectangle
# of the die's size. Each layer's obstruction over the whole die becomes two
# rectangles, the west part at full height and the east part below the
# notch, so that the block held in the notch can be placed there.
set in [open $bloated]
set text [read $in]
close $in
file delete $bloated
if {$notch ne {}} {
  lassign $notch notch_x notch_y
  set whole [format {RECT  0 0 %s %s ;} [format %g $width] [format %g $height]]
  set parts [format {RECT  0 0 %g %g ;
     RECT  %g 0 %g %g ;} $notch_x $height $notch_x $width $notch_y]
  set carved [regsub -all -- [string map {. \\.} $whole] $text $parts text]
  if {$carved == 0} {
    error "no obstruction over the whole die ($whole) in the abstract"
  }
  puts "abstract: the notch at $notch_x, $notch_y um kept out of $carved obstructions"
}
set out [open $::env(OUTPUT) w]
puts -nonewline $out $text
close $out
