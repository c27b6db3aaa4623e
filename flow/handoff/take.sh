#!/usr/bin/env bash
# One hand-off file: the flow's own copy when it is at least as new as the
# stage database, otherwise the generator's output, with its log in logs/.
# usage: take.sh OUT DATABASE SOURCE STAGE SCRIPT -- GENERATOR...
set -euo pipefail
out=$1 database=$2 source=$3 stage=$4 script=$5
shift 5
[[ ${1:-} == -- ]] && shift

notes=$(dirname "$out")/notes
mkdir -p "$notes"
note=$notes/$(basename "$out").txt
rm -f "$out" "$note"

if [[ -n $source && -f $source && ! $source -ot $database ]]; then
  cp "$source" "$out"
  printf 'stage=%s\nhow=copied\nfrom=%s\nmade=%s\n' "$stage" "$source" \
    "$(date -u -r "$source" +%Y-%m-%dT%H:%MZ)" > "$note"
  echo "handoff: $out copied from $source"
  exit 0
fi

if [[ $# -eq 0 ]]; then
  echo "handoff: $out has no source (${source:-none}) and no generator" >&2
  exit 1
fi
log=$(dirname "$out")/logs/$(basename "$out").log
mkdir -p "$(dirname "$log")"
if ! "$@" > "$log" 2>&1; then
  tail -n 30 "$log"
  echo "handoff: $out failed, see $log" >&2
  rm -f "$out"
  exit 1
fi
[[ -s $out ]] || { echo "handoff: $out was not written, see $log" >&2; exit 1; }
printf 'stage=%s\nhow=written\nfrom=%s\nby=%s\nmade=%s\n' "$stage" "$database" "$script" \
  "$(date -u +%Y-%m-%dT%H:%MZ)" > "$note"
echo "handoff: $out written"
