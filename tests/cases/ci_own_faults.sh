#!/bin/bash
# Runs scripts/ci_own.py on faulty results and pending rows. The cases
# listed and drop_listed must pass CI, every other one must fail it, each with
# the line named.
cd "$(dirname "$0")/../.."
out=build/ci_own_faults
rm -rf $out
mkdir -p $out

source tests/cases/verdict.sh

# expect NAME STATUS PATTERN CHECK PENDING [OPTIONS] -- COMMAND runs the
# comparison of one check.
expect() {
  local name=$1 want=$2 pattern=$3 check=$4 rows=$5
  shift 5
  printf '%b' "$rows" > $out/$name.pending
  python3 scripts/ci_own.py $check --items $out/items/$name --pending $out/$name.pending "$@" > $out/$name.log 2>&1
  verdict $name $want $? "$pattern" $out/$name.log
}

# write NAME PART STATUS LINES... is a check that writes one items file.
write() {
  local name=$1 part=$2 status=$3
  shift 3
  echo "mkdir -p $out/items/$name && printf '%b' '$(printf '%s\n' "$@")\nend\n' > $out/items/$name/$part.tsv; exit $status"
}

# ONE CHECK, MADE UP
slack='setup/func_SS\tFAIL\t-29.4\tmin\t0\tps'
row='fake:setup/func_SS    -29.4 ps on 64 ends\n'

expect listed 0 "^CI PASS fake" fake "$row" -- sh -c "$(write listed fake 1 "$slack")"
expect unlisted 1 "setup/func_SS: FAIL -29.4 ps, at least 0 ps, not listed" fake "" -- sh -c "$(write unlisted fake 1 "$slack")"
expect worse_slack 1 "worse than the listed -29.4 ps" fake "$row" \
  -- sh -c "$(write worse_slack fake 1 'setup/func_SS\tFAIL\t-29.5\tmin\t0\tps')"
expect worse_share 1 "worse than the listed 13.27%" fake 'fake:hold_buffers    13.27% of cell area\n' \
  -- sh -c "$(write worse_share fake 1 'hold_buffers\tFAIL\t13.28\tmax\t7\t%')"
expect no_figure 1 "starts with neither a figure nor fails" fake 'fake:setup/func_SS    setup at SS -29.4 ps\n' \
  -- sh -c "$(write no_figure fake 1 "$slack")"
expect figure_kind 1 "the row gives no figure and the item has one" fake 'fake:setup/func_SS    fails at SS\n' \
  -- sh -c "$(write figure_kind fake 1 "$slack")"
expect whole_check 1 "the row names no item" fake 'fake    every failure\n' -- sh -c "$(write whole_check fake 1 "$slack")"
expect error_item 1 "fake:ir_drop: could not be judged" fake 'fake:ir_drop    fails\n' \
  -- sh -c "$(write error_item fake 1 'ir_drop\tERROR\t-\t-\t-\t')"
expect stale_row 1 "listed, but nothing fails under it" fake "$row" \
  -- sh -c "$(write stale_row fake 0 'setup/func_SS\tPASS\t1.2\tmin\t0\tps')"
expect unknown_row 1 "listed, but the check has no such item" fake "${row}fake:setup/func_FF    -1.0 ps\n" \
  -- sh -c "$(write unknown_row fake 1 "$slack")"
expect twice 1 "the key fake:setup/func_SS stands twice" fake "${row}fake:setup/func_SS    -35.0 ps\n" \
  -- sh -c "$(write twice fake 1 "$slack")"

# CHECKS THAT COULD NOT RUN, MADE UP
expect no_items 1 "no items from fake, so it could not run" fake "" -- sh -c "exit 2"
expect part_missing 1 "no items from shift_SS" fake "$row" --parts "func_SS shift_SS" \
  -- sh -c "$(write part_missing func_SS 1 "$slack")"
expect truncated 1 "no closing line end" fake "" \
  -- sh -c "mkdir -p $out/items/truncated && printf 'slvt\tPASS\t0.0\tmax\t32\t%%\n' > $out/items/truncated/fake.tsv; exit 0"
expect no_number 1 "the figure is no number" fake "$row" \
  -- sh -c "$(write no_number fake 1 'setup/func_SS\tFAIL\tnan\tmin\t0\tps')"
expect exit_only 1 "exit 1 and no failed item" fake "" -- sh -c "$(write exit_only fake 1 'slvt\tPASS\t0.0\tmax\t32\t%')"
expect timeout 1 "stopped after 2 s" fake "" --timeout 2 -- sh -c "sleep 30"

# THE TARGET CHECK ON A LANE WHOSE DROP IS TOO LARGE
# A VDD pin 20 mV down, 2.86% of the supply, as in tests/cases/targets_faults.sh.
lane_def=build/encap_lane/final.def
lane_drop=build/encap_lane/final_
for input in $lane_def ${lane_drop}ir.log ${lane_drop}ir_vdd.csv ${lane_drop}ir_vss.csv; do
  if [ ! -r $input ]; then
    echo "FAIL: $input is missing"
    exit 1
  fi
done
cp ${lane_drop}ir.log $out/drop_ir.log
cp ${lane_drop}ir_vss.csv $out/drop_ir_vss.csv
awk -F, 'NR == 2 { $6 = "0.680000" } 1' OFS=, ${lane_drop}ir_vdd.csv > $out/drop_ir_vdd.csv
CHECK_DEF=$lane_def CHECK_CONFIG=flow/encap_lane/config.mk \
  openroad -no_init -exit scripts/check_floorplan.tcl > $out/lane_floorplan.log 2>&1

# targets DROP PREFIX DEF runs the lane's target check into the items folder
# of CASE.
targets() {
  echo "mkdir -p $out/items/$1 && CHECK_ITEMS=$out/items/$1/targets-lane.tsv TARGETS_DEF=$3 \
    TARGETS_FLOORPLAN_LOG=$out/lane_floorplan.log TARGETS_IR=$2 openroad -no_init -exit scripts/check_targets.tcl"
}
expect drop_listed 0 "^CI PASS targets-lane" targets-lane 'targets-lane:ir_drop    2.86% with a pin 20 mV down\n' \
  -- sh -c "$(targets drop_listed $out/drop_ $lane_def)"
expect drop_unlisted 1 "targets-lane:ir_drop: FAIL 2.86%, at most 1%, not listed" targets-lane "" \
  -- sh -c "$(targets drop_unlisted $out/drop_ $lane_def)"
expect drop_worse 1 "targets-lane:ir_drop: FAIL 2.86%, at most 1%, worse than the listed 2.5%" targets-lane \
  'targets-lane:ir_drop    2.50% with a pin 17 mV down\n' -- sh -c "$(targets drop_worse $out/drop_ $lane_def)"
expect drop_missing 1 "targets-lane:ir_drop: could not be judged" targets-lane 'targets-lane:ir_drop    fails\n' \
  -- sh -c "$(targets drop_missing $out/missing_ $lane_def)"
expect layout_missing 1 "no items from targets-lane, so it could not run" targets-lane "" \
  -- sh -c "$(targets layout_missing $lane_drop $out/missing.def)"

# FLAT TIMING WITHOUT THE LANE'S PARASITICS
# The case is named after the check, whose items make writes into
# CHECK_ITEMS/flat-timing.
expect flat-timing 1 "no items from func_SS, so it could not run" flat-timing "" --parts "func_SS shift_SS func_FF shift_FF" \
  -- make --no-print-directory flat-timing FLAT_LANE_SPEF=$out/missing.spef CHECK_ITEMS=$out/items

cases_done
