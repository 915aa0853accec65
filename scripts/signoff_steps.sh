#!/usr/bin/env bash
# ==============================================================
# signoff_steps.sh  Rebuild to GDS, sign-off and own checks
# ==============================================================

set -u
cd "$(dirname "$0")/.."

variant=${VARIANT:-base}
jobs=${SIGNOFF_JOBS:-3}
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

# The whole sign-off prints SIGNOFF OPEN (exit 0) while pending rows
# cover every miss; only SIGNOFF PASS is signed off.
signoff_run() {
    signoff run signoff/oncilla_utx.toml -D variant="${variant}" -j "${jobs}" \
        --out "build/signoff/full-${variant}" | tee "build/signoff-${variant}.log"
    local status=${PIPESTATUS[0]}
    grep -q "^SIGNOFF PASS" "build/signoff-${variant}.log" && return 0
    return $(( status == 0 ? 1 : status ))
}

mkdir -p build
step layout       make --no-print-directory VARIANT="${variant}" flow-final flow-route flow-final-picture
step views        make --no-print-directory VARIANT="${variant}" flow-views
step signoff      signoff_run
step scan         make --no-print-directory VARIANT="${variant}" scan-check
step fourstate    bash tools/fourstate.sh "build/${variant}/final.v" "build/${variant}/xcheck"
step utilization  python3 scripts/utilization.py "build/${variant}/final.def" --max 48
step slvt         python3 scripts/slvt_share.py "build/${variant}/final.def" --max 28
step floorplan    python3 scripts/floorplan_check.py "build/${variant}/final.def" --config flow/config.mk \
                      --util-min 40 --util-max 48
step narrow       make --no-print-directory VARIANT=narrow flow-place
step pins         python3 scripts/pin_compare.py build/flow/placed.def build/flow/narrow/placed.def

if [ ${failed} -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ ${failed} -eq 0 ]
