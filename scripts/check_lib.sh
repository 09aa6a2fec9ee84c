# counted checks for ci_checks.sh and signoff_all.sh: check NAME COMMAND...
# A check that fails while signoff/pending has a row under its name counts as
# pending, and one that passes with such a row fails, so that the row goes.
passed=0
pending=0
failed=0
failures=()
pending_file=${PENDING_FILE:-signoff/pending}

pending_reason() {
  [ -f "$pending_file" ] || return 0
  awk -v key="$1" '$1 == key { sub(/^[^ ]+ +/, ""); print; exit }' "$pending_file"
}

check() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  local reason
  reason=$(pending_reason "$name")
  if "$@"; then
    if [ -n "$reason" ]; then
      failed=$((failed + 1))
      failures+=("$name (passed, but signoff/pending still lists it)")
      echo "=== $name passed in $((SECONDS - start)) s, but signoff/pending still lists it"
    else
      passed=$((passed + 1))
      echo "=== $name passed in $((SECONDS - start)) s"
    fi
  elif [ -n "$reason" ]; then
    pending=$((pending + 1))
    echo "=== $name FAILED in $((SECONDS - start)) s, pending: $reason"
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
  echo "$1: $passed passed, $pending pending, $failed failed"
  [ "$failed" -eq 0 ]
}
