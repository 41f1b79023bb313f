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

# BACKGROUND STEPS
# A step that needs no later result runs beside the layout. Its log and exit code are kept and
# collected at the end, in the order the steps were started.
mkdir -p build/ci
background=()

later() {
    local name=$1
    shift
    rm -f "build/ci/$name.rc"
    ( "$@" > "build/ci/$name.log" 2>&1; echo $? > "build/ci/$name.rc" ) &
    background+=("$name")
}

# Steps that share a folder run one after another, each with its own log and exit code.
later_in_turn() {
    local names=()
    while [ $# -gt 0 ] && [ "$1" != "--" ]; do
        names+=("$1")
        rm -f "build/ci/$1.rc"
        background+=("$1")
        shift
    done
    shift
    (
        for name in "${names[@]}"; do
            bash -c "$1" > "build/ci/$name.log" 2>&1
            echo $? > "build/ci/$name.rc"
            shift
        done
    ) &
}

# SOURCES, BENCH, MUTANTS AND COVERAGE
for level in rgm_carrier llobregat_rgm; do
    later "signoff-sources-$level" signoff run "signoff/$level.toml" \
        --only lock,design,bench,mutants,coverage --out "build/signoff/$level.ci"
done

# TAG QUEUE PROOF
# The forced entry proof runs the bounds proof again first, in the same folder, so it waits for the
# formal step.
later_in_turn formal formal-entry5 -- \
    "make --no-print-directory formal" \
    "make --no-print-directory formal-entry5"
later late-tag make --no-print-directory check-late-tag

# SYNTHESIS
for level in rgm_carrier llobregat_rgm; do
    step "synth-$level" make --no-print-directory "synth-$level"
done

# PARTITION LAYOUT
# The top reads the partition's views, which come from its routed database. The partition's own
# checks then run beside the top's layout, one after another, since the simulations share a folder.
step carrier-layout make --no-print-directory carrier-gds carrier-views carrier-check
later signoff-early-rgm_carrier signoff run signoff/rgm_carrier.toml --early build/rgm_carrier/5_2_dplace.def
later route-rgm_carrier make --no-print-directory check-route-rgm_carrier
later_in_turn equiv-rgm_carrier checks scan-rgm_carrier -- \
    "make --no-print-directory equiv-rgm_carrier NETLIST=build/rgm_carrier/final.v REMOVE_PORTS=scan_out" \
    "make --no-print-directory checks" \
    "make --no-print-directory check-scan-carrier"
carrier_checks=$!

# TOP LAYOUT
step top-layout make --no-print-directory NAME=llobregat_rgm top-gds top-check
later signoff-early-llobregat_rgm signoff run signoff/llobregat_rgm.toml \
    --early build/llobregat_rgm/5_2_dplace.def
later handoff-views make --no-print-directory views check-views
step route-llobregat_rgm make --no-print-directory check-route-llobregat_rgm
step sources-llobregat_rgm make --no-print-directory NAME=llobregat_rgm check-top-sources
step check-layout make --no-print-directory check-layout
step equiv-llobregat_rgm make --no-print-directory equiv-llobregat_rgm \
    NETLIST=build/llobregat_rgm/final.v REMOVE_PORTS=scan_out
wait $carrier_checks
step scan-llobregat_rgm make --no-print-directory check-scan-top
step latency-final make --no-print-directory check-latency-final

# COLLECTED
wait
for name in "${background[@]}"; do
    echo "=== $name"
    cat "build/ci/$name.log"
    step "$name" test "$(cat "build/ci/$name.rc" 2> /dev/null)" = 0
done

if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
