# Views of the routed engine for the top: the abstract, and a timing model of
# one corner. Each corner is written in a session of its own, because with
# several corners loaded a fast view takes the slow clock-to-output times.

source $::env(FLOW_DIR)/common/open.tcl

# Every layer up to the engine's top signal layer is blocked whole in the
# abstract. A layer counts only where the block has a shape on it, so a tiny
# obstruction on each one keeps the abstract of an unrouted stage equal to
# that of the routed block. The supply layer above it (VIEW_OPEN_LAYER, M6)
# carries only the engine's straps, which the abstract keeps as its supply
# pins, and no signal: its obstruction is taken out, so that the top can run
# horizontal wires across the engines between the straps. This session is
# not saved.
if {$::env(VIEW) eq "lef"} {
  read_db $::env(INPUT)
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set open_layer $::env(VIEW_OPEN_LAYER)
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING"} continue
    if {[$layer getName] eq $open_layer} break
    odb::dbObstruction_create $block $layer [$core xMin] [$core yMin] [expr {[$core xMin] + 100}] [expr {[$core yMin] + 100}]
  }
  # Nothing but the supply may stand on the open layer: no macro shape and
  # no signal pin (signal wires are held to the lower layers by the router's
  # layer setting, which sign-off's routing check holds to M5).
  foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    foreach obstruction [$master getObstructions] {
      if {[[$obstruction getTechLayer] getName] eq $open_layer} {
        error "[$master getName] has an obstruction on $open_layer"
      }
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $open_layer} {
            error "[$master getName]/[$mterm getName] has a shape on $open_layer"
          }
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq $open_layer} {
          error "pin [$bterm getName] is on $open_layer"
        }
      }
    }
  }
  set bloated $::env(OUTPUT).bloated
  write_abstract_lef -bloat_occupied_layers $bloated

  # Drop the open layer's rectangles from the OBS section
  set in [open $bloated]
  set lines [split [read $in] \n]
  close $in
  set kept {}
  set section ""
  set dropped 0
  foreach line $lines {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} {
      set section obs
    } elseif {$section in {obs open} && $word eq "END"} {
      set section ""
    } elseif {$section in {obs open} && $word eq "LAYER"} {
      set section [expr {[lindex [string trim $line] 1] eq $open_layer ? "open" : "obs"}]
      if {$section eq "open"} {
        incr dropped
        continue
      }
    }
    if {$section eq "open"} continue
    lappend kept $line
  }
  if {$dropped != 1} {
    error "expected one $open_layer obstruction in the abstract, found $dropped"
  }
  set out [open $::env(OUTPUT) w]
  puts -nonewline $out [join $kept \n]
  close $out
  file delete $bloated
  exit
}

# The SDC leaves out its port drivers here: a driving cell on the clock port
# would be counted into every arc of the model.
set ::env(VIEW_MODEL) 1
set ::clock_tree_built 1
read_liberty_corner $::env(VIEW)
read_db $::env(INPUT)
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
# Extracted parasitics of the routed engine; an earlier stage's views, for a
# top that starts ahead of routing, take placement estimates.
if {$::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}

write_timing_model -library_name rex_engine_$::env(VIEW_NAME) -cell_name rex_engine $::env(OUTPUT)
