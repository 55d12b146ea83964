#!/bin/bash
# Writes faulty copies of the top's final netlist and runs the clock report
# on each; every one must make the report fail.
cd "$(dirname "$0")/../.."
out=build/capstan_encap/clock_faults
netlist=build/capstan_encap/final.v
mkdir -p $out
if [ ! -r $netlist ]; then
  echo "FAIL $netlist is missing"
  exit 1
fi

# cut: lane 2's clock pin hangs on a net that nothing drives.
# late: lane 2's clock pin hangs on a leaf net of the top's tree, behind all
# its levels.
python3 - $netlist $out <<'PYTHON'
import re, sys
netlist, out = sys.argv[1], sys.argv[2]
text = open(netlist).read()
lane = re.search(r"encap_lane\s+u_lane2\s*\((.*?)\);", text, re.S)
clock = re.search(r"\.clk\(([^)]*)\)", lane.group(1))
leaf = re.search(r"SDFHx\d_ASAP7_75t_\w+\s+\S+\s*\([^;]*?\.CLK\(([^)]*)\)", text, re.S)
if not lane or not clock or not leaf:
    sys.exit("clock_report_faults: no lane 2 clock pin or register clock pin in the netlist")
start, end = lane.start(1) + clock.start(1), lane.start(1) + clock.end(1)
header = re.search(r"^module capstan_encap\b[^;]*;", text, re.M | re.S)
cut = text[:start] + "clock_cut" + text[end:]
cut = cut[:header.end()] + "\n  wire clock_cut;" + cut[header.end():]
open(f"{out}/cut.v", "w").write(cut)
open(f"{out}/late.v", "w").write(text[:start] + leaf.group(1).strip() + text[end:])
PYTHON
[ $? -eq 0 ] || exit 1

# short: the final netlist against a total insertion of 640 ps, which leaves
# the latest root of the top less than its registers take below it.
cp $netlist $out/short.v
limits="tap_spread 15 pin_to_tap 324 tap_to_register 326 insertion 640 skew 120 level_skew 60"

passed=0
failed=0
for case in cut:"can't be read|no clock arrival" late:"tap spread .* over the limit" short:"root to register .* over the limit"; do
  name=${case%%:*}
  expected=${case#*:}
  extra=()
  [ $name = short ] && extra=(CLOCK_LIMITS="$limits")
  make --no-print-directory -s clock-report-case CLOCK_CASE_NETLIST=$out/$name.v \
    CLOCK_CASE_REPORT=$out/$name.txt CLOCK_CASE_LOG=$out/$name.log "${extra[@]}" > /dev/null 2>&1
  status=$?
  if [ $status -ne 0 ] && grep -Eq "^FAIL .*($expected)" $out/$name.log; then
    echo "PASS $name: $(grep -E "^FAIL .*($expected)" $out/$name.log | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name: the report exited $status without the expected failure (see $out/$name.log)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
