#!/bin/bash
# usage: scan_shift.sh [NETLIST [CHAIN_LIST [WORK_DIR]]]
# The defaults are the base variant's final netlist and the chain list that
# flow/check_scan_chains.tcl writes into the work folder.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
results=${PSI_CORE_RESULTS:-$root/build/psi_core/results/ihp-sg13g2/psi_core/base}
netlist=${1:-$results/6_final.v}
work=${3:-$root/build/scan_check/$(basename "$results")}
chains=${2:-$work/scan_chains.txt}
liberty=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib

for file in "$netlist" "$chains" "$liberty"; do
    if [ ! -f "$file" ]; then
        echo "FAIL  missing $file"
        exit 1
    fi
done
mkdir -p "$work"

# cell models from the kit's liberty
yosys -q -p "read_liberty -ignore_miss_func $liberty; write_verilog -noattr $work/sg13g2_stdcell.v"

# the clock gate has no model there, so the bench brings its own
if grep -q '^module sg13g2_slgcp_1\b' "$work/sg13g2_stdcell.v"; then
    gate_model=
else
    gate_model=$root/tb/sg13g2_slgcp_1.v
fi

iverilog -g2012 -s psi_scan_tb -o "$work/psi_scan_tb.vvp" \
    "$root/tb/psi_scan_tb.sv" \
    "$root/tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv" \
    "$root/tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv" \
    "$root/tb/psi_tb_sram.sv" \
    $gate_model \
    "$work/sg13g2_stdcell.v" \
    "$netlist"

status=0
vvp -n "$work/psi_scan_tb.vvp" "+chains=$chains" > "$work/scan_shift.log" 2>&1 || status=$?

# the memories take random controls while the chains shift, so their port-change warnings are only counted
grep -v 'accessed on an edge next to a change of A_BIST_EN' "$work/scan_shift.log" || true
echo "memory port-change warnings during shift: $(grep -c 'next to a change of A_BIST_EN' "$work/scan_shift.log" || true)"

# a bench that stops early or never prints its figure has failed
if [ "$status" -ne 0 ] || ! grep -q '^FIGURE scan_flush_errors 0$' "$work/scan_shift.log"; then
    echo "FAIL  scan shift simulation (exit $status), log $work/scan_shift.log"
    exit 1
fi
