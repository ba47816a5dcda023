# check and verdict, shared by tests/run_ci.sh and tests/run_signoff.sh
# A check that cannot run counts as failed.

# Each check leaves NAME.log and NAME.verdict ("pass SECONDS" or "FAIL
# SECONDS") in CHECK_LOGS, and its name in checks.list when it starts, so
# that checks in background jobs are still counted by summary.
rm -f "${CHECK_LOGS}"/*.verdict
: >"${CHECK_LOGS}/checks.list"
run_start=$SECONDS

check() {
  local name="$1"
  shift
  local log="${CHECK_LOGS}/${name}.log"
  local start=$SECONDS
  local result=FAIL
  echo "$name" >>"${CHECK_LOGS}/checks.list"
  if "$@" >"$log" 2>&1; then
    result=pass
  fi
  echo "${result} $((SECONDS - start))" >"${CHECK_LOGS}/${name}.verdict"
  echo "${result}  ${name}  ($((SECONDS - start)) s)"
}

# a check that reads what an earlier one built fails unrun when that one failed
check_after() {
  local needed="$1"
  shift
  if [ "$(cut -d ' ' -f 1 "${CHECK_LOGS}/${needed}.verdict" 2>/dev/null)" = pass ]; then
    check "$@"
  else
    check "$1" not_run "$needed"
  fi
}

not_run() {
  echo "not run: $1 failed"
  return 1
}

# signoff exits 0 on OPEN and PARTIAL; its verdict line says which
verdict() {
  local expected="$1"
  shift
  local output
  output="$("$@" 2>&1)"
  local status=$?
  echo "$output"
  [ "$status" -eq 0 ] && grep -q "^SIGNOFF ${expected} " <<<"$output"
}

# every check in the order started, with its time, then the tails of the failed logs
summary() {
  local passed=0
  local failed=0
  local total=0
  local failures=()
  local name result seconds
  echo
  while read -r name; do
    read -r result seconds 2>/dev/null <"${CHECK_LOGS}/${name}.verdict" || {
      result=FAIL
      seconds=0
    }
    if [ "$result" = pass ]; then
      passed=$((passed + 1))
    else
      result=FAIL
      failed=$((failed + 1))
      failures+=("$name")
    fi
    total=$((total + seconds))
    printf '%-5s %-22s %6d s\n' "$result" "$name" "$seconds"
  done <"${CHECK_LOGS}/checks.list"
  echo "checks ${total} s in all, run $((SECONDS - run_start)) s"

  for name in "${failures[@]}"; do
    echo
    echo "FAIL  ${name}, log ${CHECK_LOGS}/${name}.log:"
    tail -n 25 "${CHECK_LOGS}/${name}.log" | sed 's/^/    /'
  done

  echo
  if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
  fi
  echo "${passed} passed, ${failed} failed"
  [ "$failed" -eq 0 ]
}
