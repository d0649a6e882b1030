# Step runner shared by the landing and sign-off scripts: each step's output
# goes to build/<folder>/<name>.log, a failure shows its tail, and the
# summary line counts the steps.
step_folder=${step_folder:-build/ci}
mkdir -p "$step_folder"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@" >"$step_folder/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($step_folder/$name.log)"
    tail -n 30 "$step_folder/$name.log"
  fi
}

summary() {
  echo "failed steps: ${failures[*]:-none}"
  echo "$1: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
