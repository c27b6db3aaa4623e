#!/usr/bin/env bash
# Bench runs of tb/run_bench.sh with the probes inside the design: bench_probes.sh CORES
set -uo pipefail

cores=$1

output=$(THREADS=$cores bash tb/run_bench.sh 2>&1)
code=$?
printf '%s\n' "$output"
if [ $code -ne 0 ]; then
  echo "bench failed (exit $code)"
  exit 1
fi

# A build without REX_BENCH_PROBES passes every run and checks nothing inside the design, so each run
# must have printed the step-interval monitor's figure.
runs=$(grep -c '^test=' <<< "$output")
probed=$(grep -c '^ *FIGURE step_interval_worst ' <<< "$output")
if [ "$runs" -eq 0 ] || [ "$probed" -ne "$runs" ]; then
  echo "$probed of $runs runs printed FIGURE step_interval_worst, so the probes were not built into the bench"
  exit 1
fi
misses=$(grep -c '^test=.* MISS, listed in signoff/pending' <<< "$output")
echo "$((runs - misses)) runs passed and $misses listed misses failed, with the probes"
