#!/bin/bash
# Builds both levels to GDS from the sources, runs the whole sign-off on each and the project's own
# checks, and the same for release 1.1's ECO as soon as release 1.0's partition stands. SIGNOFF_FLAGS
# go to all four whole sign-off runs (for a release: --release).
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

# ECO PARTITION
# Release 1.1's cones go into release 1.0's routed partition, which needs nothing of the top, so
# the ECO's layout, its checks and its whole run go on beside release 1.0's top.
eco_partition() {
    local name
    for name in eco-layout eco-route eco-removed eco-equiv signoff-rgm_carrier_eco; do
        rm -f "build/signoff-steps/$name.rc"
    done
    make --no-print-directory eco-layout > build/signoff-steps/eco-layout.log 2>&1
    echo $? > build/signoff-steps/eco-layout.rc
    make --no-print-directory check-route-eco > build/signoff-steps/eco-route.log 2>&1
    echo $? > build/signoff-steps/eco-route.rc
    make --no-print-directory check-eco-removed > build/signoff-steps/eco-removed.log 2>&1
    echo $? > build/signoff-steps/eco-removed.rc
    whole_run signoff/rgm_carrier_eco.toml $flags > build/signoff-steps/signoff-rgm_carrier_eco.log 2>&1
    echo $? > build/signoff-steps/signoff-rgm_carrier_eco.rc
    make --no-print-directory eco-equiv ECO_NETLIST=final > build/signoff-steps/eco-equiv.log 2>&1
    echo $? > build/signoff-steps/eco-equiv.rc
}
eco_partition &
eco_carrier=$!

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

# ECO TOP
# The top of release 1.1 is release 1.0's layout with the ECO partition's views and GDS. Its whole
# run waits for the ECO partition's, which its level check reads, and for release 1.0's top run.
wait $eco_carrier
collect eco-layout eco-route eco-removed signoff-rgm_carrier_eco eco-equiv
step eco-top make --no-print-directory eco-top eco-top-start eco-top-gds check-eco-top
later eco-check-views make --no-print-directory eco-handoff eco-check-views
eco_handoff=$!
step eco-check-scan make --no-print-directory eco-check-scan
step eco-latency make --no-print-directory eco-check-latency-final
step signoff-llobregat_rgm_eco whole_run signoff/llobregat_rgm_eco.toml $flags

# OWN CHECKS ON THE WHOLE RUNS
wait $top_signoff
collect signoff-llobregat_rgm
step flat-timing make --no-print-directory flat-timing FLAT_TOP_DIR=build/signoff/llobregat_rgm
step ir-sum make --no-print-directory ir-sum
step eco-flat-timing make --no-print-directory eco-flat-timing
step eco-ir-sum make --no-print-directory eco-ir-sum

wait $handoff
collect handoff-views
wait $eco_handoff
collect eco-check-views

if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
