#!/bin/bash
# Arguments: TOP FILE_LIST LOG, then plusargs. Settings come from the environment: SEED THREADS.
set -euo pipefail

top=$1
file_list=$2
log=$3
shift 3

# Four states from X. Cell models run without their specify blocks, so a netlist is
# simulated as zero-delay logic.
mkdir -p "$(dirname "$log")"
poppy sim -f "$file_list" --top "$top" --seed "${SEED:-1}" --threads "${THREADS:-1}" \
    --timescale 1ns/1ps -nospecify "$@" > "$log" 2>&1
