#!/usr/bin/env bash
# GDS from the final DEF: cell and block layouts merged by KLayout
# usage: gds.sh DESIGN DEF OUT WORK "EXTRA_LEFS" "EXTRA_GDS"
set -euo pipefail
design=$1 def=$2 out=$3 work=$4 extra_lefs=$5 extra_gds=$6

mkdir -p "$work"
tags=${KIT_VT_TAGS:-L R SL}
cell_gds=()
for tag in $tags; do
  cell_gds+=("$KIT_DIR/gds/asap7sc7p5t_28_${tag}_220121a.gds")
done

# The technology file names its LEFs relative to the DEF's folder, or the
# GDS loses its vias with only a warning.
cp "$KIT_TECH_LEF" "$work/klayout_tech.lef"
# shellcheck disable=SC2086
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$KIT_DIR/KLayout/asap7.lyt" \
  --output "$work/klayout.lyt" \
  --lef-files "$work/klayout_tech.lef" $KIT_CELL_LEFS $extra_lefs \
  --reference-dir "$(dirname "$def")" \
  --map-files $(ls "$KIT_DIR"/*map 2>/dev/null || true)

# The kit's SRAM macros have no layout of their own.
# shellcheck disable=SC2086
GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name="$design" \
  -rd in_def="$def" \
  -rd in_files="${cell_gds[*]} $extra_gds" \
  -rd seal_file="" \
  -rd out_file="$out" \
  -rd tech_file="$work/klayout.lyt" \
  -rd layer_map="" \
  -r "$FLOW_HOME/util/def2stream.py"
[ -s "$out" ] || { echo "no GDS written"; exit 1; }
