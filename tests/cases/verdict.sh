passed=0
failed=0

# verdict NAME WANT STATUS PATTERN LOG counts a case as passed when it exited
# with WANT and its log has a line matching PATTERN.
verdict() {
  local name=$1 want=$2 status=$3 pattern=$4 log=$5
  local line
  line=$(grep -E "$pattern" $log | head -1)
  if [ $status -eq $want ] && [ -n "$line" ]; then
    echo "PASS $name: exit $status, $line"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, no line matching '$pattern' (see $log)"
    failed=$((failed + 1))
  fi
}

# cases_done prints the count and fails if any case failed.
cases_done() {
  echo "$passed passed, $failed failed"
  [ $failed -eq 0 ]
}
