#!/usr/bin/env bash
# The memories' power-free Liberty copies time as the kit's files do.
# macro_lib_timing.sh ODB SDC COPY_DIR OUT_DIR
# Reports timing into and out of one instance of each memory with the kit's
# Liberty and with the copies in COPY_DIR (flow/common/macro_lib.py), and fails
# unless the timing lines are identical, every memory has paths both ways, and
# the power lines differ (the copies carry no power).
set -euo pipefail
odb=$1 sdc=$2 copies=$3 out=$4
mkdir -p "$out"
kit_libs=$KIT_MACRO_LIBS
copy_libs=$(for lib in $KIT_MACRO_LIBS; do echo "$copies/$(basename "$lib")"; done | tr '\n' ' ')
for lib in $copy_libs; do [ -s "$lib" ] || { echo "FAIL: no copy $lib"; exit 1; }; done
for side in kit copy; do
  libs=$kit_libs; [ $side = copy ] && libs=$copy_libs
  ODB=$odb SDC=$sdc MACRO_LIBS="$libs" REPORT=$out/$side.rpt \
    openroad -no_init -no_splash -threads 1 -exit scripts/check/macro_lib_timing.tcl > "$out/$side.log" 2>&1 \
    || { echo "FAIL: the $side run stopped, see $out/$side.log"; exit 1; }
done
cp "$out/kit.rpt" "$out/kit.timing"
cp "$out/copy.rpt" "$out/copy.timing"
masters=$(grep -c '^== ' "$out/kit.rpt")
paths=$(grep -c 'slack (' "$out/kit.timing" || true)
if [ "$masters" -eq 0 ] || [ "$paths" -lt $((masters * 2)) ]; then
  echo "FAIL: $masters memories and $paths paths in $out/kit.rpt"
  exit 1
fi
if ! diff -q "$out/kit.timing" "$out/copy.timing" > /dev/null; then
  echo "FAIL: timing differs between the kit's Liberty and the copies:"
  diff "$out/kit.timing" "$out/copy.timing" | head -20
  exit 1
fi
if [ ! -s "$out/kit.rpt.power" ] || diff -q "$out/kit.rpt.power" "$out/copy.rpt.power" > /dev/null; then
  echo "FAIL: the power lines are the same with the copies, so they still carry power"
  exit 1
fi
echo "PASS: $masters memories, $paths timing paths identical with the kit's Liberty and the power-free copies; the copies' instance power differs ($out)"
