# Shapes for the layout picture: outlines by kind, straps and pins
read_db $::env(INPUT)
set block [ord::get_db_block]
set out [open $::env(SHAPES) w]

proc box_line {kind box} {
  return "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

puts $out [box_line die [$block getDieArea]]
puts $out [box_line core [$block getCoreArea]]
foreach blockage [$block getBlockages] {
  puts $out [box_line keepout [$blockage getBBox]]
}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master getType] eq "CORE_WELLTAP"} {
    set kind tap
  } elseif {[regexp {^(DFF|SDF|ICG)} $name]} {
    set kind flop
  } elseif {[regexp {^(BUF|HB)} $name]} {
    set kind buffer
  } else {
    set kind logic
  }
  puts $out [box_line $kind [$inst getBBox]]
}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer in {M5 M6}} {
        puts $out [box_line $layer $box]
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      puts $out [box_line pin $box]
    }
  }
}
close $out
