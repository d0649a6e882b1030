#!/usr/bin/env bash
# Landing checks, one line each; the last line counts them
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" >"build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name (build/ci/$name.log)"
    tail -n 30 "build/ci/$name.log"
  fi
}

step lock_bench_tile signoff run signoff/rtr_tile.toml --only lock,design,bench --out build/signoff_ci/rtr_tile
step lock_bench_row signoff run signoff/rtr_row.toml --only lock,design,bench --out build/signoff_ci/rtr_row

echo "failed steps: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
