#!/usr/bin/env bash
# Manifest of the hand-off views: every file with its checksum, the stage
# that made it and how, the commit of this checkout, and each level's
# read-back result.
# usage: manifest.sh HANDOFF_DIR LEVEL...
set -euo pipefail
dir=$1
shift

commit=$(git rev-parse HEAD)
if [[ -z $(git status --porcelain) ]]; then clean=true; else clean=false; fi

entries=()
for level in "$@"; do
  [[ -d $dir/$level ]] || continue
  while IFS= read -r file; do
    name=${file#"$dir"/}
    note=$dir/$level/notes/$(basename "$file").txt
    fields='{}'
    if [[ -f $note ]]; then
      fields=$(jq -Rn '[inputs | capture("^(?<key>[a-z]+)=(?<value>.*)$")] | from_entries' < "$note")
    fi
    entries+=("$(jq -n --arg file "$name" --arg level "$level" \
      --argjson bytes "$(stat -c %s "$file")" --arg sha256 "$(sha256sum "$file" | cut -d' ' -f1)" \
      --argjson fields "$fields" '{file: $file, level: $level, bytes: $bytes, sha256: $sha256} + $fields')")
  done < <(find "$dir/$level" -maxdepth 1 -type f | LC_ALL=C sort)
done

results='{}'
for level in "$@"; do
  summary=$dir/check/$level.txt
  if [[ -f $summary ]]; then
    result=$(tail -n 1 "$summary")
  else
    result="not run"
  fi
  results=$(jq --arg level "$level" --arg result "$result" '. + {($level): $result}' <<< "$results")
done

printf '%s\n' "${entries[@]}" | jq -s --arg commit "$commit" --argjson clean "$clean" \
  --arg written "$(date -u +%Y-%m-%dT%H:%MZ)" --argjson readback "$results" \
  '{commit: $commit, clean: $clean, written: $written, readback: $readback, files: .}' > "$dir/manifest.json"

jq -r '"commit \(.commit), clean \(.clean)", (.files[] | "\(.file)  \(.stage // "-")  \(.how // "-")  \(.from // "-")"), (.readback | to_entries[] | "readback \(.key): \(.value)")' \
  "$dir/manifest.json"
