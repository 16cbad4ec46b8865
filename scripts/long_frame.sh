#!/bin/bash
# usage: long_frame.sh [RTL_DIR [WORK_DIR]], by default rtl and build/long_frame
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
rtl_dir=$(cd "${1:-rtl}" 2>/dev/null && pwd || echo "${1:-rtl}")
work=${2:-build/long_frame}
time_limit=${LONG_FRAME_TIMEOUT:-900}
threads=${LONG_FRAME_THREADS:-4}
: "${PDK_ROOT:=/opt/pdk}" "${FLOW_HOME:=/opt/orfs/flow}"

fail() {
    echo "long_frame: FAIL $*"
    exit 1
}

# inputs
for tool in python3 yosys verilator make timeout; do
    command -v "$tool" > /dev/null || fail "missing tool $tool"
done
stdcell_lib=$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
pad_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib
rtl_files=("$rtl_dir"/*.v)
bench_files=(tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv tb/psi_tb_sram.sv tb/psi_chip_tb.sv)
for file in "$stdcell_lib" "$pad_lib" "$rtl_dir/psi_chip.v" "${rtl_files[@]}" "${bench_files[@]}"; do
    [ -r "$file" ] || fail "missing $file"
done
rm -rf "$work"
mkdir -p "$work"

# the case must be the one that the model gives
python3 model/gen_long_frame.py --check tests/cases/long_frame > "$work/case.log" 2>&1 \
    || { cat "$work/case.log"; fail "tests/cases/long_frame differs from the model"; }

# pad and cell models from the kit's Liberty; the clock gate has a statetable, which read_liberty skips
yosys -q -l "$work/cells.log" -p "read_liberty -ignore_miss_func $stdcell_lib; read_liberty -ignore_miss_func $pad_lib; write_verilog -noattr $work/cells.v" \
    || fail "cell models, see $work/cells.log"
gate_model=tb/sg13g2_slgcp_1.v
if grep -q '^module sg13g2_slgcp_1\b' "$work/cells.v"; then
    gate_model=
fi

# the bench as sign-off builds it
verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    -j "$threads" --output-groups "$threads" --output-split-cfuncs 1000 \
    -MAKEFLAGS "OPT_FAST=-O2 OPT_GLOBAL=-O1" \
    --Mdir "$work/obj" --top-module psi_chip_tb -o bench \
    "$work/cells.v" $gate_model "${bench_files[@]:0:3}" "${rtl_files[@]}" tb/psi_chip_tb.sv \
    > "$work/build.log" 2>&1 || fail "verilator build, see $work/build.log"

# the run
start=$(date +%s)
timeout "$time_limit" "$work/obj/bench" +verilator+seed+1 +test=long_frame +period_ns=8.695 > "$work/run.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -m 20 -e "^BENCH FAIL" -e "^long frame:" "$work/run.log"
[ "$status" -ne 124 ] || fail "run stopped after $time_limit s, see $work/run.log"
grep -q "BENCH FAIL" "$work/run.log" && fail "see $work/run.log ($seconds s)"
[ "$status" -eq 0 ] || fail "run ended with status $status, see $work/run.log"
grep -q "^BENCH PASS$" "$work/run.log" || fail "run ended without BENCH PASS, see $work/run.log"
echo "long_frame: PASS in $seconds s"
