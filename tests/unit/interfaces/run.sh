#!/usr/bin/env bash
# Unit tests of the interface units
set -u
cd "$(dirname "$0")/../../.."
root=$(pwd)
out=${BUILD_DIR:-$root/build/interfaces}
mkdir -p "$out"
export TMPDIR=/tmp

sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell
here=tests/unit/interfaces
failed=0

for tool in iverilog vvp verilator yosys; do
  command -v $tool >/dev/null || { echo "interfaces: missing tool $tool"; exit 1; }
done

# Judge a log by its last verdict line
judge() {
  local name=$1 log=$2
  if grep -q "^$name: PASS" "$log" && ! grep -q "FAIL\|ERROR" "$log"; then
    echo "interfaces: $name passed"
  else
    echo "interfaces: $name FAILED (log $log)"
    grep "ERROR\|FAIL" "$log" | head -5
    failed=1
  fi
}

# Run an Icarus test
icarus() {
  local name=$1
  shift
  echo "interfaces: $name (Icarus)"
  if iverilog -g2012 -gspecify -DFUNCTIONAL -o "$out/$name.vvp" "$@" >"$out/$name.build.log" 2>&1 \
     && vvp -n "$out/$name.vvp" >"$out/$name.log" 2>&1; then
    judge "$name" "$out/$name.log"
  else
    echo "interfaces: $name FAILED to build or run (logs in $out)"
    tail -5 "$out/$name.build.log"
    failed=1
  fi
}

# Run a Verilator test
verilated() {
  local name=$1 top=$2
  shift 2
  echo "interfaces: $name (Verilator)"
  rm -rf "$out/obj_$name"
  if verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL --top-module "$top" \
       -Mdir "$out/obj_$name" "$@" >"$out/$name.build.log" 2>&1 \
     && "$out/obj_$name/V$top" >"$out/$name.log" 2>&1; then
    judge "$name" "$out/$name.log"
  else
    echo "interfaces: $name FAILED to build or run (logs in $out)"
    tail -5 "$out/$name.build.log"
    failed=1
  fi
}

icarus primitives $here/primitives_tb.sv rtl/fde_reset_sync.sv rtl/fde_sync_bit.sv rtl/fde_clock_gate.sv \
  rtl/fde_sram_1p_256x32.sv rtl/fde_sram_1p_512x64.sv rtl/fde_sram_2p_256x32.sv \
  $sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v $sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v $cells/verilog/sg13g2_stdcell.v $cells/verilog/sg13g2_udp.v

icarus regfile $here/regfile_tb.sv $here/ahb_test_master.sv rtl/fde_regfile.sv rtl/fde_reset_sync.sv rtl/fde_sync_bit.sv \
  rtl/fde_clock_gate.sv tests/unit/tail/sg13g2_slgcp_1.sv

icarus crossing $here/crossing_tb.sv $here/ahb_test_master.sv rtl/fde_regfile.sv rtl/fde_reset_sync.sv \
  rtl/fde_sync_bit.sv rtl/fde_config_sync.sv rtl/fde_status_sync.sv rtl/fde_clock_gate.sv tests/unit/tail/sg13g2_slgcp_1.sv

# Plant bit 10 of the block count stuck at 0, which the crossing test must report at count 0x0400
echo "interfaces: crossing with block count bit 10 stuck at 0 (Icarus)"
planted=$out/planted
mkdir -p "$planted"
sed -e "s/blocks <= blocks + 16'd1;/blocks <= {blocks[15:11], 1'b0, blocks[9:0]} + 16'd1;/" \
    -e "s/tap_errors, blocks};/tap_errors, blocks[15:11], 1'b0, blocks[9:0]};/" \
    rtl/fde_status_sync.sv >"$planted/fde_status_sync.sv"
if [ "$(grep -c "1'b0, blocks\[9:0\]" "$planted/fde_status_sync.sv")" != 2 ]; then
  echo "interfaces: planted crossing FAILED, the fault no longer applies to rtl/fde_status_sync.sv"
  failed=1
elif iverilog -g2012 -gspecify -DFUNCTIONAL -o "$out/planted.vvp" $here/crossing_tb.sv $here/ahb_test_master.sv \
       rtl/fde_regfile.sv rtl/fde_reset_sync.sv rtl/fde_sync_bit.sv rtl/fde_config_sync.sv \
       "$planted/fde_status_sync.sv" rtl/fde_clock_gate.sv tests/unit/tail/sg13g2_slgcp_1.sv >"$out/planted.build.log" 2>&1 \
     && vvp -n "$out/planted.vvp" >"$out/planted.log" 2>&1 \
     && grep -q "count 0x0400: BLOCKS 0x0, core 0x400" "$out/planted.log" \
     && grep -q "^crossing: FAIL" "$out/planted.log"; then
  echo "interfaces: planted crossing fault caught"
else
  echo "interfaces: planted crossing FAILED, the stuck bit went unreported (log $out/planted.log)"
  failed=1
fi

verilated input input_tb $here/input_tb.sv rtl/fde_input.sv rtl/fde_sram_1p_256x32.sv rtl/fde_clock_gate.sv tests/unit/tail/sg13g2_slgcp_1.sv \
  $sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

verilated tap_input tap_input_tb $here/tap_input_tb.sv rtl/fde_tap_input.sv rtl/fde_sram_1p_256x32.sv rtl/fde_clock_gate.sv tests/unit/tail/sg13g2_slgcp_1.sv \
  $sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

# Read every unit with read_slang
libs="read_liberty -lib $cells/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
for macro in RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist; do
  libs="$libs; read_liberty -lib $sram/lib/${macro}_typ_1p20V_25C.lib"
done
for unit in \
  "fde_sram_1p_256x32" "fde_sram_1p_512x64" "fde_sram_2p_256x32" "fde_clock_gate" "fde_sync_bit" \
  "fde_reset_sync fde_sync_bit" "fde_input fde_sram_1p_256x32 fde_clock_gate" \
  "fde_tap_input fde_sram_1p_256x32 fde_clock_gate" "fde_regfile fde_clock_gate" \
  "fde_config_sync fde_sync_bit fde_clock_gate" "fde_status_sync fde_sync_bit fde_clock_gate"; do
  top=${unit%% *}
  files=$(for m in $unit; do printf 'rtl/%s.sv ' $m; done)
  if yosys -q -l "$out/yosys_$top.log" -p "$libs; read_slang $files; hierarchy -check -top $top; proc; check -assert" \
       >/dev/null 2>&1; then
    echo "interfaces: yosys read_slang $top passed"
  else
    echo "interfaces: yosys read_slang $top FAILED (log $out/yosys_$top.log)"
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "interfaces: all unit tests passed"
else
  echo "interfaces: unit tests FAILED"
fi
exit $failed
