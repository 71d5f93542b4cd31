#!/bin/bash
# Four-state reset check in Icarus
set -u
cd "$(dirname "$0")/../.."

build=build/fourstate
mkdir -p "$build"
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $cells/sg13g2_udp.v $build/sg13g2_slgcp_1.v"
sources="$(ls rtl/*_pkg.sv) $(ls rtl/*.sv | grep -v '_pkg\.sv$') tests/fourstate/fourstate_tb.sv"

# Take the clock-gate cell alone, since Icarus cannot read some other cells' timing paths
awk '/^module sg13g2_slgcp_1 /,/^endmodule/' "$cells/sg13g2_stdcell.v" > "$build/sg13g2_slgcp_1.v"

# Build and run one variant, leaving its log in the build folder
simulate() {
  local name=$1
  shift
  echo "fourstate: building $name"
  if ! iverilog -g2012 -gspecify -gsupported-assertions -DFUNCTIONAL "$@" -s fourstate_tb -o "$build/$name.vvp" $models $sources \
      > "$build/$name.build.log" 2>&1; then
    cat "$build/$name.build.log"
    echo "fourstate: $name does not build"
    return 2
  fi
  echo "fourstate: running $name"
  vvp -n "$build/$name.vvp" > "$build/$name.log" 2>&1
  grep -v '^VCD' "$build/$name.log" | tail -n 12
}

# The clean design must pass
if ! simulate clean; then
  echo "FOURSTATE FAIL: the design does not build in Icarus"
  exit 1
fi
if [ "$(grep -c '^FOURSTATE PASS' "$build/clean.log" 2>/dev/null)" != 1 ]; then
  echo "FOURSTATE FAIL: unknown control output after reset"
  exit 1
fi

# An X planted on the bus must be caught
if ! simulate planted -DPLANT_X; then
  echo "FOURSTATE FAIL: the planted variant does not build"
  exit 1
fi
if ! grep -q '^FOURSTATE FAIL' "$build/planted.log" 2>/dev/null; then
  echo "FOURSTATE FAIL: the planted X was not seen"
  exit 1
fi

echo "FOURSTATE PASS"
