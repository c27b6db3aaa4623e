#!/usr/bin/env bash
# GDS of a stage that has none, by the flow's own merge, from the stage's
# DEF or one written from its database
# usage: gds.sh DESIGN DATABASE OUT WORK "BLOCK_LEFS" "BLOCK_GDS"
set -euo pipefail
design=$1 database=$2 out=$3 work=$4 block_lefs=$5 block_gds=$6

def=${database%.odb}.def
if [[ ! -f $def || $def -ot $database ]]; then
  mkdir -p "$work"
  def=$work/$design.def
  env VIEW=def INPUT="$database" OUTPUT="$def" \
    openroad -no_init -no_splash -threads "$KIT_THREADS" -exit "$FLOW_DIR/handoff/layout.tcl"
fi
"$FLOW_DIR/common/gds.sh" "$design" "$def" "$out" "$work/gds" "$block_lefs" "$block_gds"
