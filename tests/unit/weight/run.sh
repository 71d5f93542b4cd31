#!/bin/sh
# Weight unit tests
set -e
cd "$(dirname "$0")/../../.."
BUILD=${BUILD:-build/unit/weight}
RTL=${RTL:-rtl}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p $BUILD

echo "generating weight cases"
python3 scripts/gen_weight_cases.py

echo "building weight_tb"
verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
  --top-module weight_tb -Mdir $BUILD/obj -o weight_tb \
  tests/unit/weight/weight_tb.sv tests/unit/tail/sg13g2_slgcp_1.sv \
  $RTL/fde_weight.sv $RTL/fde_divider.sv $RTL/fde_clock_gate.sv $RTL/fde_sram_1p_512x64.sv \
  $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  > $BUILD/build.log 2>&1 || { echo "build failed, see $BUILD/build.log"; exit 1; }

failures=0
for test in schedule random; do
  log=$BUILD/$test.log
  if $BUILD/obj/weight_tb +test=$test > $log 2>&1 && grep -q "^WEIGHT PASS" $log; then
    echo "$test: pass ($(grep 'slowest set' $log | sed 's/^weight_tb: //'))"
  else
    echo "$test: FAIL, see $log"
    grep -m 5 "ERROR\|Assertion\|%Error" $log || true
    failures=$((failures + 1))
  fi
done

if [ $failures -ne 0 ]; then
  echo "weight unit tests: $failures failed"
  exit 1
fi
echo "weight unit tests: all passed"
