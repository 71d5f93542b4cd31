#!/bin/sh
# Feed tap capture test, on the RTL and on a planted capture fault
set -e
cd "$(dirname "$0")/../../.."
BUILD=${BUILD:-build/unit/feed}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
MODES="free alternate random"
mkdir -p $BUILD
failures=0

# Build the bench on one copy of the RTL
build() {
  name=$1 rtl=$2
  echo "feed: building on $rtl"
  verilator --binary --timing -j 2 --assert -Wno-fatal -Wno-lint -Wno-style --top-module feed_tb \
    -Mdir $BUILD/$name -o feed_tb \
    $rtl/fde_job_pkg.sv $rtl/fde_feed.sv $rtl/fde_combiner.sv $rtl/fde_fft_compressor.sv \
    $rtl/fde_tap_input.sv $rtl/fde_sram_1p_256x32.sv $rtl/fde_clock_gate.sv tests/unit/tail/sg13g2_slgcp_1.sv \
    $SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v $SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    tests/unit/feed/feed_tb.sv > $BUILD/$name.build.log 2>&1 \
    || { tail -20 $BUILD/$name.build.log; echo "feed: build on $rtl FAILED"; exit 1; }
}

# Run every freeze pattern on the RTL
build rtl rtl
for mode in $MODES; do
  log=$BUILD/rtl.$mode.log
  echo "feed: running $mode"
  $BUILD/rtl/feed_tb +mode=$mode +seed=1 > $log 2>&1 || true
  grep "samples checked" $log | sed 's/^feed_tb: /feed: /' || true
  if grep -q "^FEED PASS" $log && ! grep -q "ERROR\|%Error" $log; then
    echo "feed: $mode pass"
  else
    echo "feed: $mode FAIL, see $log"
    grep -m 5 "ERROR\|%Error" $log || true
    failures=$((failures + 1))
  fi
done

# Plant the fault that loads tap_capture in every cycle
# The bench must fail on it, because a tap word that waits through a freeze is then overwritten
# by the tail regenerator's read.
planted=$BUILD/planted_rtl
rm -rf $planted
cp -r rtl $planted
sed -i "s/^    if (advance && macro_stage.read_taps) begin$/    if (1'b1) begin/" $planted/fde_feed.sv
if [ "$(grep -c "advance && macro_stage.read_taps" $planted/fde_feed.sv)" != 0 ] \
   || ! grep -A1 "^    if (1'b1) begin$" $planted/fde_feed.sv | grep -q "tap_capture <= tap_read_data;"; then
  echo "feed: planted fault FAILED, it no longer applies to rtl/fde_feed.sv"
  failures=$((failures + 1))
else
  build planted $planted
  for mode in $MODES; do
    log=$BUILD/planted.$mode.log
    echo "feed: running $mode on the planted fault"
    $BUILD/planted/feed_tb +mode=$mode +seed=1 > $log 2>&1 || true
    if grep -q "^FEED FAIL" $log && grep -q "ERROR sample" $log; then
      echo "feed: planted fault caught in $mode ($(grep "^feed_tb: [0-9]* errors" $log | sed 's/^feed_tb: //'))"
    elif grep -q "^FEED PASS" $log && [ $mode = free ]; then
      echo "feed: planted fault not seen in free, as expected without a freeze"
    else
      echo "feed: planted fault FAILED, $mode did not catch it (log $log)"
      failures=$((failures + 1))
    fi
  done
fi

if [ $failures -ne 0 ]; then
  echo "feed unit tests: $failures failed"
  exit 1
fi
echo "feed unit tests: all passed"
