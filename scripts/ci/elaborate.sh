#!/usr/bin/env bash
# Lint the whole RTL with Verilator at one FLOWS value: elaborate.sh FLOWS [PACKAGE]
# PACKAGE replaces rtl/rex_pkg.sv, which the fault case uses to show that a broken source fails.
set -euo pipefail

flows=$1
package=${2:-rtl/rex_pkg.sv}

files=()
while read -r pattern; do
  for file in $pattern; do
    [ -f "$file" ] || { echo "no file $file"; exit 1; }
    [ "$file" = rtl/rex_pkg.sv ] && file=$package
    files+=("$file")
  done
done < <(jq -r '.files[]' designs/rex_cluster.json)

echo "FLOWS=$flows: ${#files[@]} RTL files"
verilator --lint-only -Wall --top-module rex_cluster -DREX_FLOWS="$flows" \
  "${files[@]}" tb/macros/*.v
echo "FLOWS=$flows: elaborated"
