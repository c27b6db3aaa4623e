# Session set-up shared by the OpenROAD stages

set_thread_count $::env(KIT_THREADS)

# Output-port timing groups in the kit's Liberty, read and ignored
suppress_message STA 1212

proc read_kit_views {} {
  read_lef $::env(KIT_TECH_LEF)
  foreach lef [concat $::env(KIT_CELL_LEFS) $::env(KIT_MACRO_LEFS)] {
    read_lef $lef
  }
}

# Standard cells first: their units (ps, fF) are the SDC's. A level with
# hardened blocks names their views in BLOCK_LIBS_<corner>.
proc read_liberty_corner {corner} {
  set blocks {}
  if {[info exists ::env(BLOCK_LIBS_$corner)]} {
    set blocks $::env(BLOCK_LIBS_$corner)
  }
  foreach lib [concat $::env(KIT_LIBS_$corner) $::env(KIT_MACRO_LIBS) $blocks] {
    read_liberty $lib
  }
}

# Any STA warning while the SDC is read (a name that matches nothing, an
# empty object list) stops the stage.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $messages]
  if {[llength $warnings] > 0} {
    error "[llength $warnings] problems in $sdc:\n[join $warnings \n]"
  }
}

# Wire parasitics for placement
# Clock nets are estimated on M5, whose resistance is about a third of the
# kit's default clock wire.
proc set_wire_parasitics {} {
  source $::env(KIT_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

proc open_stage {} {
  read_liberty_corner SS
  read_db $::env(INPUT)
  read_constraints $::env(SDC)
  set_wire_parasitics
  set_dont_use $::env(KIT_DONT_USE)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

# Placement padding
# Every cell keeps PLACE_PAD_DETAIL free sites on each side whenever it is
# legalized. Abutted cells left most of the detailed router's markers on M2
# to M4 at both levels, where the pins of neighbouring cells compete for
# the same access points. Padding changes spacing only, not cell area.
proc pad_cells {} {
  set_placement_padding -global -left $::env(PLACE_PAD_DETAIL) -right $::env(PLACE_PAD_DETAIL)
}

# The wider padding of global placement, as global_placement arguments
proc global_padding {} {
  return [list -pad_left $::env(PLACE_PAD_GLOBAL) -pad_right $::env(PLACE_PAD_GLOBAL)]
}

proc save_stage {} {
  write_db $::env(OUTPUT)
}

# Slow and fast corners in one session, for the stages that repair hold
proc open_stage_corners {} {
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    set blocks {}
    if {[info exists ::env(BLOCK_LIBS_$tag)]} {
      set blocks $::env(BLOCK_LIBS_$tag)
    }
    foreach lib [concat $::env(KIT_LIBS_$tag) $::env(KIT_MACRO_LIBS) $blocks] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $::env(INPUT)
  read_constraints $::env(SDC)
  set_wire_parasitics
  set_dont_use $::env(KIT_DONT_USE)
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

