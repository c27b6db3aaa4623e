#!/usr/bin/env bash
# Scan shift simulation of a level's netlist in Verilator:
#   scan_shift.sh engine FOLDER ENGINE_NETLIST
#   scan_shift.sh cluster FOLDER CLUSTER_NETLIST ENGINE_NETLIST
# SCAN_BREAK=1 cuts one chain link in a copy of the (top's) netlist first, and the check must then fail.
set -euo pipefail

level=$1
folder=$2
shift 2
netlists=("$@")
here=$(dirname "$0")
threads=${CHECK_THREADS:-4}
report=$folder/report.txt
mkdir -p "$folder"

case $level in
  engine) chains=2; defines=() ;;
  cluster) chains=16; defines=(+define+CLUSTER) ;;
  *) echo "unknown level $level"; exit 2 ;;
esac
for netlist in "${netlists[@]}"; do
  [ -s "$netlist" ] || { echo "SCAN FAIL: no netlist $netlist" | tee "$report"; exit 1; }
done

# Scan flops of the level, the engine's counted once for each instance
count_flops() { grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_\w+\s' "$1" || true; }
flops=$(count_flops "${netlists[0]}")
if [ "$level" = cluster ]; then
  engines=$(grep -cE '^\s*rex_engine\s' "${netlists[0]}" || true)
  [ "$engines" -eq 8 ] || { echo "SCAN FAIL: $engines engine instances in ${netlists[0]}, not 8" | tee "$report"; exit 1; }
  engine_flops=$(count_flops "${netlists[1]}")
  flops=$((flops + engines * engine_flops))
fi

# Planted fault: the first scan input in the netlist tied low
if [ "${SCAN_BREAK:-0}" = 1 ]; then
  broken=$folder/broken.v
  perl -0pe 's/(\n\s*SDF[HL]x\d+_ASAP7_75t_\w+\s+(\\\S+|\S+)\s*\([^;]*?\.SI\()(\\\S+ |[^()\s]+)\)/print STDERR "planted: the scan input of $2 tied low, in a copy of the netlist\n"; "${1}1\x27b0)"/e
             or die "no scan input to break\n"' "${netlists[0]}" > "$broken"
  netlists[0]=$broken
fi

"$here/cell_models.sh" "$folder/cells.v"

echo "building the simulation ($level, $chains chains, $flops scan flops)"
rm -rf "$folder/obj"
timeout 3600 verilator --binary --timing -j "$threads" --build-jobs "$threads" \
  -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN -Wno-TIMESCALEMOD \
  --x-assign unique --x-initial unique -CFLAGS -O1 \
  --top-module scan_shift_tb -GCHAINS="$chains" -GLIMIT="$flops" "${defines[@]}" \
  --Mdir "$folder/obj" -o scan_shift \
  "$here/scan_shift_tb.sv" "${netlists[@]}" "$folder/cells.v" tb/macros/*.v \
  > "$folder/build.log" 2>&1 || { tail -n 30 "$folder/build.log"; echo "SCAN FAIL: the simulation did not build" | tee "$report"; exit 1; }

start=$SECONDS
timeout 3600 "$folder/obj/scan_shift" +verilator+rand+reset+2 +verilator+seed+7 > "$folder/run.log" 2>&1 \
  || { tail -n 30 "$folder/run.log"; echo "SCAN FAIL: the simulation did not finish" | tee "$report"; exit 1; }
seconds=$((SECONDS - start))

# Every chain must pass, and together the chains must hold every scan flop
passed=$(grep -c '^CHAIN [0-9]* PASS' "$folder/run.log" || true)
total=$(awk '/^CHAIN [0-9]* PASS/ {sum += $5} END {print sum + 0}' "$folder/run.log")
{
  echo "scan shift, $level: ${netlists[*]}"
  grep -E '^(CHAIN|SHIFTED)' "$folder/run.log"
  echo "chains passed: $passed of $chains, $total flops on them, $flops scan flops in the netlist, ${seconds} s"
  if [ "$passed" -eq "$chains" ] && [ "$total" -eq "$flops" ]; then
    echo "SCAN PASS"
  else
    echo "SCAN FAIL"
  fi
} | tee "$report"
grep -q '^SCAN PASS' "$report"
