#!/bin/bash
cd "$(dirname "$0")/../.."
out=build/targets_faults
mkdir -p $out
lane_def=build/encap_lane/final.def
lane_drop=build/encap_lane/final_
top_def=build/capstan_encap/place.def
source tests/cases/verdict.sh

# expect NAME RULE STATUS DEF LEFS CONFIG DROP runs both checks on a faulty
# layout and wants the exit status and a FAIL of the rule.
expect() {
  local name=$1 rule=$2 want=$3 def=$4 lefs=$5 config=$6 drop=$7
  CHECK_DEF=$def CHECK_CONFIG=$config CHECK_LEFS="$lefs" \
    openroad -no_init -exit scripts/check_floorplan.tcl > $out/$name.floorplan.log 2>&1
  TARGETS_DEF=$def TARGETS_LEFS="$lefs" TARGETS_FLOORPLAN_LOG=$out/$name.floorplan.log TARGETS_IR=$drop \
    openroad -no_init -exit scripts/check_targets.tcl > $out/$name.log 2>&1
  verdict $name $want $? "^(FAIL +$rule |check_targets: cannot read)" $out/$name.log
}

# fault NAME FAULT DEF LEFS SCRIPT writes a faulty layout.
fault() {
  FAULT=$2 FAULT_DEF=$3 FAULT_OUT=$out/$1.def FAULT_LEFS="$4" \
    openroad -no_init -exit $5 > $out/$1.make.log 2>&1
}

for input in $lane_def ${lane_drop}ir.log ${lane_drop}ir_vdd.csv ${lane_drop}ir_vss.csv $top_def; do
  if [ ! -r $input ]; then
    echo "FAIL: $input is missing"
    exit 1
  fi
done

# LANE
for case in slvt:slvt hold:hold_buffers sram:utilization; do
  name=${case%%:*}
  rule=${case##*:}
  if fault $name $name $lane_def "" tests/cases/targets_faults.tcl; then
    expect $name $rule 1 $out/$name.def "" flow/encap_lane/config.mk $lane_drop
  else
    echo "FAIL $name: the faulty layout was not written (see $out/$name.make.log)"
    failed=$((failed + 1))
  fi
done

# A VDD pin 20 mV down, 2.9% of the supply
cp ${lane_drop}ir.log $out/drop_ir.log
cp ${lane_drop}ir_vss.csv $out/drop_ir_vss.csv
awk -F, 'NR == 2 { $6 = "0.680000" } 1' OFS=, ${lane_drop}ir_vdd.csv > $out/drop_ir_vdd.csv
expect drop ir_drop 1 $lane_def "" flow/encap_lane/config.mk $out/drop_

# Drop files that are missing
expect no_drop ir_drop 1 $lane_def "" flow/encap_lane/config.mk $out/missing_

# A layout that is missing
expect no_layout none 2 $out/missing.def "" flow/encap_lane/config.mk $lane_drop

# TOP
if fault keepout keepout $top_def "$TOP_LEFS" tests/cases/floorplan_faults.tcl; then
  expect keepout keepout 1 $out/keepout.def "$TOP_LEFS" flow/capstan_encap/config.mk build/capstan_encap/place_drop_
else
  echo "FAIL keepout: the faulty layout was not written (see $out/keepout.make.log)"
  failed=$((failed + 1))
fi

cases_done
