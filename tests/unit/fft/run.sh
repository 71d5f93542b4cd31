#!/bin/sh
# Transform unit test
set -e
cd "$(dirname "$0")/../../.."
BUILD=${BUILD:-build/unit_fft}
SRAM=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

echo "generating cases"
python3 scripts/gen_fft_unit_cases.py

echo "building bench in $BUILD"
verilator --binary --timing -j 4 --timescale 1ns/1ps --assert -Wno-fatal -Wno-lint -Wno-style \
  -DFUNCTIONAL --top-module fde_fft_tb --Mdir "$BUILD" -o fde_fft_tb \
  "$SRAM/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" "$SRAM/RM_IHPSG13_2P_256x32_c2_bm_bist.v" \
  tests/unit/tail/sg13g2_slgcp_1.sv rtl/fde_clock_gate.sv \
  rtl/fde_sram_2p_256x32.sv rtl/fde_twiddle_rom.sv rtl/fde_fft_compressor.sv rtl/fde_fft_product.sv rtl/fde_fft_delay.sv \
  rtl/fde_fft_multiplier.sv rtl/fde_fft_stage.sv rtl/fde_fft.sv tests/unit/fft/fde_fft_tb.sv > "$BUILD.log" 2>&1 \
  || { tail -30 "$BUILD.log"; exit 1; }

status=0
for args in "+seed=1 +freeze=0" "+seed=2 +freeze=20" "+seed=3 +freeze=50"; do
  echo "running $args"
  "$BUILD/fde_fft_tb" $args > "$BUILD.run.log" 2>&1 || true
  cat "$BUILD.run.log"
  grep -q "^BENCH PASS" "$BUILD.run.log" || status=1
  grep -q "BENCH FAIL\|%Error\|Assertion failed" "$BUILD.run.log" && status=1
done
if [ $status -eq 0 ]; then echo "UNIT FFT PASS"; else echo "UNIT FFT FAIL"; fi
exit $status
