#!/bin/bash
# Scan shift simulation in Icarus
set -u
cd "$(dirname "$0")/../.."

build=build/scan-sim
mkdir -p "$build"
started=$SECONDS

# Find the stitched database and the kit's models
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
for file in build/scan/fde.odb build/scan/chains.txt "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v"; do
  if [ ! -f "$file" ]; then
    echo "SCAN FAIL: $file is missing (run make scan for the database)"
    exit 1
  fi
done

# Write the netlist and trace the chains
echo "scan: tracing the chains in build/scan/fde.odb"
if ! openroad -threads 4 -no_init -no_splash -exit tests/scan/trace_chains.tcl > "$build/trace.log" 2>&1; then
  cat "$build/trace.log"
  echo "SCAN FAIL: the chain trace failed"
  exit 1
fi
grep '^scan:' "$build/trace.log"
if [ ! -s "$build/chains.svh" ] || [ ! -s "$build/fde_scan.v" ]; then
  echo "SCAN FAIL: the trace wrote no netlist or chain map"
  exit 1
fi

# Copy the cells without timing blocks
awk -f tests/fourstate/cell_models.awk "$cells/sg13g2_stdcell.v" > "$build/sg13g2_stdcell.v"
models="$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  $sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v $sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v
  $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v $cells/sg13g2_udp.v $build/sg13g2_stdcell.v"

# Build and run one netlist
simulate() {
  local name=$1
  local netlist=$2
  local begun=$SECONDS
  echo "scan: building $name"
  if ! iverilog -g2012 -DFUNCTIONAL -I "$build" -s scan_tb -o "$build/$name.vvp" $models "$netlist" \
      tests/scan/scan_tb.sv > "$build/$name.build.log" 2>&1; then
    tail -n 20 "$build/$name.build.log"
    echo "scan: $name does not build"
    return 2
  fi
  echo "scan: running $name"
  timeout 900 stdbuf -oL vvp -n "$build/$name.vvp" 2>&1 | tee "$build/$name.log" | grep --line-buffered '^scan\|^SCAN' |
    sed -u 's/^/  /'
  echo "scan: $name took $((SECONDS - begun)) s"
}

# Pass the stitched netlist
if ! simulate stitched "$build/fde_scan.v"; then
  echo "SCAN FAIL: the stitched netlist does not build in Icarus"
  exit 1
fi
if [ "$(grep -c '^SCAN PASS' "$build/stitched.log")" != 1 ]; then
  echo "SCAN FAIL: a chain does not shift"
  exit 1
fi

# Break two chains in a copy
# Register 500 of chain 3 gets its scan input tied low, and registers 300 and 301 of chain 5 are
# swapped. The swap keeps the length, so only the register check can see it.
register() {
  awk -v chain=$1 -v position=$2 '$1 == chain && $2 == position {print $3}' "$build/chains.txt"
}
cut=$(register 3 500)
before=$(register 5 299)
first=$(register 5 300)
second=$(register 5 301)
after=$(register 5 302)
awk -v cut="$cut" -v before="$before" -v first="$first" -v second="$second" -v after="$after" '
  $1 ~ /^sg13g2_/ {
    name = $2
    sub(/^\\/, "", name)
  }
  NR == FNR {
    if (match($0, /\.Q\([^)]*\)/))
      output[name] = substr($0, RSTART + 3, RLENGTH - 4)
    next
  }
  /\.SCD\(/ {
    source = ""
    if (name == cut)
      source = "1'"'"'b0"
    else if (name == second)
      source = output[before]
    else if (name == first)
      source = output[second]
    else if (name == after)
      source = output[first]
    if (source != "") {
      start = index($0, ".SCD(")
      rest = substr($0, start)
      $0 = substr($0, 1, start - 1) ".SCD(" source ")" substr(rest, index(rest, ")") + 1)
      changed++
    }
  }
  { print }
  END { exit changed != 4 }
' "$build/fde_scan.v" "$build/fde_scan.v" > "$build/fde_scan_broken.v"
if [ $? != 0 ]; then
  echo "SCAN FAIL: could not break the chains in a copy"
  exit 1
fi
echo "scan: cut the scan input of $cut (chain 3, register 500)"
echo "scan: swapped $first and $second (chain 5, registers 300 and 301)"
if ! simulate broken "$build/fde_scan_broken.v"; then
  echo "SCAN FAIL: the broken netlist does not build"
  exit 1
fi
for chain in 3 5; do
  if ! grep -q "^scan: chain $chain FAIL" "$build/broken.log"; then
    echo "SCAN FAIL: the fault in chain $chain was not seen"
    exit 1
  fi
done
if [ "$(grep -c '^scan: chain [012467] ok' "$build/broken.log")" != 6 ]; then
  echo "SCAN FAIL: a chain without a fault failed in the broken copy"
  exit 1
fi

echo "scan: both faults caught, total $((SECONDS - started)) s"
echo "SCAN PASS"
