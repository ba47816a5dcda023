# check and verdict, shared by tests/run_ci.sh and tests/run_signoff.sh
# A check that cannot run counts as failed.
passed=0
failed=0
failures=()

check() {
  local name="$1"
  shift
  local log="${CHECK_LOGS}/${name}.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  ${name}  ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL  ${name}  ($((SECONDS - start)) s), log ${log}:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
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

summary() {
  echo
  if [ ${#failures[@]} -gt 0 ]; then
    echo "failed: ${failures[*]}"
  fi
  echo "${passed} passed, ${failed} failed"
  [ "$failed" -eq 0 ]
}
