#!/usr/bin/env bash
# Table of the CI steps; fails when a step failed or left no result
set -uo pipefail

status_dir=$1
shift
failed=0
passes=0
misses=0

printf '\n%-28s %-6s %8s  %s\n' step result seconds log
for name in "$@"; do
  if [ -f "$status_dir/$name" ]; then
    read -r result seconds log < "$status_dir/$name"
  else
    result=MISSING seconds=- log=-
  fi
  printf '%-28s %-6s %8s  %s\n' "$name" "$result" "$seconds" "$log"
  if [ "$result" = PASS ]; then
    passes=$((passes + 1))
  else
    misses=$((misses + 1))
    failed=1
  fi
done

echo "ci: $passes passed, $misses failed"

if [ $failed -eq 0 ]; then
  echo "CI PASS"
else
  echo "CI FAIL"
fi
exit $failed
