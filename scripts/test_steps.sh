#!/usr/bin/env bash
# ==============================================================
# test_steps.sh  The project's test command, step by step
# ==============================================================

set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    echo "=== step ${name}: $*"
    local start=$SECONDS
    if "$@"; then
        passed=$((passed + 1))
        echo "=== step ${name}: pass ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failures+=("${name}")
        echo "=== step ${name}: FAIL ($((SECONDS - start)) s)"
    fi
}

step model      make --no-print-directory model-test
step signoff    make --no-print-directory quick
step placement  make --no-print-directory flow-check
step equivalence make --no-print-directory flow-equivalence
step early      make --no-print-directory early
step floorplan  make --no-print-directory floorplan-check 
step slvt       make --no-print-directory slvt-check

if [ ${failed} -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ ${failed} -eq 0 ]
