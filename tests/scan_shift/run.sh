#!/bin/bash
# Arguments: LEVEL (carrier or top). Settings come from the Makefile through the environment:
# PYTHON SIMULATE THREADS CHECK_DIR MODELS CARRIER_NETLIST CARRIER_CHAINS TOP_NETLIST TOP_CHAINS FAULT.
set -uo pipefail

level=$1
name=scan_$level
work=$CHECK_DIR/$name
log=$CHECK_DIR/$name.log
here=$(dirname "$0")

fail() {
    echo "$name: FAIL, $1"
    exit 1
}

# INPUTS
inputs=("$CARRIER_NETLIST" "$CARRIER_CHAINS")
if [ "$level" = top ]; then
    inputs+=("$TOP_NETLIST" "$TOP_CHAINS")
elif [ "$level" != carrier ]; then
    fail "unknown level $level"
fi
for file in "${inputs[@]}" $MODELS; do
    [ -f "$file" ] || fail "$file is missing (the layout flow writes the final netlists and chain reports)"
done
rm -rf "$work"
mkdir -p "$work"

top_options=()
if [ "$level" = top ]; then
    top_options=(--top-report "$TOP_CHAINS" --top-netlist "$TOP_NETLIST")
fi
chains() {
    $PYTHON "$here/scan_chains.py" --carrier-report "$CARRIER_CHAINS" --carrier-netlist "$CARRIER_NETLIST" \
        "${top_options[@]}" --models $MODELS "$@"
}

# FAULT
# The fault goes into a copy of the netlist that holds the level's own chains.
if [ -n "${FAULT:-}" ]; then
    chains --fault "$FAULT" --fault-netlist "$work/fault.v" || fail "the fault '$FAULT' was not made"
    if [ "$level" = top ]; then
        TOP_NETLIST=$work/fault.v
        top_options=(--top-report "$TOP_CHAINS" --top-netlist "$TOP_NETLIST")
    else
        CARRIER_NETLIST=$work/fault.v
    fi
fi

# CHAIN TABLE
start=$SECONDS
chains --package "$work/rgm_scan_chains_pkg.sv" --physical-cells "$work/physical_cells.v" > "$work/chains.txt" 2>&1 \
    || { tail -5 "$work/chains.txt"; fail "the chains were not traced, see $work/chains.txt"; }
mismatches=$(sed -n 's/^mismatches with the report: \([0-9]*\)$/\1/p' "$work/chains.txt")
[ -n "$mismatches" ] || fail "no count of mismatches in $work/chains.txt"

# SHIFT
netlists=("$CARRIER_NETLIST")
[ "$level" = top ] && netlists=("$TOP_NETLIST" "$CARRIER_NETLIST")
printf '%s\n' "$work/rgm_scan_chains_pkg.sv" "${netlists[@]}" "$work/physical_cells.v" $MODELS \
    "$here/rgm_scan_shift.sv" > "$work/files.f"
"$here/../run_check.sh" "$here/rgm_${name}_tb.sv" "$work/files.f" "$log"
status=$?
echo "$name: $((SECONDS - start)) s from the chain trace to the end of the shift"

# ORDER
# The shift passes whatever order the flops stand in, so the trace compares the order with the
# report.
if [ "$mismatches" != 0 ]; then
    grep -m 3 '^mismatch: ' "$work/chains.txt"
    fail "$mismatches mismatches of the netlist's chains with the chain report, all in $work/chains.txt"
fi
exit $status
