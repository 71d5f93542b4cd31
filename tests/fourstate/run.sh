#!/bin/bash
# Four-state reset check in Icarus
set -u
cd "$(dirname "$0")/../.."

build=build/fourstate
netlist=${FOURSTATE_NETLIST:-build/synth/fde.v}
mkdir -p "$build"
started=$SECONDS

# Find the netlist and the kit's models
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in "$netlist" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  if [ ! -f "$file" ]; then
    echo "FOURSTATE FAIL: $file is missing (run make synth for the netlist)"
    exit 1
  fi
done
echo "fourstate: netlist $netlist"

# Copy the cells without timing blocks
# Icarus 13 does not support ifnone on edge-sensitive paths, so the copy drops every specify block and
# drives the delayed_* nets from the pins.
awk -f tests/fourstate/cell_models.awk "$cells/sg13g2_stdcell.v" > "$build/sg13g2_stdcell.v"
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $cells/sg13g2_udp.v $build/sg13g2_stdcell.v"

# Build and run one variant
simulate() {
  local name=$1
  shift
  local begun=$SECONDS
  echo "fourstate: building $name"
  if ! iverilog -g2012 -DFUNCTIONAL "$@" -s fourstate_tb -o "$build/$name.vvp" $models "$netlist" \
      tests/fourstate/fourstate_tb.sv > "$build/$name.build.log" 2>&1; then
    tail -n 20 "$build/$name.build.log"
    echo "fourstate: $name does not build"
    return 2
  fi
  echo "fourstate: running $name"
  timeout 900 stdbuf -oL vvp -n "$build/$name.vvp" 2>&1 | tee "$build/$name.log" | grep --line-buffered '^fourstate\|^FOURSTATE' |
    sed -u 's/^/  /'
  echo "fourstate: $name took $((SECONDS - begun)) s"
}

# Pass the clean netlist
if ! simulate clean; then
  echo "FOURSTATE FAIL: the netlist does not build in Icarus"
  exit 1
fi
if [ "$(grep -c '^FOURSTATE PASS' "$build/clean.log")" != 1 ]; then
  echo "FOURSTATE FAIL: unknown control output after reset"
  exit 1
fi

# Catch an X planted on htrans
if ! simulate planted -DPLANT_X; then
  echo "FOURSTATE FAIL: the planted variant does not build"
  exit 1
fi
if ! grep -q '^FOURSTATE FAIL' "$build/planted.log"; then
  echo "FOURSTATE FAIL: the planted X was not seen"
  exit 1
fi

echo "fourstate: planted X caught, total $((SECONDS - started)) s"
echo "FOURSTATE PASS"
