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

# SOURCES
for level in rgm_carrier llobregat_rgm; do
    step "signoff-sources-$level" signoff run "signoff/$level.toml" --only lock,design,bench \
        --out "build/signoff/$level.ci"
done

# SYNTHESIS
for level in rgm_carrier llobregat_rgm; do
    step "synth-$level" make --no-print-directory "synth-$level"
done

# EARLY SIGN-OFF
# Constraints and exceptions of each level on its synthesized netlist. The top needs the
# partition's views, so the partition's layout must come before it.
for level in rgm_carrier llobregat_rgm; do
    step "signoff-early-$level" signoff run "signoff/$level.toml" --early "build/$level/1_synth.v"
done

# EQUIVALENCE
for level in rgm_carrier llobregat_rgm; do
    step "equiv-$level" make --no-print-directory "equiv-$level"
done

if [ $failed -gt 0 ]; then
    echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
