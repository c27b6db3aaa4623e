# Rows are cut out of a keep-out rectangle (dbu), keeping the whole sites on
# either side of it.
proc remove_rows_in {x0 y0 x1 y1} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set west_sites [expr {($x0 - $row_x0) / $step}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x0 $y $orient HORIZONTAL $west_sites $step
    }
    set east_x [expr {$row_x0 + $step * int(ceil(($x1 - $row_x0) / double($step)))}]
    set east_sites [expr {($row_x1 - $east_x) / $step}]
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $y $orient HORIZONTAL $east_sites $step
    }
  }
}

# The notch is the placement blockage in the die's northeast corner.
proc find_notch {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "no notch blockage in the northeast corner"
}
