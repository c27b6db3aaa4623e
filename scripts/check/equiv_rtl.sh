#!/usr/bin/env bash
# Sequential equivalence of two versions of one RTL module, registers matched by name:
#   scripts/check/equiv_rtl.sh MODULE OLD.sv NEW.sv [PARAMETER=VALUE ...]
# e.g. scripts/check/equiv_rtl.sh rex_skid_buffer <(git show HEAD~1:rtl/top/rex_skid_buffer.sv) \
#        rtl/top/rex_skid_buffer.sv WIDTH=4
set -euo pipefail
module=$1 old=$2 new=$3
shift 3
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

sed "s/\bmodule $module\b/module ${module}_gold/" "$old" > "$work/gold.sv"
sed "s/\bmodule $module\b/module ${module}_gate/" "$new" > "$work/gate.sv"
parameters=""
for setting in "$@"; do
  parameters+=" -G $setting"
done

cat > "$work/equiv.ys" <<SCRIPT
read_slang $work/gold.sv --top ${module}_gold$parameters
read_slang $work/gate.sv --top ${module}_gate$parameters
proc
memory
opt_clean
async2sync
equiv_make ${module}_gold ${module}_gate equiv
hierarchy -top equiv
equiv_simple -seq 5
equiv_induct -seq 5
equiv_status -assert
SCRIPT

if yosys -q -s "$work/equiv.ys"; then
  echo "PASS $module: $new equals $old"
else
  echo "FAIL $module: $new differs from $old"
  exit 1
fi
