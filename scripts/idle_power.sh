#!/bin/bash
# usage: PSI_CORE_RESULTS=FLOW_RESULTS_FOLDER [PSI_POWER_STAGE=4_cts] idle_power.sh (default: the base variant's final stage)
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
results=${PSI_CORE_RESULTS:-$root/build/psi_core/results/ihp-sg13g2/psi_core/${PSI_CORE_VARIANT:-base}}
results=$(cd "$results" 2>/dev/null && pwd || echo "$results")
stage=${PSI_POWER_STAGE:-6_final}
work=$root/build/idle_power/$(basename "$results")
if [ "$stage" != 6_final ]; then
    work=$work.$stage
fi
threads=${PSI_POWER_THREADS:-3}
: "${PDK_ROOT:=/opt/pdk}" "${FLOW_HOME:=/opt/orfs/flow}"
export PDK_ROOT FLOW_HOME

fail() {
    echo "FAIL $*"
    exit 1
}

# inputs
# a stage before routing has no netlist or parasitics of its own: the netlist is written here, and the
# power check estimates the wires from placement
if [ "$stage" = 6_final ]; then
    inputs=("$results/6_final.v" "$results/6_final.odb" "$results/6_final.spef")
    spef=$results/6_final.spef
else
    inputs=("$results/$stage.odb")
    spef=
fi
for file in "${inputs[@]}"; do
    [ -r "$file" ] || fail "missing $file"
done
for tool in yosys verilator openroad; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
rm -rf "$work"
mkdir -p "$work"
netlist=$results/6_final.v
if [ "$stage" != 6_final ]; then
    netlist=$work/$stage.v
    PSI_FLAT_ODB=$results/$stage.odb PSI_FLAT_NETLIST=$netlist \
        openroad -exit -no_init -no_splash -log "$work/netlist.log" "$root/flow/flat/netlist.tcl" \
        || fail "netlist of $stage not written, see $work/netlist.log"
fi

# cell and pad models from the kit's Liberty; the clock gate has a statetable, which read_liberty skips
stdcell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
pad_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $stdcell_lib; read_liberty -ignore_miss_func $pad_lib; write_verilog -noattr $work/cells.v"
gate_model=tb/sg13g2_slgcp_1.v
if grep -q '^module sg13g2_slgcp_1\b' "$work/cells.v"; then
    gate_model=
fi

# workload bench on the routed partition inside the chip top
# Trace code is large at this size, so the slow-path files are compiled without optimisation.
cd "$root"
verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --trace --trace-underscore --x-initial unique --x-assign unique \
    -j "$threads" --output-split 20000 --output-split-cfuncs 2000 --output-split-ctrace 2000 \
    -MAKEFLAGS "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --Mdir "$work/obj" --top-module psi_power_tb -o sim \
    "$work/cells.v" $gate_model \
    tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv tb/psi_tb_sram.sv \
    "$netlist" rtl/psi_chip.v tb/psi_chip_tb.sv tb/psi_power_tb.sv \
    > "$work/verilator.log" 2>&1 || fail "verilator build, see $work/verilator.log"

# whole run, which must pass and gives the windows
run_args=(+verilator+seed+1 +verilator+rand+reset+2 +test=workload +period_ns=8.695)
"$work/obj/sim" "${run_args[@]}" > "$work/workload.log" 2>&1 || fail "workload run on the netlist stopped, see $work/workload.log"
grep -q "BENCH FAIL" "$work/workload.log" && fail "workload run on the netlist, see $work/workload.log"
grep -q "^BENCH PASS$" "$work/workload.log" || fail "workload run on the netlist ended without BENCH PASS"
figure() {
    awk -v name="$1" '$1 == "FIGURE" && $2 == name { value = $3 } END { print value }' "$work/workload.log"
}
idle_from=$(figure idle_start_ns)
idle_to=$(figure idle_end_ns)
load_from=$(figure load_start_ns)
load_to=$(figure load_end_ns)
for value in "$idle_from" "$idle_to" "$load_from" "$load_to"; do
    [[ $value =~ ^[0-9]+$ ]] || fail "workload run printed no power windows"
done
echo "windows: idle $idle_from to $idle_to ns, load $load_from to $load_to ns"

# one run for each window's activity
"$work/obj/sim" "${run_args[@]}" +dump_file="$work/idle.vcd" +dump_from_ns="$idle_from" +dump_to_ns="$idle_to" \
    > "$work/idle.log" 2>&1 &
idle_run=$!
"$work/obj/sim" "${run_args[@]}" +dump_file="$work/load.vcd" +dump_from_ns="$load_from" +dump_to_ns="$load_to" \
    > "$work/load.log" 2>&1 &
load_run=$!
wait "$idle_run" || fail "idle window run, see $work/idle.log"
wait "$load_run" || fail "load window run, see $work/load.log"
for window in idle load; do
    grep -q "^activity from" "$work/$window.log" || fail "$window window run ended before its window"
done

# read_vcd stops on the values of real variables ("stoll"), such as the SRAM model's access times, so
# those variables leave the files; the power comes from the nets alone
for window in idle load; do
    awk '$1 == "$var" && $2 == "real" { real[$4] = 1; next }
         /^r/ && ($2 in real) { next }
         { print }' "$work/$window.vcd" > "$work/$window.nets.vcd" || fail "$window window's real variables not removed"
    mv -f "$work/$window.nets.vcd" "$work/$window.vcd"
done

# power of both windows
PSI_POWER_ODB=$results/$stage.odb \
PSI_POWER_SPEF=$spef \
PSI_POWER_SDC=$root/flow/psi_core/constraints/psi_core_func.sdc \
PSI_POWER_IDLE_VCD=$work/idle.vcd \
PSI_POWER_LOAD_VCD=$work/load.vcd \
    openroad -exit -no_init -no_splash -threads "$threads" -log "$work/power.log" "$root/flow/check_idle_power.tcl"
