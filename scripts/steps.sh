# Step runner shared by the landing and sign-off scripts: each step's output
# goes to build/<folder>/<name>.log and its verdict to <name>.result, a
# failure shows its tail, and the summary counts the steps. Steps may run in
# background groups, so the verdicts are kept in files, not variables.
step_folder=${step_folder:-build/ci}
rm -rf "$step_folder"
mkdir -p "$step_folder"
steps_started=$(date +%s)

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "=== $name"
  echo "$name" >> "$step_folder/steps.list"
  if "$@" >"$step_folder/$name.log" 2>&1; then
    echo "PASS $(( $(date +%s) - start ))" > "$step_folder/$name.result"
    echo "PASS $name ($(( $(date +%s) - start )) s)"
  else
    echo "FAIL $(( $(date +%s) - start ))" > "$step_folder/$name.result"
    echo "FAIL $name ($(( $(date +%s) - start )) s, $step_folder/$name.log)"
    tail -n 30 "$step_folder/$name.log"
  fi
}

# A step that left no verdict (a killed group) counts as failed.
summary() {
  local passed=0 failed=0 failures=() name verdict
  while read -r name; do
    verdict=$(cut -d' ' -f1 "$step_folder/$name.result" 2>/dev/null)
    if [ "$verdict" = PASS ]; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
  done < <(sort -u "$step_folder/steps.list" 2>/dev/null)
  echo "failed steps: ${failures[*]:-none}"
  echo "$1: $passed passed, $failed failed in $(( $(date +%s) - steps_started )) s"
  [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
}
