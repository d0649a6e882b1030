#!/bin/bash
# Power-up sweep from random start states: each seed in each reset order
set -u

usage="usage: random_start_sweep.sh BENCH LOG_DIR [SEEDS] [JOBS] [TIMEOUT_S]"
bench=${1:?$usage}
log_dir=${2:?$usage}
seeds=${3:-36}
jobs=${4:-4}
timeout_s=${5:-60}

# The core reset ends 0 to 15 core cycles after the ring reset, or 0 to 33
# before it, where the two still overlap. A core release up to four ring
# cycles ahead covers both synchronizers, the reload request and the update
# that answers it.
ring_first_offsets=16
core_first_offsets=34

if [ ! -x "$bench" ]; then
  echo "random-start sweep: no bench at $bench"
  exit 1
fi
rm -rf "$log_dir"
mkdir -p "$log_dir"

run_one() {
  local seed=$1 order=$2 offset=$3
  local log=$log_dir/$order.$seed.log
  local start status last verdict
  start=$(date +%s.%N)
  timeout "$timeout_s" "$bench" +verilator+rand+reset+2 +verilator+seed+"$seed" +test=power_up +seed="$seed" \
    +reset_order="$order" +reset_offset="$offset" +period_ns=0.952 > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -1)
  if [ $status -eq 124 ]; then
    verdict="FAIL time-out after $timeout_s s"
  elif [ $status -ne 0 ]; then
    verdict="FAIL exit $status"
  elif [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$log"; then
    verdict="FAIL $(grep -m1 'BENCH FAIL' "$log" | cut -c1-160)"
  else
    verdict="pass"
  fi
  printf 'seed %2d %-10s offset %2d  %5.1f s  %s\n' "$seed" "$order" "$offset" \
    "$(echo "$(date +%s.%N) - $start" | bc)" "$verdict" > "$log_dir/$order.$seed.result"
}

# at most jobs runs at a time, each on one thread
for seed in $(seq 1 "$seeds"); do
  for order in ring_first core_first; do
    if [ $order = ring_first ]; then offset=$(( (seed - 1) % ring_first_offsets ));
    else offset=$(( (seed - 1) % core_first_offsets )); fi
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do wait -n; done
    run_one "$seed" "$order" "$offset" &
  done
done
wait

passed=0
failed=0
for seed in $(seq 1 "$seeds"); do
  for order in ring_first core_first; do
    result=$log_dir/$order.$seed.result
    if [ -s "$result" ]; then
      cat "$result"
    else
      echo "seed $seed $order: FAIL no result"
    fi
    if [ -s "$result" ] && grep -q ' pass$' "$result"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
    fi
  done
done

echo "random-start sweep: $passed passed, $failed failed"
if [ $failed -eq 0 ] && [ $passed -eq $((2 * seeds)) ] && [ "$passed" -gt 0 ]; then
  echo "RANDOM START PASS"
else
  echo "RANDOM START FAIL (logs in $log_dir)"
  exit 1
fi
