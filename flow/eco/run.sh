#!/usr/bin/env bash
# Metal-only ECO: patch, route and splice
set -euo pipefail
: "${ECO_BASE:?}" "${ECO_PATCH:?}" "${ECO_OUT:?}"
export ECO_BASE ECO_PATCH ECO_OUT
ECO_BASE_DEF=${ECO_BASE%.odb}.def
test -f "$ECO_BASE_DEF" || { echo "ECO: $ECO_BASE_DEF is missing"; exit 1; }
export ECO_AVOID=$ECO_OUT/avoid.txt
rm -f "$ECO_AVOID"
touch "$ECO_AVOID"
openroad_run="openroad -threads 8 -no_init -no_splash -exit"

# Route, avoiding spares and branch pins that turn out in the way
passes=8
for pass in $(seq $passes); do
    echo "ECO: pass $pass"
    $openroad_run flow/eco/patch.tcl 2>&1 | grep -v "^\[INFO ODB-0" | tee "$ECO_OUT/patch.log"
    openroad -python -no_splash -exit flow/eco/scratch.py 2>&1 | grep -v "^\[INFO ODB-0" | tee "$ECO_OUT/scratch.log"
    $openroad_run flow/eco/route.tcl > "$ECO_OUT/route.log" 2>&1 || { tail -20 "$ECO_OUT/route.log"; exit 1; }
    grep -a "Number of violations" "$ECO_OUT/route.log" | tail -1
    status=0
    python3 flow/eco/route_check.py || status=$?
    if [ $status -eq 0 ]; then
        python3 flow/eco/splice.py
        $openroad_run flow/eco/splice_check.tcl > "$ECO_OUT/splice_check.log" 2>&1 || { tail -20 "$ECO_OUT/splice_check.log"; exit 1; }
        ECO_CHECK_DEF=$ECO_BASE_DEF ECO_CHECK_NAME=base_drc $openroad_run flow/eco/splice_check.tcl >> "$ECO_OUT/splice_check.log" 2>&1 \
            || { tail -20 "$ECO_OUT/splice_check.log"; exit 1; }
        grep -a "^ECO" "$ECO_OUT/splice_check.log"
        python3 flow/eco/splice_sort.py || status=$?
    fi
    if [ $status -eq 0 ]; then
        break
    elif [ $status -ne 3 ] || [ $pass -eq $passes ]; then
        echo "ECO: routing failed on pass $pass"
        exit 1
    fi
done
