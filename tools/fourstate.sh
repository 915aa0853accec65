#!/usr/bin/env bash
# ==============================================================
# fourstate.sh  Four-state run: control outputs known after reset
# ==============================================================
# usage: tools/fourstate.sh rtl|NETLIST.v [OUT_DIR]
# Runs tb/oncilla_utx_xcheck_tb.sv in poppy from an unknown start state,
# on the RTL or on a netlist with the kit's cell models.

set -euo pipefail
root="$(cd "$(dirname "$0")/.." && pwd)"
design="${1:?rtl or a netlist}"
out="${2:-${root}/build/xcheck/$(basename "${design}" .v)}"
cells="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"

command -v poppy >/dev/null || { echo "XCHECK FAIL cannot run: poppy not found"; exit 1; }
mkdir -p "${out}/cells"

# cell models of every flavour in use, from the regular ones
for model in "${cells}"/asap7sc7p5t_*_RVT_TT_*.v "${cells}/empty.v"; do
    [ -f "${model}" ] || { echo "XCHECK FAIL cannot run: no cell models in ${cells}"; exit 1; }
    for flavour in L SL; do
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${flavour}/g" "${model}" > "${out}/cells/${flavour}_$(basename "${model}")"
    done
done

{
    if [ "${design}" = rtl ]; then
        echo "${root}/rtl/oncilla_pkg.sv"
        ls "${root}"/rtl/*.sv | grep -v "/oncilla_pkg.sv$"
    else
        echo "${design}"
    fi
    echo "${root}/tb/macros/fakeram_256x128.sv"
    echo "${root}/tb/macros/fakeram7_64x256.sv"
    ls "${out}"/cells/*.v
    echo "${root}/tb/oncilla_utx_xcheck_tb.sv"
} > "${out}/files.f"

cd "${root}"
status=0
poppy sim -f "${out}/files.f" --top oncilla_utx_xcheck_tb -nospecify --timescale 1ns/1ps > "${out}/run.log" 2>&1 || status=$?
grep -E "^XCHECK" "${out}/run.log" || true
if [ ${status} -ne 0 ] || ! grep -q "^XCHECK PASS" "${out}/run.log"; then
    echo "XCHECK FAIL (exit ${status}); log in ${out}/run.log"
    tail -5 "${out}/run.log"
    exit 1
fi
