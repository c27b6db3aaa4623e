#!/usr/bin/env bash
# Read-back of a level's hand-off views, a session for each step. A step
# passes when its session ends and its log has no warning or error.
# usage: readback.sh DESIGN VIEWS_DIR REPORT_DIR
# BLOCK_LEFS and BLOCK_LIBS_SS, TT, FF name the views of blocks inside the
# level; READBACK_MODES the modes (func shift), READBACK_STAGE the stage that
# every view must come from.
set -uo pipefail
design=$1 views=$2 report=$3
threads=${HANDOFF_THREADS:-4}
rm -rf "$report"
mkdir -p "$report"
export FLOW_DIR=${FLOW_DIR:-$PWD/flow} WORK_DIR=$report DESIGN=$design KIT_THREADS=$threads
export BLOCK_LEFS=${BLOCK_LEFS:-} BLOCK_LIBS_SS=${BLOCK_LIBS_SS:-} BLOCK_LIBS_TT=${BLOCK_LIBS_TT:-} BLOCK_LIBS_FF=${BLOCK_LIBS_FF:-}
failures=0

# Problems in a session's log. The kit's taps have no Liberty view, so
# OpenSTA makes black boxes of them; that one warning is left out here, and
# the link step holds every master to LEF and every cell with a signal pin
# to Liberty.
problems() {
  grep -E '^(Warning|Error)|\[(WARNING|ERROR) |READBACK problem|not found' "$1" \
    | grep -vE '^Warning 198: .* module TAPCELL_ASAP7_75t_[A-Z]+ not found\. Creating black box'
  grep -q '^READBACK DONE' "$1" || echo "the session did not finish"
}

step() {
  local name=$1
  shift
  local log=$report/$name.log
  "$@" > "$log" 2>&1
  local code=$?
  local found
  found=$(problems "$log")
  if [[ $code -ne 0 || -n $found ]]; then
    echo "FAIL $name: exit $code, $(grep -c . <<< "$found") problems, see $log"
    head -n 10 <<< "$found" | sed 's/^/    /'
    failures=$((failures + 1))
  else
    echo "PASS $name: $(grep -E '^READBACK (link|views|sdc) ' "$log" | cut -d' ' -f2-)"
    grep '^READBACK note: ' "$log" | sed 's/^READBACK /    /'
    grep -E '^READBACK ports: ' "$log" | sed 's/^READBACK /    /'
  fi
}

openroad=(openroad -no_init -no_splash -threads "$threads" -exit)

# A view must exist and, where READBACK_STAGE names one, come from that
# stage, so that views left from an earlier stage are not read as current.
need() {
  for file in "$@"; do
    if [[ ! -s $file ]]; then
      echo "FAIL $design: $file is missing"
      failures=$((failures + 1))
      continue
    fi
    [[ -n ${READBACK_STAGE:-} ]] || continue
    local note=$views/notes/$(basename "$file").txt
    local stage
    stage=$(sed -n 's/^stage=//p' "$note" 2>/dev/null)
    if [[ $stage != "$READBACK_STAGE" ]]; then
      echo "FAIL $design: $file is from stage ${stage:-unknown}, not $READBACK_STAGE"
      failures=$((failures + 1))
    fi
  done
}

netlist=$views/$design.v
need "$netlist" "$views/$design.lef"
[[ $failures -eq 0 ]] && step link env NETLIST="$netlist" "${openroad[@]}" "$FLOW_DIR/handoff/link.tcl"

for corner in slow:SS typical:TT fast:FF; do
  name=${corner%%:*}
  before=$failures
  need "$views/${design}_$name.lib"
  [[ $failures -eq $before && -s $report/shell.v ]] || continue
  step "views-$name" env VIEW_LEF="$views/$design.lef" VIEW_LIB="$views/${design}_$name.lib" \
    VIEW_CORNER="${corner##*:}" "${openroad[@]}" "$FLOW_DIR/handoff/views.tcl"
done

spef=$views/${design}_slow.spef
before=$failures
need "$spef"
[[ $failures -eq $before ]] || spef=""
for mode in ${READBACK_MODES-func shift}; do
  sdc=$views/${design}_$mode.sdc
  before=$failures
  need "$sdc"
  [[ $failures -eq $before && -s $report/shell.v ]] || continue
  step "sdc-$mode" env NETLIST="$netlist" READBACK_SDC="$sdc" READBACK_SPEF="$spef" \
    sta -no_init -no_splash -threads "$threads" -exit "$FLOW_DIR/handoff/constraints.tcl"
done

if [[ $failures -eq 0 ]]; then
  echo "READBACK PASS $design"
else
  echo "READBACK FAIL $design: $failures problems"
  exit 1
fi
