#!/bin/bash
# stamp.sh STAMP FILE... < SETTINGS
# Rewrites STAMP only when the checksum of the files and of the settings
# text on standard input changes, so that make redoes a stage on content.
set -euo pipefail
stamp=$1
shift

for file in "$@"; do
  [[ -f $file ]] || { echo "stamp: missing input $file" >&2; exit 1; }
done

sum=$( {
  LC_ALL=C sort
  for file in "$@"; do
    echo "== $file"
    cat "$file"
  done
} | sha256sum | cut -d' ' -f1)

if [[ -f $stamp && $(cat "$stamp") == "$sum" ]]; then
  exit 0
fi
mkdir -p "$(dirname "$stamp")"
echo "$sum" > "$stamp"
echo "stamp: $(basename "$stamp") changed"
