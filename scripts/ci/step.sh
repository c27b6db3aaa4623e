#!/usr/bin/env bash
# Run one CI step into its log and record its result: step.sh STATUS_DIR NAME COMMAND...
set -uo pipefail

status_dir=$1
name=$2
shift 2
log=$(dirname "$status_dir")/logs/$name.log
mkdir -p "$status_dir" "$(dirname "$log")"

start=$SECONDS
"$@" > "$log" 2>&1
code=$?
seconds=$((SECONDS - start))

if [ $code -eq 0 ]; then
  echo "PASS $seconds $log" > "$status_dir/$name"
  echo "ci: $name passed in ${seconds} s"
else
  echo "FAIL $seconds $log" > "$status_dir/$name"
  tail -n 30 "$log"
  echo "ci: $name failed (exit $code) after ${seconds} s, see $log"
fi
exit $code
