#!/bin/sh
# Power-up from a random start state
cd "$(dirname "$0")/../.."
SOURCE=${SOURCE:-build/eco2/src}
BUILD=${BUILD:-build/powerup}
START=${START:-tests/powerup/core_reset_start.sv}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$BUILD"

# Build the bench with random two-state start values
# It builds at the default LANES = 2 only, because fde_tb passes no parameter to dut.
echo "building fde_tb from $SOURCE in $BUILD"
verilator --binary --timing -j 4 --assert -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
  --timescale 1ns/1ps -DFUNCTIONAL --top-module fde_tb --Mdir "$BUILD/obj" -o fde_tb \
  "$SRAM/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$SRAM/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$SRAM/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" tests/unit/tail/sg13g2_slgcp_1.sv \
  "$SOURCE/rtl/fde_job_pkg.sv" $(ls "$SOURCE"/rtl/*.sv | grep -v fde_job_pkg) "$SOURCE/tb/fde_tb.sv" "$START" \
  > "$BUILD/build.log" 2>&1 || { tail -30 "$BUILD/build.log"; echo "POWERUP FAIL"; exit 1; }

# Run one seed, then check the start state and the verdict
failures=0
runs=0
run_seed() {
  name=$1
  seed=$2
  shift 2
  log=$BUILD/$name.seed$seed.log
  runs=$((runs + 1))
  timeout 120 "$BUILD/obj/fde_tb" +test=powerup "$@" +period_ns=8.68 +verilator+rand+reset+2 \
    +verilator+seed+$seed > "$log" 2>&1
  start=$(grep -m 1 "^CORE RESET START" "$log" | sed 's/^CORE RESET START //')
  verdict=$(grep -v "^- " "$log" | tail -1)
  if ! grep -Eq "^CORE RESET START stage1 0 data_out 0 core_rst_n 0 falls 0( |$)" "$log"; then
    echo "$name seed $seed: FAIL, core_rst_n not held at 0 from time 0 (${start:-no start report}), see $log"
    failures=$((failures + 1))
  elif [ "$verdict" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    echo "$name seed $seed: pass, start $start"
  else
    echo "$name seed $seed: FAIL, start $start, see $log"
    grep -m 3 "FAIL \[\|%Error\|Assertion failed" "$log" | cut -c 1-200
    echo "  last line: $(echo "$verdict" | cut -c 1-160)"
    failures=$((failures + 1))
  fi
}

# Run the seeds with both resets falling at 1 ns
for seed in 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25 26 27 28 29 30 31 32; do
  run_seed falling "$seed"
done

# Run the seeds with both resets low from time 0
for seed in 41 42 43 44 45 46 47 48; do
  run_seed held "$seed" +reset_edge=0
done

echo "$runs runs, $failures failed"
if [ $failures -eq 0 ]; then echo "POWERUP PASS"; else echo "POWERUP FAIL"; fi
[ $failures -eq 0 ]
