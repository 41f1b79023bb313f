#!/bin/bash
# Arguments: BENCH FILE_LIST LOG. The simulator hook comes from the Makefile as SIMULATE, and
# PLUSARGS, when set, goes to the run.
set -uo pipefail

bench=$1
file_list=$2
log=$3
top=$(basename "$bench" .sv)
name=${top#rgm_}
name=${name%_tb}

if [ -z "${SIMULATE:-}" ]; then
    echo "$name: FAIL, SIMULATE is not set (run through make)"
    exit 1
fi
for file in $(cat "$file_list") "$bench"; do
    if [ ! -f "$file" ]; then
        echo "$name: FAIL, $file is missing"
        exit 1
    fi
done

mkdir -p "$(dirname "$log")"
run_list=${log%.log}.f
{ cat "$file_list"; echo "$bench"; } > "$run_list"
$SIMULATE "$top" "$run_list" "$log" ${PLUSARGS:-}
status=$?

# Only a zero exit with the bench's own PASS line passes.
grep "^$name: " "$log"
if [ $status -ne 0 ] || ! grep -q "^$name: PASS" "$log"; then
    echo "$name: FAIL, simulator exit $status, log in $log"
    tail -20 "$log" | grep -v "^$name: "
    exit 1
fi
