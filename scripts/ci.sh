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

# SOURCES, BENCH, MUTANTS AND COVERAGE
# These need no layout, so they run beside it and are collected at the end.
mkdir -p build/ci
for level in rgm_carrier llobregat_rgm; do
    rm -f "build/ci/signoff-$level.rc"
done
(
    for level in rgm_carrier llobregat_rgm; do
        signoff run "signoff/$level.toml" --only lock,design,bench,mutants,coverage \
            --out "build/signoff/$level.ci" > "build/ci/signoff-$level.log" 2>&1
        echo $? > "build/ci/signoff-$level.rc"
    done
) &
sources=$!

# SYNTHESIS
for level in rgm_carrier llobregat_rgm; do
    step "synth-$level" make --no-print-directory "synth-$level"
done

# PARTITION LAYOUT
# The top reads the partition's views, which come from its routed database.
step carrier-layout make --no-print-directory carrier-gds carrier-views carrier-check
step signoff-early-rgm_carrier signoff run signoff/rgm_carrier.toml --early build/rgm_carrier/5_2_dplace.def
step route-rgm_carrier make --no-print-directory check-route-rgm_carrier

# TOP LAYOUT
step top-layout make --no-print-directory NAME=llobregat_rgm top-gds top-check
step signoff-early-llobregat_rgm signoff run signoff/llobregat_rgm.toml \
    --early build/llobregat_rgm/5_2_dplace.def
step route-llobregat_rgm make --no-print-directory check-route-llobregat_rgm
step sources-llobregat_rgm make --no-print-directory NAME=llobregat_rgm check-top-sources
step check-layout make --no-print-directory check-layout

# EQUIVALENCE
# The last netlist of the flow against the RTL, with the scan outputs left out.
for level in rgm_carrier llobregat_rgm; do
    step "equiv-$level" make --no-print-directory "equiv-$level" \
        NETLIST="build/$level/final.v" REMOVE_PORTS=scan_out
done

# OWN CHECKS
step checks make --no-print-directory checks
step scan-rgm_carrier make --no-print-directory check-scan-carrier
step scan-llobregat_rgm make --no-print-directory check-scan-top

# COLLECTED
wait $sources
for level in rgm_carrier llobregat_rgm; do
    echo "=== signoff-sources-$level"
    cat "build/ci/signoff-$level.log"
    step "signoff-sources-$level" test "$(cat "build/ci/signoff-$level.rc" 2> /dev/null)" = 0
done

if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
