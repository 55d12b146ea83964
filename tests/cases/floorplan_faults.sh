#!/bin/bash
cd "$(dirname "$0")/../.."
out=build/capstan_encap/faults
mkdir -p $out
views=build/capstan_encap/views
top_lefs="$views/encap_lane.lef $views/tunnel_table.lef"

passed=0
failed=0
for case in keepout:keepout keepout_wire:keepout pin:ingress_side channel:channels sram:sram_orientation layer:wire_layers chain:scan_chains; do
  fault=${case%%:*}
  rule=${case##*:}
  if [ $fault = sram ] || [ $fault = layer ] || [ $fault = chain ]; then
    def=build/encap_lane/place.def config=flow/encap_lane/config.mk lefs=""
  else
    def=build/capstan_encap/place.def config=flow/capstan_encap/config.mk lefs=$top_lefs
  fi
  if [ ! -r $def ]; then
    echo "FAIL $fault: $def is missing"
    failed=$((failed + 1))
    continue
  fi
  FAULT=$fault FAULT_DEF=$def FAULT_OUT=$out/$fault.def FAULT_LEFS="$lefs" \
    openroad -no_init -exit tests/cases/floorplan_faults.tcl > $out/$fault.make.log 2>&1
  if [ $? -ne 0 ]; then
    echo "FAIL $fault: the faulty layout was not written (see $out/$fault.make.log)"
    failed=$((failed + 1))
    continue
  fi
  CHECK_DEF=$out/$fault.def CHECK_CONFIG=$config CHECK_LEFS="$lefs" \
    openroad -no_init -exit scripts/check_floorplan.tcl > $out/$fault.check.log 2>&1
  status=$?
  if [ $status -eq 1 ] && grep -q "^FAIL  *$rule " $out/$fault.check.log; then
    echo "PASS $fault: $(grep "^FAIL  *$rule " $out/$fault.check.log | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $fault: check exited $status without a FAIL of $rule (see $out/$fault.check.log)"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
