#!/usr/bin/env bash
# ==============================================================
# scan_shift.sh  Scan shift and capture through every chain
# ==============================================================
# usage: tools/scan_shift.sh NETLIST.v [OUT_DIR]

set -uo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
design="${1:?a netlist}"
out="${2:-${root}/build/scan/$(basename "${design}" .v)}"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
threads="${SCAN_THREADS:-4}"

fail() {
    echo "SCAN FAIL $*"
    exit 1
}

[ -f "${design}" ] || fail "cannot run: no netlist ${design}"
command -v poppy >/dev/null || fail "cannot run: poppy not found"
command -v timeout >/dev/null || fail "cannot run: timeout not found"
python="${PYTHON:-python3}"
command -v "${python}" >/dev/null || fail "cannot run: ${python} not found"
for source in "${root}/tb/oncilla_utx_scan_tb.sv" "${root}"/tb/macros/fakeram_256x128.sv \
              "${root}"/tb/macros/fakeram7_64x256.sv "${root}/scripts/scan_chains.py" \
              "${root}/constraints/oncilla_utx_func.sdc"; do
    [ -f "${source}" ] || fail "cannot run: ${source} missing"
done
design="$(realpath "${design}")"
mkdir -p "${out}/cells" || fail "cannot run: cannot make ${out}"
out="$(realpath "${out}")"

# --------------------------------------------------------------
# Cell models
# --------------------------------------------------------------
for model in "${cells}"/asap7sc7p5t_*_RVT_TT_*.v "${cells}/empty.v"; do
    [ -f "${model}" ] || fail "cannot run: no cell models in ${cells}"
    for flavour in L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "${model}" > "${out}/cells/${flavour}_$(basename "${model}")" \
            || fail "cannot run: cannot copy ${model}"
    done
done

# --------------------------------------------------------------
# Capture rule from the functional constraints
# --------------------------------------------------------------
constraints="${root}/constraints/oncilla_utx_func.sdc"
capture_cycles="$(sed -n 's/^set capture_cycles *\([0-9][0-9]*\) *$/\1/p' "${constraints}")"
clock_period="$(sed -n 's/^set period *\([0-9.][0-9.]*\) *$/\1/p' "${constraints}")"
[ -n "${capture_cycles}" ] && [ -n "${clock_period}" ] \
    || fail "cannot run: no capture_cycles or period in ${constraints}"
echo "SCAN capture rule: ${capture_cycles} cycles of ${clock_period} ps after scan_en changes"

# --------------------------------------------------------------
# Chains from the netlist
# --------------------------------------------------------------
rm -f "${out}/chains.txt"
trace_status=0
"${python}" "${root}/scripts/scan_chains.py" "${design}" --out "${out}/chains.txt" > "${out}/trace.log" 2>&1 \
    || trace_status=$?
grep -E "^(TRACE [0-9]|SCAN FAIL)" "${out}/trace.log"
[ -s "${out}/chains.txt" ] || fail "cannot run: the tracer wrote no chain file; log in ${out}/trace.log"

# --------------------------------------------------------------
# Shift simulation
# --------------------------------------------------------------
{
    echo "${design}"
    echo "${root}/tb/macros/fakeram_256x128.sv"
    echo "${root}/tb/macros/fakeram7_64x256.sv"
    ls "${out}"/cells/*.v
    echo "${root}/tb/oncilla_utx_scan_tb.sv"
} > "${out}/files.f"

cd "${out}" || fail "cannot run: cannot enter ${out}"
start=${SECONDS}
sim_status=0
timeout "${SCAN_TIME_LIMIT:-1800}" poppy sim -f "${out}/files.f" --top oncilla_utx_scan_tb -nospecify --timescale 1ns/1ps \
    --threads "${threads}" "+chains=${out}/chains.txt" "+capture_cycles=${capture_cycles}" \
    "+clock_period_ps=${clock_period}" > "${out}/run.log" 2>&1 || sim_status=$?
echo "SCAN simulation took $((SECONDS - start)) s (exit ${sim_status})"
grep -E "^SCAN " "${out}/run.log"

if [ ${trace_status} -ne 0 ]; then
    fail "tracer found faults (exit ${trace_status}); log in ${out}/trace.log"
fi
if [ ${sim_status} -ne 0 ] || ! grep -q "^SCAN PASS" "${out}/run.log"; then
    grep -q "^SCAN FAIL" "${out}/run.log" || tail -5 "${out}/run.log"
    [ ${sim_status} -ne 124 ] || fail "simulation ran out of time (${SCAN_TIME_LIMIT:-1800} s)"
    fail "simulation (exit ${sim_status}); log in ${out}/run.log"
fi
