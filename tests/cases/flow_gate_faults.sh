#!/bin/bash
# Runs the legality gate on faulty copies of the routed lane's and top's
# reports. The case wns_listed must pass the gate, every other one must fail
# it, each with the line named.
cd "$(dirname "$0")/../.."
out=build/ci/gate_faults
rm -rf $out
mkdir -p $out

source tests/cases/verdict.sh

# expect NAME STATUS PATTERN LEVEL PENDING GATE SUMMARY DRC runs the gate.
expect() {
  local name=$1 want=$2 pattern=$3 level=$4 rows=$5 gate=$6 summary=$7 drc=$8
  python3 scripts/flow_gate.py $level --gate $gate --summary $summary --routed --drc $drc --pending $rows \
    > $out/$name.log 2>&1
  verdict $name $want $? "$pattern" $out/$name.log
}

lane_gate=build/ci/encap_lane.gate
lane_summary=build/encap_lane/summary_final.rpt
lane_drc=build/encap_lane/eco_drc.rpt
top_gate=build/ci/capstan_encap.gate
top_summary=build/capstan_encap/summary_final.rpt
top_drc=build/capstan_encap/eco_drc.rpt
for input in $lane_gate $lane_summary $lane_drc $top_gate $top_summary $top_drc; do
  if [ ! -r $input ]; then
    echo "FAIL: $input is missing"
    exit 1
  fi
done

# summary NAME KEY VALUE writes a copy of the lane's summary with one line
# set, or left out where VALUE is empty.
summary() {
  awk -v key=$2 -v value="$3" '$1 == key { if (value != "") print key, value; next } 1' $lane_summary > $out/$1.rpt
}

# THE TOP AGAINST THE PROJECT'S ROWS
awk '$1 == "setup_wns_ps" { print $1, "-300.0"; next } 1' $top_summary > $out/top_wns.rpt
expect top_wns 1 "gate-capstan_encap:setup_wns_ps: FAIL -300 ps, at least 0 ps, worse than the listed -20 ps" \
  capstan_encap signoff/pending $top_gate $out/top_wns.rpt $top_drc

# THE LANE AGAINST ROWS OF ITS OWN
printf 'gate-encap_lane:setup_wns_ps        -5.0 ps listed here\n' > $out/wns.pending
summary wns_listed setup_wns_ps -5.0
expect wns_listed 0 "^FLOW GATE PASS encap_lane" encap_lane $out/wns.pending $lane_gate $out/wns_listed.rpt $lane_drc
summary wns_worse setup_wns_ps -5.1
expect wns_worse 1 "setup_wns_ps: FAIL -5.1 ps, at least 0 ps, worse than the listed -5 ps" \
  encap_lane $out/wns.pending $lane_gate $out/wns_worse.rpt $lane_drc
summary hold_unlisted hold_wns_ps -1.0
expect hold_unlisted 1 "hold_wns_ps: FAIL -1 ps, at least 0 ps, not listed" \
  encap_lane $out/wns.pending $lane_gate $out/hold_unlisted.rpt $lane_drc

printf 'gate-encap_lane:unplaced_instances  2 cells listed here\n' > $out/unplaced.pending
awk '$1 == "unplaced_instances" { print $1, 3; next } 1' $lane_gate > $out/unplaced.gate
expect unplaced_worse 1 "unplaced_instances: FAIL 3, at most 0, worse than the listed 2" \
  encap_lane $out/unplaced.pending $out/unplaced.gate $lane_summary $lane_drc
expect router_drc 1 "router_drc: FAIL 1, at most 0, not listed" \
  encap_lane signoff/pending $lane_gate $lane_summary tests/cases/router_drc_short.rpt

# REPORTS THAT CAN'T BE READ
summary unparsed setup_wns_ps n/a
expect unparsed 1 "setup_wns_ps: could not be judged" encap_lane $out/wns.pending $lane_gate $out/unparsed.rpt $lane_drc
summary no_number setup_wns_ps nan
expect no_number 1 "setup_wns_ps: could not be judged" encap_lane $out/wns.pending $lane_gate $out/no_number.rpt $lane_drc
summary no_line hold_wns_ps ""
expect no_line 1 "hold_wns_ps: could not be judged" encap_lane signoff/pending $lane_gate $out/no_line.rpt $lane_drc
expect no_summary 1 "summary file $out/missing.rpt is missing" \
  encap_lane signoff/pending $lane_gate $out/missing.rpt $lane_drc
expect no_drc 1 "violation report $out/missing.rpt is missing" \
  encap_lane signoff/pending $lane_gate $lane_summary $out/missing.rpt

cases_done
