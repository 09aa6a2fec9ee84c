# counted checks for ci_checks.sh and signoff_all.sh: check NAME COMMAND...
passed=0
failed=0
failures=()

check() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

summary() {
  for name in "${failures[@]}"; do
    echo "failed: $name"
  done
  echo "$1: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
}
