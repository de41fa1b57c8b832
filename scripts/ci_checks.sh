#!/bin/bash
# CI checks

set -u
cd "$(dirname "$0")/.."
passed=0
failed=0
failures=()
mkdir -p build/ci

# Run one check and count it
check() {
    local name=$1
    shift
    echo "=== $name: $*"
    local start=$SECONDS
    if "$@" > "build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "--- $name passed in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "--- $name FAILED in $((SECONDS - start)) s; last lines of build/ci/$name.log:"
        tail -25 "build/ci/$name.log"
    fi
}

# Sign-off verdict of a run that must not fail
verdict_ok() {
    "$@"
    local status=$?
    [ $status -eq 0 ] || return $status
}

check function   make --no-print-directory signoff-function
check x-check    make --no-print-directory x-check
check invariants make --no-print-directory prove
check synthesis  make --no-print-directory synth
check x-netlist  make --no-print-directory x-check-netlist
check placement  make --no-print-directory layout-ci
check equivalence make --no-print-directory equivalence EQ_NETLIST=build/layout/results/asap7/srlu/base/3_place.v
check early      make --no-print-directory signoff-early

echo "=== summary"
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
