#!/usr/bin/env bash
# Four-state reset simulation of a level in Icarus: reset_x.sh LEVEL FOLDER SOURCE...
# The sources are the RTL, or the netlists (GATE=1, the top's before the engine's).
# RESET_FAULT=1 takes the reset off one control register in a copy of the RTL, and the check must then fail.
set -euo pipefail

level=$1
folder=$2
shift 2
sources=("$@")
here=$(dirname "$0")
report=$folder/report.txt
mkdir -p "$folder"

case $level in
  engine) defines=() ;;
  cluster) defines=(-DCLUSTER) ;;
  *) echo "unknown level $level"; exit 2 ;;
esac
for source in "${sources[@]}"; do
  [ -s "$source" ] || { echo "RESET FAIL: no source $source" | tee "$report"; exit 1; }
done

# Planted fault: a control register that keeps its unknown value through reset. The planting stops
# (exit 2) unless exactly one line leaves exactly one source, so a line gone from the RTL fails loudly.
if [ "${RESET_FAULT:-0}" = 1 ]; then
  case $level in
    engine) target=rtl/engine/rex_engine_match.sv; line="count_q <= '0;" ;;
    cluster) target=rtl/top/rex_skid_buffer.sv; line="entry_valid <= '0;" ;;
  esac
  statement='{ statement = $0; gsub(/^[ \t]+|[ \t]+$/, "", statement) }'
  removed=$(awk -v line="$line" "$statement"' statement == line { count++ } END { print count + 0 }' "$target")
  copy=$folder/$(basename "$target")
  awk -v line="$line" "$statement"' statement != line { print }' "$target" > "$copy"

  replaced=0
  for index in "${!sources[@]}"; do
    if [ "${sources[$index]}" = "$target" ]; then
      sources[$index]=$copy
      replaced=$((replaced + 1))
    fi
  done
  if [ "$removed" -ne 1 ] || [ "$replaced" -ne 1 ]; then
    echo "fault not planted: '$line' stands on $removed lines of $target, and $target is $replaced of the sources" \
      | tee "$report"
    exit 2
  fi
  echo "planted: '$line' removed from a copy of $target"
fi

# Registers must start unknown, so the RTL may give none an initial value
if [ "${GATE:-0}" != 1 ]; then
  initialized=$(grep -nE '^\s*initial\b|^\s*(logic|reg|bit)\b[^;]*\b\w+\s*=[^=]' "${sources[@]}" || true)
  if [ -n "$initialized" ]; then
    { echo "$initialized"; echo "RESET FAIL: initial values in the RTL"; } | tee "$report"
    exit 1
  fi
fi

models=()
if [ "${GATE:-0}" = 1 ]; then
  "$here/cell_models.sh" "$folder/cells.v"
  models=("$folder/cells.v")
fi

timeout 1800 iverilog -g2012 -o "$folder/reset_x.vvp" -s reset_x_tb "${defines[@]}" \
  "$here/reset_x_tb.sv" "${sources[@]}" "${models[@]}" tb/macros/*.v > "$folder/build.log" 2>&1 \
  || { grep -v '^.*sorry: constant selects' "$folder/build.log" | tail -n 30; \
       echo "RESET FAIL: the simulation did not build" | tee "$report"; exit 1; }

start=$SECONDS
timeout 3600 vvp -n "$folder/reset_x.vvp" > "$folder/run.log" 2>&1 \
  || { tail -n 30 "$folder/run.log"; echo "RESET FAIL: the simulation did not finish" | tee "$report"; exit 1; }
seconds=$((SECONDS - start))

ports=$(grep -c '^PORT ' "$folder/run.log" || true)
unknown=$(grep -c '^PORT .* FAIL ' "$folder/run.log" || true)
{
  echo "four-state reset, $level, $([ "${GATE:-0}" = 1 ] && echo netlist || echo RTL): ${sources[*]}"
  grep -E '^(PORT|WATCHED)' "$folder/run.log"
  echo "$ports control outputs watched, $unknown unknown after reset, ${seconds} s"
  if [ "$ports" -gt 0 ] && [ "$unknown" -eq 0 ] && grep -q '^WATCHED' "$folder/run.log"; then
    echo "RESET PASS"
  else
    echo "RESET FAIL"
  fi
} | tee "$report"
grep -q '^RESET PASS' "$report"
