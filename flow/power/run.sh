#!/bin/bash
# Power estimate of one stage at the workload
set -u -o pipefail
cd "$(dirname "$0")/../.."

database=${POWER_DATABASE:-build/cts/fde.odb}
out=${POWER_OUT:-build/power-cts}
window=${POWER_WINDOW_NS:-}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
started=$SECONDS
mkdir -p "$out"
export POWER_DATABASE=$database POWER_OUT=$out

fail() {
  echo "POWER FAIL: $1"
  exit 1
}

for file in "$database" "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" tb/fde_tb.sv; do
  [ -f "$file" ] || fail "$file is missing"
done
read -r window_from window_to <<< "$window"
[ -n "${window_to:-}" ] || fail "POWER_WINDOW_NS must give the start and end of the six-user window in ns"
echo "power: $database into $out, six-user window $window_from to $window_to ns"

# Write the netlist and the cell models
openroad -threads 4 -no_init -no_splash -exit flow/power/netlist.tcl > "$out/netlist.log" 2>&1 ||
  { tail -n 20 "$out/netlist.log"; fail "netlist not written"; }
POWER_CLOCK_CELLS=$out/clock_cells.txt openroad -threads 1 -no_init -no_splash -exit flow/power/clock_cells.tcl \
  > "$out/clock_cells.log" 2>&1 || { tail -n 20 "$out/clock_cells.log"; fail "clock cells not listed"; }
grep '^power:' "$out/netlist.log" "$out/clock_cells.log" | sed 's/^[^:]*://'
python3 flow/power/cell_models.py "$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib" "$out/cell_models.sv" ||
  fail "cell models not written"

# Build the bench on the netlist
# Cell instance names begin with an underscore, which Verilator leaves out of traces unless told.
sram=$kit/sg13g2_sram/verilog
echo "power: building the bench on the netlist"
begun=$SECONDS
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD \
  -DFUNCTIONAL --trace-saif --trace-underscore --cc --exe --build -j ${POWER_JOBS:-4} --Mdir "$out/obj" --prefix Vbench \
  --top-module fde_tb -o bench --output-split-cfuncs 1000 --output-groups 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0" \
  flow/power/simulate.cpp "$out/cell_models.sv" \
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v" "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v" "$out/netlist.v" tb/fde_tb.sv flow/power/monitor.sv \
  > "$out/build.log" 2>&1 || { grep -m 20 '%Error\|error:' "$out/build.log"; fail "the bench does not build"; }
echo "power: bench built in $((SECONDS - begun)) s"

# Run the workload once for each window
begun=$SECONDS
POWER_SAIF=$out/whole.saif POWER_FROM_NS=0 POWER_TO_NS=0 \
  "$out/obj/bench" +test=workload +period_ns=8.68 > "$out/whole.log" 2>&1 &
whole=$!
POWER_SAIF=$out/six_users.saif POWER_FROM_NS=$window_from POWER_TO_NS=$window_to \
  "$out/obj/bench" +test=workload +period_ns=8.68 > "$out/six_users.log" 2>&1 &
six_users=$!
wait $whole || fail "the whole-run simulation failed (see $out/whole.log)"
wait $six_users || fail "the six-user simulation failed (see $out/six_users.log)"
echo "power: both workload runs took $((SECONDS - begun)) s"
for name in whole six_users; do
  grep -q '^BENCH PASS' "$out/$name.log" || { grep -m 12 FAIL "$out/$name.log"; fail "the bench failed on the netlist ($name)"; }
  grep '^power:' "$out/$name.log" | sed "s/^/  $name: /"
done

# Take the time before the window out of its SAIF
mv "$out/six_users.saif" "$out/six_users.raw.saif"
python3 flow/power/saif_window.py "$out/six_users.raw.saif" "$(awk -v ns="$window_from" 'BEGIN {printf "%d", ns * 1000 + 0.5}')" \
  "$out/six_users.saif" || fail "the six-user SAIF could not be moved to its window"
rm "$out/six_users.raw.saif"

# Check the window against the output blocks
python3 flow/power/window.py "$out/whole.log" "$window_from" "$window_to" | tee "$out/window.txt" ||
  fail "the six-user window does not hold six users in every block"

# Estimate power from each window's activity
begun=$SECONDS
POWER_DATABASE=$database POWER_OUT=$out POWER_WINDOWS="whole six_users" \
  openroad -threads 4 -no_init -no_splash -exit flow/power/power.tcl > "$out/power.log" 2>&1 ||
  { tail -n 20 "$out/power.log"; fail "power estimate failed"; }
for name in whole six_users; do
  [ -s "$out/$name.tsv" ] || fail "no power table for $name"
  grep -A 3 "^power: activity of $name" "$out/power.log" | sed "s/^/  /"

  # Allow only the pins that the netlist leaves out (antenna diodes) to go without activity
  annotated=$(grep -A 3 "^power: activity of $name" "$out/power.log" | awk '$1 == "saif" {print $2}')
  missing=$(grep -A 3 "^power: activity of $name" "$out/power.log" | awk '$1 == "unannotated" {print $2}')
  antennas=$(awk -F'\t' '$2 ~ /^sg13g2_antenna/' "$out/$name.tsv" | wc -l)
  if [ -z "$annotated" ] || [ -z "$missing" ] || [ "$missing" -gt "$antennas" ]; then
    fail "$name: ${missing:-unknown} pins without activity, only the $antennas antenna pins may lack it"
  fi
done
echo "power: estimates took $((SECONDS - begun)) s"

# Break both tables down
{
  python3 flow/power/breakdown.py "$out/whole.tsv" --clock-cells "$out/clock_cells.txt" \
    --title "Whole workload run, $database" &&
  echo &&
  python3 flow/power/breakdown.py "$out/six_users.tsv" --clock-cells "$out/clock_cells.txt" \
    --title "Six-user window, $window_from to $window_to ns, $database"
} > "$out/breakdown.rst" || fail "breakdown failed"
cat "$out/breakdown.rst"
echo "power: done in $((SECONDS - started)) s"
echo "POWER PASS"
