#!/bin/bash
# usage: mbist_timed.sh [CORNER...]   (slow and fast when none is given)
# PSI_MBIST_TIMED_PERIOD_NS sets the core clock period, PSI_MBIST_TIMED_SDF_<CORNER> takes a
# written SDF in place of the one of that corner, PSI_MBIST_TIMED_LIMIT_S is each run's time limit,
# PSI_MBIST_TIMED_WORK the work folder, PSI_MBIST_TIMED_THREADS the runs at once (4), and
# PSI_MBIST_TIMED_TESTS=mbist or mbist_fault runs one of the two, PSI_MBIST_TIMED_SRAM_LIMITS takes a
# written file of SRAM limits in place of the one from the SDF (both for bad inputs), and
# PSI_MBIST_TIMED_PARASITICS=flow takes the flow's parasitics of both levels (those of the flat timing)
# even where sign-off's own of the corner are there. PSI_MBIST_TIMED_CORE and PSI_MBIST_TIMED_CHIP take
# the flow results of another variant, and PSI_MBIST_TIMED_BENCH another bench.
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
core_results=${PSI_MBIST_TIMED_CORE:-$root/build/psi_core/results/ihp-sg13g2/psi_core/base}
chip_results=${PSI_MBIST_TIMED_CHIP:-$root/build/psi_chip/results/ihp-sg13g2/psi_chip/base}
signoff=$root/build/signoff
work=${PSI_MBIST_TIMED_WORK:-$root/build/mbist_timed}
period=${PSI_MBIST_TIMED_PERIOD_NS:-8.695}
limit=${PSI_MBIST_TIMED_LIMIT_S:-14400}
threads=${PSI_MBIST_TIMED_THREADS:-4}
parasitics_source=${PSI_MBIST_TIMED_PARASITICS:-signoff}
corners=("$@")
[ ${#corners[@]} -gt 0 ] || corners=(slow fast)
: "${PDK_ROOT:=/opt/pdk}" "${FLOW_HOME:=/opt/orfs/flow}"
export PDK_ROOT FLOW_HOME
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
macros=("$root/tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv" "$root/tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv")
models=("$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_io/verilog/sg13g2_io.v" "${macros[@]}")

fail() {
    echo "FAIL $*"
    exit 1
}

# inputs
for file in "$core_results/6_final.odb" "$core_results/6_final.spef" "$chip_results/6_final.odb" \
            "$chip_results/6_final.spef" "${models[@]}" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"; do
    [ -r "$file" ] || fail "missing $file"
done
for tool in openroad sta tclsh iverilog vvp timeout python3; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
for corner in "${corners[@]}"; do
    [[ $corner == slow || $corner == fast ]] || fail "unknown corner $corner"
done
mkdir -p "$work/netlist"

# netlists of both levels from their routed databases, with the antenna diodes that the parasitics reach
for level in psi_chip psi_core; do
    results=$chip_results
    [ $level = psi_core ] && results=$core_results
    PSI_FLAT_ODB=$results/6_final.odb PSI_FLAT_NETLIST=$work/netlist/$level.v \
        openroad -no_init -no_splash -exit -threads 1 "$root/flow/flat/netlist.tcl" > "$work/netlist/$level.log" 2>&1 \
        || fail "netlist of $level, see $work/netlist/$level.log"
    tclsh "$root/flow/sdf/icarus_netlist.tcl" "$work/netlist/$level.v" "$work/netlist/${level}_icarus.v" "${macros[@]}" \
        || fail "netlist of $level for Icarus"
done
tclsh "$root/flow/sdf/power_up.tcl" "$work/netlist/psi_core_icarus.v" psi_chip_tb.dut.u_core "$work/netlist/power_up.v" \
    || fail "power-up state of the flip-flops without reset"

# sign-off's parasitics of each corner when they are there, else the flow's
parasitics() {
    local level=$1 corner=$2 results=$3 file
    file=
    [ "$parasitics_source" = flow ] || file=$(ls "$signoff/$level/parasitics/${corner}_"*.spef 2>/dev/null | head -n 1 || true)
    if [ -n "$file" ] && [ "$file" -nt "$results/6_final.odb" ]; then
        echo "$file"
    else
        echo "$results/6_final.spef"
    fi
}

# the memory test runs of the partition's bench list, as sign-off's bench runs them
mapfile -t bench_runs < <(python3 -c '
import json, sys
for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    if run.split()[0] in ("+test=mbist", "+test=mbist_fault"):
        print(run)' "$root/designs/psi_core.json") || fail "bench runs of designs/psi_core.json"
[ ${#bench_runs[@]} -eq 2 ] || fail "designs/psi_core.json lists ${#bench_runs[@]} memory test runs, not mbist and mbist_fault"

runs=()
for corner in "${corners[@]}"; do
    dir=$work/$corner
    mkdir -p "$dir"
    rm -f "$dir"/*.log

    # sdf of both levels in one sta session
    override=PSI_MBIST_TIMED_SDF_${corner^^}
    if [ -n "${!override:-}" ]; then
        sdf=${!override}
        [ -r "$sdf" ] || fail "missing $sdf"
        echo "$corner: sdf taken from $sdf"
    else
        sdf=$dir/psi_chip_$corner.sdf
        chip_spef=$(parasitics psi_chip $corner "$chip_results")
        core_spef=$(parasitics psi_core $corner "$core_results")
        echo "$corner: parasitics $chip_spef and $core_spef"
        PSI_SDF_CORNER=$corner PSI_SDF_FILE=$sdf \
        PSI_SDF_CHIP_NETLIST=$work/netlist/psi_chip.v PSI_SDF_CHIP_SPEF=$chip_spef \
        PSI_SDF_CORE_NETLIST=$work/netlist/psi_core.v PSI_SDF_CORE_SPEF=$core_spef \
            sta -no_init -no_splash -threads $threads -exit "$root/flow/sdf/write_sdf.tcl" > "$dir/sdf.log" 2>&1 \
            || fail "sdf of the $corner corner, see $dir/sdf.log"
        grep -E '^(Error|Warning)' "$dir/sdf.log" && fail "sta warned while writing the sdf, see $dir/sdf.log"
    fi

    # Icarus's copies of the sdf, one for each level, and the instances that they leave without delays
    tclsh "$root/flow/sdf/icarus_sdf.tcl" "$sdf" "$work/netlist/psi_core_icarus.v" "$dir/psi_chip.sdf" "$dir/psi_core.sdf" \
        || fail "sdf of the $corner corner for Icarus"
    tclsh "$root/flow/sdf/annotation.tcl" $corner "$work/netlist/psi_chip_icarus.v" "$dir/psi_chip.sdf" \
        "$work/netlist/psi_core_icarus.v" "$dir/psi_core.sdf" "${models[@]}" \
        || fail "instances without delays at the $corner corner"

    # the SRAM macros' setup and hold from the same SDF, for the bench's own checks of their inputs
    python3 "$root/flow/sdf/sram_limits.py" "$sdf" "$dir/sram_timing.txt" > "$dir/sram_limits.log" 2>&1 \
        || fail "SRAM limits of the $corner corner, see $dir/sram_limits.log"
    tail -n 1 "$dir/sram_limits.log"
    if [ -n "${PSI_MBIST_TIMED_SRAM_LIMITS:-}" ]; then
        [ -r "$PSI_MBIST_TIMED_SRAM_LIMITS" ] || fail "missing $PSI_MBIST_TIMED_SRAM_LIMITS"
        echo "$corner: SRAM limits taken from $PSI_MBIST_TIMED_SRAM_LIMITS"
        cp "$PSI_MBIST_TIMED_SRAM_LIMITS" "$dir/sram_timing.txt"
    fi

    # the slow corner's late delays, the fast corner's early ones
    selection=max
    [ $corner = fast ] && selection=min
    iverilog -g2012 -gspecify -ginterconnect -T$selection -DPSI_SRAM_TIMING_CHECKS \
        -s psi_chip_tb -s psi_mbist_timed_tb -s psi_power_up \
        -o "$dir/bench.vvp" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
        "$kit/sg13g2_io/verilog/sg13g2_io.v" "$root/tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv" \
        "$root/tb/RM_IHPSG13_1P_512x32_c2_bm_bist.sv" "$root/tb/psi_tb_sram.sv" "$root/tb/psi_sram_checks.sv" \
        "$work/netlist/psi_chip_icarus.v" "$work/netlist/psi_core_icarus.v" "$work/netlist/power_up.v" \
        "${PSI_MBIST_TIMED_BENCH:-$root/tb/psi_chip_tb.sv}" "$root/tb/psi_mbist_timed_tb.sv" \
        > "$dir/compile.log" 2>&1 || fail "Icarus compile at the $corner corner, see $dir/compile.log"
    echo "$corner: Icarus drops $(grep -c 'Timing checks are not supported' "$dir/compile.log" || true) timing check statements" \
         "and $(grep -c 'ifnone with an edge-sensitive path is not supported' "$dir/compile.log" || true) ifnone edge paths of the cell models"
    for arguments in "${bench_runs[@]}"; do
        # PSI_MBIST_TIMED_TESTS picks some of the two runs, for the check's own bad-input runs
        if [ -n "${PSI_MBIST_TIMED_TESTS:-}" ] && ! grep -qw -- "${arguments%% *}" <<< "$(sed 's/[^ ]*/+test=&/g' <<< "$PSI_MBIST_TIMED_TESTS")"; then
            continue
        fi
        runs+=("$corner $arguments")
    done
done

# the runs, at most three at once
# vvp ignores SIGTERM, so the time limit ends a run with SIGKILL.
cd "$root"
active=0
for run in "${runs[@]}"; do
    set -- $run
    corner=$1
    test=${2#+test=}
    dir=$work/$corner
    arguments=("${@:2}" +case=mbist +period_ns=$period +chip_sdf=$dir/psi_chip.sdf +core_sdf=$dir/psi_core.sdf
               +sram_timing=$dir/sram_timing.txt)
    (
        start=$(date +%s)
        code=0
        stdbuf -oL timeout -s KILL "$limit" vvp -n "$dir/bench.vvp" -sdf-warn "${arguments[@]}" > "$dir/$test.log" 2>&1 || code=$?
        echo "run ended with exit code $code after $(( $(date +%s) - start )) s" >> "$dir/$test.log"
    ) &
    active=$((active + 1))
    if [ $active -ge $threads ]; then
        wait -n || true
        active=$((active - 1))
    fi
done
wait

# verdicts
status=0
for run in "${runs[@]}"; do
    set -- $run
    corner=$1
    test=${2#+test=}
    fault=$(sed -n 's/.*+sram_fault=\([a-z0-9_]*\).*/\1/p' <<< "$run")
    log=$work/$corner/$test.log
    verdict=pass
    ended=$(sed -n 's/^run ended with exit code \([0-9]*\) after \([0-9]*\) s$/\1 \2/p' "$log")
    set -- $ended
    code=${1:-none}
    seconds=${2:-0}
    sdf_messages=$(grep -cE 'SDF (ERROR|WARNING)|VPI error|Could not (find|insert)' "$log" || true)
    violations=$(grep -ciE 'timing violation|\$(setup|hold|setuphold|width|recovery|removal|recrem)\b' "$log" || true)
    cycles=$(awk '$1 == "FIGURE" && $2 == "cycles" { print $3 }' "$log")
    if [ "$code" = 137 ]; then
        echo "$corner $test: stopped by the time limit of $limit s"
        verdict=fail
    elif [ "$code" != 0 ]; then
        echo "$corner $test: vvp exit code $code"
        verdict=fail
    fi
    if [ "$sdf_messages" -ne 0 ]; then
        grep -m 5 -E 'SDF (ERROR|WARNING)|VPI error|Could not (find|insert)' "$log"
        echo "$corner $test: $sdf_messages messages on the sdf"
        verdict=fail
    fi
    if [ "$violations" -ne 0 ]; then
        echo "$corner $test: $violations timing check violations"
        verdict=fail
    fi
    if grep -q 'BENCH FAIL' "$log" || ! grep -q '^BENCH PASS$' "$log"; then
        grep -m 5 'BENCH FAIL' "$log" || true
        echo "$corner $test: the bench did not pass"
        verdict=fail
    fi
    if [ -n "$fault" ] && ! grep -q "^sram model .*\.$fault\..*stuck at" "$log"; then
        echo "$corner $test: no SRAM model of $fault took the stuck cell"
        verdict=fail
    fi
    # the macros' A_DOUT has one delay for the whole bus, which is what Icarus applies
    lsb=$(grep -c 'multi-bit module path delays are currently not fully supported' "$log" || true)
    [ "$lsb" -eq 0 ] || echo "$corner $test: Icarus applied the bus delay of A_DOUT $lsb times"
    echo "FIGURE mbist_timed_${corner}_${test}_cycles ${cycles:-0}"
    echo "FIGURE mbist_timed_${corner}_${test}_seconds $seconds"
    echo "mbist_timed $corner $test $verdict, log $log"
    [ $verdict = pass ] || status=1
done

echo "timing checks: the SRAM macros' setup and hold from the SDF by the bench's own checks (tb/psi_sram_checks.sv);" \
     "those of the cells not evaluated, since Icarus 13 ignores \$setuphold and the SDF's TIMINGCHECK"
exit $status
