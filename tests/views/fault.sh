#!/bin/bash
# Views check on bad input
set -o pipefail
views=build/views
fault=build/views_fault
openroad="openroad -threads 4 -no_init -no_splash -exit"
sta="sta -threads 4 -no_init -no_splash -exit"
for file in $views/fde.lef $views/fde_slow_1p08V_125C.lib $views/model/fde_func.sdc $views/check/ports_flat_slow.txt; do
    [ -s $file ] || { echo "FAIL: $file missing, run make views views-check first"; exit 1; }
done

# Link the good views
rm -rf $fault
mkdir -p $fault/model $fault/check
for file in $views/*.gds $views/*.lef $views/*.lib $views/*.v $views/*.spef $views/*.sdc $views/pins.rst $views/model/*.sdc; do
    ln -s $(realpath $file) $fault/${file#$views/}
done
for corner in typ fast; do
    for side in flat model; do ln -s $(realpath $views/check/ports_${side}_$corner.txt) $fault/check/; done
done

# Write the slow model with the driving cell on every input, clocks included
echo "writing the slow model with set_driving_cell on the clock ports"
cp $views/model/fde_func.sdc $fault/driving_cell.sdc
echo "set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]" >> $fault/driving_cell.sdc
rm $fault/fde_slow_1p08V_125C.lib
VIEWS_DIR=$fault VIEWS_CORNER=slow VIEWS_SDC=$fault/driving_cell.sdc $openroad flow/views_model.tcl > $fault/model_slow.log 2>&1 || { echo "FAIL: model run"; exit 1; }
for side in flat model; do
    VIEWS_DIR=$fault CHECK_CORNER=slow CHECK_SIDE=$side $sta flow/checks/check_views.tcl > $fault/check/${side}_slow.log 2>&1 || { echo "FAIL: $side timing run"; exit 1; }
done

# Expect failures at the input ports
python3 flow/checks/check_views.py $fault ${FINAL_DIR:-build/final}/fde.def > $fault/driving_cell.rpt
status=$?
inputs=$(grep -cE "^FAIL timing/slow/(setup|hold) " $fault/driving_cell.rpt)
grep -E "^FAIL timing/slow/(setup|hold) " $fault/driving_cell.rpt | head -3
tail -1 $fault/driving_cell.rpt
if [ $status -eq 0 ] || [ "$inputs" -eq 0 ]; then
    echo "FAIL: the check passed a model written with the driving cell"
    exit 1
fi
echo "driving cell: $inputs input checks fail, as they must"

# Expect a failure on a missing view
rm $fault/fde.lef
python3 flow/checks/check_views.py $fault ${FINAL_DIR:-build/final}/fde.def > $fault/missing_lef.rpt
status=$?
grep "^FAIL views" $fault/missing_lef.rpt
tail -1 $fault/missing_lef.rpt
if [ $status -eq 0 ]; then
    echo "FAIL: the check passed without the LEF"
    exit 1
fi
echo "PASS: the views check fails on both bad inputs"
