#!/bin/sh
# Build rex_cluster_tb with Verilator and run every bench run the way sign-off does
set -u
cd "$(dirname "$0")/.."
threads=${THREADS:-2}

# FLOWS=48 (or 32) builds the bench in a folder of its own and runs only the two rate runs of one engine there
flows=${FLOWS:-16}
build=build/tb/sim
[ "$flows" = 16 ] || build=build/tb/sim-flows$flows
mkdir -p "$build"

if [ "${SKIP_BUILD:-0}" != 1 ]; then
  # Build options of the sign-off bench check (-O1, random initial values), and the probes inside the
  # design, which sign-off leaves out because its bench keeps to the ports
  verilator --cc --main --exe --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps +define+REX_BENCH_PROBES \
    +define+REX_FLOWS="$flows" \
    --x-initial unique --x-assign unique --Mdir "$build" --top-module rex_cluster_tb -o rex_cluster_tb \
    rtl/rex_pkg.sv rtl/lib/*.sv rtl/engine/*.sv rtl/top/*.sv tb/macros/*.v model/*.sv tb/*.sv \
    > "$build/build.log" 2>&1 &&
  make -s -C "$build" -f Vrex_cluster_tb.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$build/build.log" 2>&1 ||
    { tail -40 "$build/build.log"; exit 1; }
fi

if [ "$flows" = 16 ]; then
  runs='+test=workload
+test=seven_flows
+test=crowded
+test=hop_runs
+test=fairness
+test=messages
+test=reload
+test=stalls
+test=resets
+test=spine
+test=random +seed=1
+test=random +seed=2
+test=any_order +seed=1
+test=any_order +seed=2
+test=any_order +seed=3
+test=hop_order +seed=1
+test=hop_order +seed=2
+test=hop_order +seed=3
+test=hop_order +seed=35
+test=hop_draw +seed=23
+test=hop_draw +seed=45
+test=hop_draw +seed=100
+test=hop_draw +seed=3
+test=hop_draw +seed=25
+test=hop_draw +seed=40
+test=hop_draw +seed=59
+test=hop_draw +seed=63
+test=hop_draw +seed=103
+test=block_order +seed=1
+test=block_order +seed=2
+test=block_order +seed=3
+test=block_order +seed=4
+test=start_hops +seed=1
+test=start_hops +seed=2
+test=group_race
+test=group_race_random +seed=1
+test=group_race_random +seed=2
+test=test_clock
+test=apb_timing
+test=idle_records
+test=give_way
+test=group_queued
+test=end_marks'
else
  runs='+test=any_order +seed=1
+test=any_order +seed=2
+test=any_order +seed=3
+test=hop_order +seed=1
+test=hop_order +seed=2
+test=hop_order +seed=3'
fi

# Runs that miss their requirement, each listed in signoff/pending under the key beside it. Such a run
# prints MISS and does not fail the script; once it passes, the script fails until it is taken off here.
case $flows in
  16) misses='test=block_order,seed=2 bench/block_order_rate
test=hop_order,seed=35 bench/hop_draw_rate
test=hop_draw,seed=3 bench/hop_draw_rate
test=hop_draw,seed=25 bench/hop_draw_rate
test=hop_draw,seed=40 bench/hop_draw_rate
test=hop_draw,seed=59 bench/hop_draw_rate
test=hop_draw,seed=63 bench/hop_draw_rate
test=hop_draw,seed=103 bench/hop_draw_rate' ;;
  32) misses='test=hop_order,seed=1 bench/hop_order_flows' ;;
  48) misses='test=hop_order,seed=1 bench/hop_order_flows
test=hop_order,seed=2 bench/hop_order_flows
test=hop_order,seed=3 bench/hop_order_flows' ;;
  *) misses='' ;;
esac

status=0
start=$(date +%s.%N)
while read -r run; do
  [ -z "$run" ] && continue
  # ONLY=REGEX picks some runs while working
  if [ -n "${ONLY:-}" ] && ! echo "$run" | grep -q -E -- "$ONLY"; then continue; fi
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$build/$name.log"
  t0=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/rex_cluster_tb" +verilator+seed+1 $run +period_ns=1 > "$log" 2>&1
  t1=$(date +%s.%N)
  verdict=$(grep -v '^- ' "$log" | grep -E 'BENCH (PASS|FAIL)' | tail -1)
  passed=1
  if [ "$(grep -v '^- ' "$log" | tail -1)" != "BENCH PASS" ] || grep -q -E '%Error|BENCH FAIL' "$log"; then
    passed=0
    verdict="${verdict:-no verdict} (see $log)"
  fi
  miss=$(echo "$misses" | awk -v name="$name" '$1 == name { print $2 }')
  if [ -n "$miss" ] && [ $passed = 1 ]; then
    status=1
    verdict="$verdict, but listed as a miss under $miss: take it off the list"
  elif [ -n "$miss" ]; then
    verdict="MISS, listed in signoff/pending under $miss: $verdict"
  elif [ $passed = 0 ]; then
    status=1
  fi
  printf '%-32s %6.1f s  %s\n' "$name" "$(echo "$t1 - $t0" | bc)" "$verdict"
  grep '^FIGURE' "$log" | sed 's/^/    /'
done <<RUNS
$runs
RUNS
printf 'all runs: %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
exit $status
