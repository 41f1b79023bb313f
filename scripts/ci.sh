#!/bin/bash
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== $name"
    local started=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - started)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - started)) s"
    fi
}

# LOCK
step lock signoff lock

# REFERENCE MODEL
step model python3 -m pytest -q -p no:cacheprovider model/
step cases python3 model/gen_cases.py --check

# SOURCES, BENCH AND MUTANTS
for level in rgm_carrier llobregat_rgm; do
    step "signoff-sources-$level" signoff run "signoff/$level.toml" --only lock,design,bench,mutants \
        --out "build/signoff/$level.ci"
done

# SYNTHESIS
for level in rgm_carrier llobregat_rgm; do
    step "synth-$level" make --no-print-directory "synth-$level"
done

# PARTITION LAYOUT
# The top reads the partition's views, so the partition is placed first.
step carrier-layout make --no-print-directory carrier-place carrier-views carrier-check
step signoff-early-rgm_carrier signoff run signoff/rgm_carrier.toml --early build/rgm_carrier/5_2_dplace.def

# TOP LAYOUT
step top-layout make --no-print-directory NAME=llobregat_rgm top-dplace top-check
step signoff-early-llobregat_rgm signoff run signoff/llobregat_rgm.toml \
    --early build/llobregat_rgm/5_2_dplace.def
step check-layout make --no-print-directory check-layout

# EQUIVALENCE
# The last netlist of the flow, scan stitched, against the RTL.
for level in rgm_carrier llobregat_rgm; do
    step "equiv-$level" make --no-print-directory "equiv-$level" \
        NETLIST="build/$level/5_2_dplace.v" REMOVE_PORTS=scan_out
done

# OWN CHECKS
step checks make --no-print-directory checks

if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
