#!/bin/bash
# Builds both levels to GDS from the sources, runs the whole sign-off on each and the project's own
# checks. SIGNOFF_FLAGS go to both whole sign-off runs (for a release: --release).
set -u
cd "$(dirname "$0")/.."
flags=${SIGNOFF_FLAGS:-}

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

# A step that needs no later result runs in the background. Its log and exit code are kept and
# collected where the script waits for it.
mkdir -p build/signoff-steps
later() {
    local name=$1
    shift
    rm -f "build/signoff-steps/$name.rc"
    ( "$@" > "build/signoff-steps/$name.log" 2>&1; echo $? > "build/signoff-steps/$name.rc" ) &
}

collect() {
    local name
    for name in "$@"; do
        echo "=== $name"
        cat "build/signoff-steps/$name.log"
        step "$name" test "$(cat "build/signoff-steps/$name.rc" 2> /dev/null)" = 0
    done
}

# WHOLE RUNS
# One whole sign-off run at a time, to keep within the machine's memory. Layout steps and own checks
# go on beside it.
whole_run() {
    flock build/signoff-steps/whole-run.lock signoff run "$@"
}

# SYNTHESIS
step synth-rgm_carrier make --no-print-directory synth-rgm_carrier
step synth-llobregat_rgm make --no-print-directory synth-llobregat_rgm

# PARTITION
# The top reads the partition's views, which come from its routed database. The partition's whole
# run then goes on beside the top's layout: the top's level check reads that run, so the top's
# own whole run waits for it.
step carrier-layout make --no-print-directory carrier-gds carrier-views carrier-check
later signoff-rgm_carrier whole_run signoff/rgm_carrier.toml $flags
carrier_signoff=$!

# TOP
step top-layout make --no-print-directory NAME=llobregat_rgm top-gds top-check
later handoff-views make --no-print-directory views check-views
handoff=$!

# OWN CHECKS ON THE LAYOUTS
step checks make --no-print-directory checks check-layout
for level in rgm_carrier llobregat_rgm; do
    step "equiv-$level" make --no-print-directory "equiv-$level" \
        NETLIST="build/$level/final.v" REMOVE_PORTS=scan_out
done
step sources-llobregat_rgm make --no-print-directory NAME=llobregat_rgm check-top-sources
step scan-rgm_carrier make --no-print-directory check-scan-carrier
step scan-llobregat_rgm make --no-print-directory check-scan-top
step latency-final make --no-print-directory check-latency-final
step bus-plan make --no-print-directory bus-plan
for level in rgm_carrier llobregat_rgm; do
    step "route-$level" make --no-print-directory "check-route-$level"
done

wait $carrier_signoff
collect signoff-rgm_carrier
later signoff-llobregat_rgm whole_run signoff/llobregat_rgm.toml $flags
top_signoff=$!

# OWN CHECKS ON THE WHOLE RUNS
wait $top_signoff
collect signoff-llobregat_rgm
step flat-timing make --no-print-directory flat-timing FLAT_TOP_DIR=build/signoff/llobregat_rgm
step ir-sum make --no-print-directory ir-sum
step power-units make --no-print-directory power-units
step gate-paths make --no-print-directory gate-paths

wait $handoff
collect handoff-views

if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
