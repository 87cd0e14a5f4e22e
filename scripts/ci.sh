#!/usr/bin/env bash
# Checks run on every landing

cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

# Run one named step, keep its log, and count it
step() {
    local name=$1
    shift
    echo "ci: $name: running"
    local start=$(date +%s)
    if "$@" > build/ci/$name.log 2>&1; then
        passed=$((passed + 1))
        echo "ci: $name: passed in $(( $(date +%s) - start )) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "ci: $name: FAILED in $(( $(date +%s) - start )) s"
        tail -25 build/ci/$name.log
    fi
    grep -E "^(PASS|FAIL|ERROR|OPEN|SKIP|N/A) |^SIGNOFF|FIGURE" build/ci/$name.log | head -40
}

# Function checks of the sign-off on release 1.2, release 1.1's patched sources
step queue_fix_sources make queue-fix-src
step signoff_function signoff run signoff/hit_concentrator_low_power.toml --only lock,design,bench,mutants,coverage

# Flow through global placement, its checks and their self-tests
step flow make ci-flow
step flow_selftest make check-selftest

# Equivalence of the placed netlist with the RTL, and its self-test
step equivalence make equiv
step equivalence_selftest make equiv-selftest

# Capture test of the clock gates' enables on the placed release 1.2
# design, and its self-test
step capture_enables make low-power-capture-placed
step capture_enables_selftest make low-power-capture-selftest

# Stepping B touch count on its spoiled inputs
step touch_selftest make touch-selftest

# Constraints and taps of the placed design
step early make early

echo "ci: failed steps: ${failures[*]:-none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
