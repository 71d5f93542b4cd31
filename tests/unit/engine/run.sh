#!/bin/sh
# Whole-top smoke test against model cases
set -e
cd "$(dirname "$0")/../../.."
BUILD=${BUILD:-build/unit/engine}
RTL=${RTL:-rtl}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
CELLS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
CASES=${CASES:-"users taps align workload backpressure_drop"}
mkdir -p $BUILD
failures=0

echo "building the combiner test"
verilator --binary -j 4 --assert -Wno-fatal -Wno-lint -Wno-style --top-module combiner_tb -Mdir $BUILD/combiner \
  -o combiner_tb tests/unit/engine/combiner_tb.sv $RTL/fde_combiner.sv $RTL/fde_fft_compressor.sv \
  > $BUILD.combiner.log 2>&1 || { tail -30 $BUILD.combiner.log; echo "build failed"; exit 1; }
echo "running the combiner test"
$BUILD/combiner/combiner_tb > $BUILD/combiner.log 2>&1 || true
grep "^combiner_tb: ERROR" $BUILD/combiner.log | head -5 || true
if grep -q "^COMBINER PASS" $BUILD/combiner.log; then
  echo "combiner: pass"
else
  echo "combiner: FAIL, see $BUILD/combiner.log"
  failures=$((failures + 1))
fi

echo "building the top in $BUILD"
verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module engine_tb -Mdir $BUILD -o engine_tb \
  $RTL/fde_job_pkg.sv $(ls $RTL/*.sv | grep -v fde_job_pkg) \
  $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v $SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
  $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v \
  $CELLS/sg13g2_stdcell.v $CELLS/sg13g2_udp.v \
  tests/unit/engine/engine_tb.sv > $BUILD.log 2>&1 || { tail -30 $BUILD.log; echo "build failed"; exit 1; }

for case in $CASES; do
  for mode in plain stall; do
    log=$BUILD/$case.$mode.log
    args="+case=tests/cases/$case"
    [ $mode = stall ] && args="$args +stall"
    [ $case = backpressure_drop ] && args="$args +hold_after=3 +hold_cycles=5400"
    echo "running $case ($mode)"
    $BUILD/engine_tb $args > $log 2>&1 || true
    grep "^engine_tb: \(drops\|[0-9]* outputs match\|[0-9]* mismatches\)" $log || true
    if grep -q "^ENGINE PASS" $log && ! grep -q "Assertion failed\|%Error" $log; then
      echo "$case ($mode): pass"
    else
      echo "$case ($mode): FAIL, see $log"
      grep -m 8 "ERROR\|Assertion\|%Error" $log || true
      failures=$((failures + 1))
    fi
  done
done

if [ $failures -ne 0 ]; then
  echo "engine smoke test: $failures runs failed"
  exit 1
fi
echo "engine smoke test: all runs passed"
