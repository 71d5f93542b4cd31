#!/bin/sh
# Tail unit tests at LANES = 1, 2 and 4
set -e
cd "$(dirname "$0")/../../.."
BUILD=${BUILD:-build/unit/tail}
mkdir -p $BUILD
RTL=${RTL:-rtl}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
LANES_LIST=${LANES_LIST:-"1 2 4"}

echo "generating tail cases"
python3 scripts/gen_tail_cases.py

failures=0
for lanes in $LANES_LIST; do
  echo "building LANES=$lanes"
  verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
    -GLANES=$lanes --top-module tail_tb -Mdir $BUILD/lanes$lanes -o tail_tb \
    tests/unit/tail/tail_tb.sv tests/unit/tail/sg13g2_slgcp_1.sv \
    $RTL/fde_tail.sv $RTL/fde_mac_lane.sv $RTL/fde_clock_gate.sv $RTL/fde_sram_1p_256x32.sv \
    $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    > $BUILD.lanes$lanes.log 2>&1 || { echo "build failed, see $BUILD.lanes$lanes.log"; exit 1; }
  for case in tail_nominal tail_corners tail_random; do
    for test in schedule conflict; do
      log=$BUILD/lanes$lanes/$case.$test.log
      if $BUILD/lanes$lanes/tail_tb +case=tests/cases/$case +test=$test > $log 2>&1 && grep -q "^TAIL PASS" $log; then
        echo "LANES=$lanes $case $test: pass ($(grep 'reads checked, ' $log | tail -1 | sed 's/^tail_tb: //'))"
      else
        echo "LANES=$lanes $case $test: FAIL, see $log"
        grep -m 5 "ERROR\|Assertion\|%Error" $log || true
        failures=$((failures + 1))
      fi
    done
  done
done

if [ $failures -ne 0 ]; then
  echo "tail unit tests: $failures failed"
  exit 1
fi
echo "tail unit tests: all passed"
