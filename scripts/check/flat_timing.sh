#!/usr/bin/env bash
# Flat timing across the hierarchy, from the sign-off folders of both levels:
#   flat_timing.sh FOLDER TOP_SIGNOFF_FOLDER ENGINE_SIGNOFF_FOLDER
# Each folder holds layout/final.v and parasitics/SS.spef and FF.spef. FLAT_TOP_NETLIST and FLAT_ENGINE_NETLIST,
# when set, take the place of the final netlists.
set -euo pipefail

folder=$1
top=$2
engine=$3
here=$(dirname "$0")
threads=${CHECK_THREADS:-4}
report=$folder/report.txt
mkdir -p "$folder"

export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-$top/layout/final.v}
export FLAT_ENGINE_NETLIST=${FLAT_ENGINE_NETLIST:-$engine/layout/final.v}
export FLAT_SDC=${FLAT_SDC:-constraints/rex_cluster.sdc}
modes=${FLAT_MODES:-func shift}
corners=${FLAT_CORNERS:-slow fast}
for netlist in "$FLAT_TOP_NETLIST" "$FLAT_ENGINE_NETLIST"; do
  [ -s "$netlist" ] || { echo "FLAT FAIL: no netlist $netlist" | tee "$report"; exit 1; }
done

# One session for each mode and corner, as sign-off times them
for mode in $modes; do
  for corner in $corners; do
    log=$folder/${mode}_$corner.log
    tag=$([ "$corner" = slow ] && echo SS || echo FF)
    echo "flat timing: $mode $corner"
    FLAT_MODE=$mode FLAT_CORNER=$corner \
      FLAT_TOP_SPEF=$top/parasitics/$tag.spef FLAT_ENGINE_SPEF=$engine/parasitics/$tag.spef \
      timeout 7200 sta -no_init -no_splash -threads "$threads" -exit "$here/flat_timing.tcl" > "$log" 2>&1 \
      || echo "FLAT FAIL $mode $corner: the session stopped (exit $?), see $log" >> "$log"
  done
done

# Every session must give both checks, none may fail, and no slack may be negative
{
  echo "flat timing: $FLAT_TOP_NETLIST with $FLAT_ENGINE_NETLIST for each engine"
  echo "mode   corner  check  WNS (ps)  TNS (ps)"
  failures=0
  for mode in $modes; do
    for corner in $corners; do
      log=$folder/${mode}_$corner.log
      for check in setup hold; do
        line=$(grep -m1 "^RESULT $mode $corner $check " "$log" || true)
        if [ -z "$line" ]; then
          printf '%-6s %-7s %-6s %s\n' "$mode" "$corner" "$check" "no result"
          failures=$((failures + 1))
          continue
        fi
        read -r _ _ _ _ slack tns <<< "$line"
        verdict=met
        if awk -v s="$slack" 'BEGIN {exit !(s < 0)}'; then
          verdict="$check negative"
          failures=$((failures + 1))
        fi
        printf '%-6s %-7s %-6s %8s  %8s  %s\n' "$mode" "$corner" "$check" "$slack" "$tns" "$verdict"
      done
      grep '^ANNOTATION' "$log" | sed 's/^ANNOTATION /parasitics /' || true
      grep '^ARRIVAL' "$log" | sed 's/^ARRIVAL /clock /' || true
      while read -r problem; do
        echo "$problem"
        failures=$((failures + 1))
      done < <(grep '^FLAT FAIL' "$log" || true)
    done
  done
  if [ $failures -eq 0 ]; then
    echo "FLAT PASS"
  else
    echo "FLAT FAIL ($failures items)"
  fi
} | tee "$report"
grep -q '^FLAT PASS' "$report"
