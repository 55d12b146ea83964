#!/bin/bash
cd "$(dirname "$0")/../.."
out=${FLAT_FAULTS:-build/flat/faults}
mkdir -p $out

passed=0
failed=0

# expect NAME PATTERN STATUS LOG wants a failed session and a line of its log.
# make stops with 2 on any failed session, so the log tells a read failure
# from a miss.
expect() {
  local name=$1 pattern=$2 status=$3 log=$4
  local line
  line=$(grep -E "$pattern" $log | head -1)
  if [ $status -ne 0 ] && [ -n "$line" ]; then
    echo "PASS $name: exit $status, $line"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, no line matching '$pattern' (see $log)"
    failed=$((failed + 1))
  fi
}

# A top SPEF cut off halfway
lines=$(wc -l < $FLAT_TOP_SPEF)
head -n $((lines / 2)) $FLAT_TOP_SPEF > $out/truncated.spef
make --no-print-directory flat-session FLAT_MODE=func FLAT_CORNER=FF FLAT_OUT=$out/truncated FLAT_TOP_SPEF=$out/truncated.spef
expect truncated "^flat_timing: cannot read" $? $out/truncated/func_FF.log

# The lanes' clock nets at twenty times their capacitance, so that the lanes'
# registers are clocked late and paths into them miss hold
python3 tests/cases/spef_scale.py build/encap_lane/final.spef $out/late_clock.spef --nets '^clknet_' --factor 20
make --no-print-directory flat-session FLAT_MODE=func FLAT_CORNER=FF FLAT_OUT=$out/late_clock FLAT_LANE_SPEF=$out/late_clock.spef
expect late_clock "^FAIL +hold/table_to_lane/" $? $out/late_clock/func_FF.log

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
