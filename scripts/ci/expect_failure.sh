#!/usr/bin/env bash
# Pass only when the command fails and prints the expected text: expect_failure.sh TEXT COMMAND...
set -uo pipefail

text=$1
shift
output=$("$@" 2>&1)
code=$?
printf '%s\n' "$output"

if [ $code -eq 0 ]; then
  echo "expected a failure, and the command passed"
  exit 1
fi
if ! grep -qF -- "$text" <<< "$output"; then
  echo "the command failed (exit $code), but without '$text'"
  exit 1
fi
echo "failed as expected (exit $code, '$text')"
