#!/bin/bash
# Arguments: FAULT... (table_high, gate_high, table_low, gate_low). Settings come from the Makefile
# through the environment: PYTHON SIMULATE CHECK_DIR FILES.
set -uo pipefail

name=port_compare
work=$CHECK_DIR/$name
here=$(dirname "$0")
bench=tb/llobregat_rgm_tb.sv
design=designs/llobregat_rgm.json

fail() {
    echo "$name: FAIL, $1"
    exit 1
}

[ $# -gt 0 ] || fail "no fault given"
[ -n "${SIMULATE:-}" ] || fail "SIMULATE is not set (run through make)"
for file in $FILES "$bench" "$design" "$here/rgm_$name.sv"; do
    [ -f "$file" ] || fail "$file is missing"
done
rm -rf "$work"
mkdir -p "$work"

# BENCH COPY
# A copy of the testbench drives the pair of tops in place of the top. Its source is not changed.
sed 's/^  llobregat_rgm dut (/  rgm_port_compare dut (/' "$bench" > "$work/llobregat_rgm_tb.sv"
[ "$(grep -c '^  rgm_port_compare dut (' "$work/llobregat_rgm_tb.sv")" = 1 ] \
    || fail "the testbench's instance of the top was not found"
printf '%s\n' $FILES "$here/rgm_$name.sv" "$work/llobregat_rgm_tb.sv" > "$work/files.f"

# RUNS
# The sign-off runs of the testbench, each at the core clock's period.
mapfile -t runs < <($PYTHON -c "
import json
design = json.load(open('$design'))
for plusargs in design['bench']['plusargs']:
    print(plusargs, '+period_ns=%g' % design['clocks'][0]['period_ns'])
")
[ ${#runs[@]} -gt 0 ] || fail "no runs read from $design"

failed=0
for fault in "$@"; do
    for run in "${runs[@]}"; do
        label=$(echo "$run" | sed 's/+period_ns=[^ ]*//; s/+//g; s/ *$//; s/ /,/g')
        log=$work/$fault.$label.log
        $SIMULATE llobregat_rgm_tb "$work/files.f" "$log" $run "+fault=$fault"
        status=$?
        verdict=$(grep "^$name: \(PASS\|FAIL\)" "$log" | sed "s/^$name: //; s/, fault $fault,/,/")
        activity=$(grep "^$name: pin high" "$log" | sed "s/^$name: //")
        if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || [ -z "$verdict" ] || [ -z "$activity" ]; then
            echo "$fault $label: FAIL, the run did not end with BENCH PASS and both counts (exit $status, log in $log)"
            failed=1
        else
            echo "$fault $label: $verdict, $activity"
            [[ "$verdict" == PASS* ]] || failed=1
        fi
    done
done

if [ $failed -ne 0 ]; then
    echo "$name: FAIL"
    exit 1
fi
echo "$name: PASS, no port or status differs for $*"
