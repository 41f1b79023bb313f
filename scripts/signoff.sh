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

# PARTITION
# The top's level check reads the partition's whole run, so the partition goes first.
step synth-rgm_carrier make --no-print-directory synth-rgm_carrier
step carrier-layout make --no-print-directory carrier-gds carrier-views carrier-check
step signoff-rgm_carrier signoff run signoff/rgm_carrier.toml

# TOP
step synth-llobregat_rgm make --no-print-directory synth-llobregat_rgm
step top-layout make --no-print-directory NAME=llobregat_rgm top-gds top-check
step signoff-llobregat_rgm signoff run signoff/llobregat_rgm.toml

# OWN CHECKS
step checks make --no-print-directory checks check-layout
step scan-rgm_carrier make --no-print-directory check-scan-carrier
step scan-llobregat_rgm make --no-print-directory check-scan-top
step flat-timing make --no-print-directory flat-timing FLAT_TOP_DIR=build/signoff/llobregat_rgm
step ir-sum make --no-print-directory ir-sum
step bus-plan make --no-print-directory bus-plan
for level in rgm_carrier llobregat_rgm; do
    step "route-$level" make --no-print-directory "check-route-$level"
done

if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
