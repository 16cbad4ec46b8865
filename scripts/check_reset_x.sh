#!/bin/bash
# usage: check_reset_x.sh [RTL_DIR [OUT_DIR]], by default rtl and build/reset_x/sim
set -uo pipefail

cd "$(dirname "$0")/.."

fail() {
    echo "check_reset_x: $*" >&2
    exit 1
}

rtl_dir=${1:-${RESET_X_RTL:-rtl}}
out_dir=${2:-${RESET_X_OUT:-build/reset_x/sim}}
time_limit=${RESET_X_TIMEOUT:-600}

# tools and inputs
# version 12 of Icarus leaves the delayed clock of the kit's clock gate undriven, so every gated clock would read X
command -v iverilog > /dev/null || fail "iverilog not found"
command -v vvp > /dev/null || fail "vvp not found"
icarus_major=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p' | head -n 1)
[ -n "$icarus_major" ] && [ "$icarus_major" -ge 13 ] || fail "Icarus Verilog 13 or later is needed, found '$(iverilog -V 2>&1 | head -n 1)'"

[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
io_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
cell_primitives=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

rtl_files=("$rtl_dir"/*.v)
bench_files=(tb/psi_reset_x_tb.v tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv tb/psi_tb_sram.sv)
for file in "$rtl_dir/psi_chip.v" "${rtl_files[@]}" "${bench_files[@]}" "$io_models" "$cell_models" "$cell_primitives"; do
    [ -f "$file" ] || fail "missing input $file"
done

mkdir -p "$out_dir"
rm -f "$out_dir/psi_reset_x.vvp" "$out_dir/compile.log" "$out_dir/sim.log"

# compile
# the bench comes first so that its timescale covers the RTL, and the SRAM models need SystemVerilog
# the kit's models are read in place as libraries, so only the cells that the RTL instantiates are elaborated
iverilog -g2012 -s psi_reset_x_tb -o "$out_dir/psi_reset_x.vvp" \
    tb/psi_reset_x_tb.v "${rtl_files[@]}" \
    tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv tb/psi_tb_sram.sv \
    -l "$io_models" -l "$cell_models" -l "$cell_primitives" > "$out_dir/compile.log" 2>&1
compile_status=$?

# the kit's specify blocks carry conditional edge paths that Icarus skips, and timing is not simulated here
grep -v "sorry: ifnone with an edge-sensitive path is not supported" "$out_dir/compile.log"
[ "$compile_status" -eq 0 ] || fail "compile failed ($compile_status), see $out_dir/compile.log"
if grep -q "will not be driven" "$out_dir/compile.log"; then
    fail "a cell model has undriven nets in this simulator, see $out_dir/compile.log"
fi

# simulate
timeout "$time_limit" vvp -n "$out_dir/psi_reset_x.vvp" > "$out_dir/sim.log" 2>&1
sim_status=$?
grep -v "\$finish called" "$out_dir/sim.log"
[ "$sim_status" -ne 124 ] || fail "simulation timed out after $time_limit s"
[ "$sim_status" -eq 0 ] || fail "simulation failed ($sim_status), see $out_dir/sim.log"

# verdict
if grep -q "BENCH FAIL" "$out_dir/sim.log"; then
    fail "an SRAM model reported a fault, see $out_dir/sim.log"
fi
unknown=$(sed -n 's/^FIGURE reset_x_control_unknown \([0-9]*\)$/\1/p' "$out_dir/sim.log")
[ -n "$unknown" ] || fail "the bench gave no result, see $out_dir/sim.log"
[ "$unknown" -eq 0 ] || fail "control signals unknown after reset: $unknown"
echo "check_reset_x: no control signal unknown after reset"
