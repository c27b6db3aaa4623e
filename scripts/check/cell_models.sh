#!/usr/bin/env bash
# Gather simulation models of the kit's cells in every threshold flavour into one file: cell_models.sh OUTPUT
set -euo pipefail

output=$1
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
here=$(dirname "$0")
mkdir -p "$(dirname "$output")"

# Combinational and physical cells from the kit, without its UDP tables;
# sequential cells from our own models
rvt=$(mktemp)
trap 'rm -f "$rvt"' EXIT
for group in AO OA SIMPLE INVBUF; do
  file=$(ls "$kit"/asap7sc7p5t_${group}_RVT_TT_*.v)
  sed -e '/^primitive/,/^endprimitive/d' "$file"
done > "$rvt"
cat "$kit/empty.v" "$here/sequential_cells.v" >> "$rvt"

# The kit ships RVT models only; the other flavours have the same functions
: > "$output"
for flavour in R L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$rvt" >> "$output"
done
echo "cell models: $(grep -c '^module' "$output") modules in $output"
