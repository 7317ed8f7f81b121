# ----------------------------------------------------------------
# steps.sh : step runner and summary of the check scripts
# ----------------------------------------------------------------
passed=0
failed=0
failures=()

# Each step runs to the end, and the summary counts them.
step() {
  local name=$1
  shift
  echo "==== $name"
  local start=$(date +%s)
  if "$@"; then
    passed=$((passed + 1))
    echo "==== $name: passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "==== $name: FAILED in $(( $(date +%s) - start )) s"
  fi
}

summary() {
  echo
  for name in "${failures[@]}"; do
    echo "failed: $name"
  done
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
