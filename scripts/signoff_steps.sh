#!/usr/bin/env bash
# ==============================================================
# signoff_steps.sh  Both revisions to GDS, sign-off and own checks
# ==============================================================

set -u
cd "$(dirname "$0")/.."

revisions=${REVISIONS:-base narrow}
jobs=${SIGNOFF_JOBS:-7}
release=${RELEASE:-0}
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
# cover every miss; only SIGNOFF PASS is signed off. Both revisions record
# their figures into runs/signoff.csv from the same tree. A release run
# records nothing: the sign-off refuses --record beside --release, and
# compares the run's figures with the committed runs/signoff.csv instead,
# so a recording run and a commit of its figures come first.
signoff_run() {
    local variant=$1
    local options=(--record)
    if [ "${release}" = 1 ]; then
        options=(--release)
    fi
    signoff run signoff/oncilla_utx.toml -D variant="${variant}" -j "${jobs}" "${options[@]}" \
        --out "build/signoff/full-${variant}" | tee "build/signoff-${variant}.log"
    local status=${PIPESTATUS[0]}
    grep -q "^SIGNOFF PASS" "build/signoff-${variant}.log" && return 0
    return $(( status == 0 ? 1 : status ))
}

mkdir -p build

# layouts and views
for variant in ${revisions}; do
    step "layout-${variant}" make --no-print-directory VARIANT="${variant}" flow-final flow-route flow-final-picture
    step "views-${variant}"  make --no-print-directory VARIANT="${variant}" flow-views
done
step pins python3 scripts/pin_compare.py build/base/final.def build/narrow/final.def

# sign-off, one whole run at a time
for variant in ${revisions}; do
    step "signoff-${variant}" signoff_run "${variant}"
done

# own checks
for variant in ${revisions}; do
    step "scan-${variant}"        make --no-print-directory VARIANT="${variant}" scan-check
    step "fourstate-${variant}"   bash tools/fourstate.sh "build/${variant}/final.v" "build/${variant}/xcheck"
    step "utilization-${variant}" python3 scripts/utilization.py "build/${variant}/final.def" --max 48
    step "slvt-${variant}"        python3 scripts/slvt_share.py "build/${variant}/final.def" --max 28
    step "floorplan-${variant}"   python3 scripts/floorplan_check.py "build/${variant}/final.def" \
                                      --config flow/config.mk --util-min 40 --util-max 48
    step "scanen-${variant}"      make --no-print-directory VARIANT="${variant}" flow-scan-enable
    step "buffers-${variant}"     make --no-print-directory VARIANT="${variant}" flow-buffers
done
step handoff make --no-print-directory handoff

if [ ${failed} -gt 0 ]; then
    echo "failed steps: ${failures[*]}"
fi
echo "${passed} passed, ${failed} failed"
[ ${failed} -eq 0 ]
