#!/bin/bash
# usage: HANDOFF_RUN=NAME handoff.sh (inputs from the HANDOFF_* variables below, defaults: the base variants)
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
: "${PDK_ROOT:=/opt/pdk}" "${FLOW_HOME:=/opt/orfs/flow}" "${PYTHON_EXE:=python3}"
export PDK_ROOT FLOW_HOME

run=${HANDOFF_RUN:-}
core_results=${HANDOFF_CORE_RESULTS:-$root/build/psi_core/results/ihp-sg13g2/psi_core/base}
chip_results=${HANDOFF_CHIP_RESULTS:-$root/build/psi_chip/results/ihp-sg13g2/psi_chip/base}
core_views=${HANDOFF_CORE_VIEWS:-$root/build/psi_core/views}
core_signoff=${HANDOFF_CORE_SIGNOFF:-$root/build/signoff/psi_core}
chip_signoff=${HANDOFF_CHIP_SIGNOFF:-$root/build/signoff/psi_chip}
core_toml=${HANDOFF_CORE_TOML:-$root/signoff/psi_core.toml}
chip_toml=${HANDOFF_CHIP_TOML:-$root/signoff/psi_chip.toml}
chip_gds=${HANDOFF_CHIP_GDS:-$chip_results/6_final.gds}
flat_timing=${HANDOFF_FLAT_TIMING:-$root/build/flat_timing}
idle_power=${HANDOFF_IDLE_POWER:-$root/build/idle_power/base/power.log}
scan_chains=${HANDOFF_SCAN_CHAINS:-$root/build/scan_check/base/scan_chains.txt}
current_density=${HANDOFF_CURRENT_DENSITY:-$root/build/current_density}
doc=${HANDOFF_DOC:-$root/doc}
out=${HANDOFF_OUT:-$root/build/handoff}
work=${HANDOFF_WORK:-$root/build/handoff_work}
threads=${HANDOFF_THREADS:-2}
started=$(date +%s)

fail() {
    echo "handoff FAILED: $*"
    exit 1
}

[ -n "$run" ] || fail "HANDOFF_RUN names no run"

# corners: kit cells, pads and memories, and the sign-off run's corner names
corners="slow typ fast"
declare -A signoff_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m40C)
declare -A pad_corner=([slow]=slow_1p08V_3p0V_125C [typ]=typ_1p2V_3p3V_25C [fast]=fast_1p32V_3p6V_m40C)
# the kit characterises its memories at -55 C for the fast corner
declare -A sram_corner=([slow]=slow_1p08V_125C [typ]=typ_1p20V_25C [fast]=fast_1p32V_m55C)
platform=$FLOW_HOME/platforms/ihp-sg13g2
sram_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
pad_lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib
tech_lef=$platform/lef/sg13g2_tech.lef
chip_lefs="$tech_lef $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef"
sram_lef=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef
core_cell_lefs="$platform/lef/sg13g2_stdcell.lef $sram_lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef $sram_lef/RM_IHPSG13_1P_512x32_c2_bm_bist.lef"
core_lefs="$tech_lef $core_cell_lefs"

# tools and inputs
for tool in openroad sta python3 "$PYTHON_EXE"; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
"$PYTHON_EXE" -c "import klayout.db" 2>/dev/null || fail "$PYTHON_EXE has no klayout module"

inputs=(
    "$core_results/6_final.odb" "$chip_results/6_final.odb" "$chip_gds"
    "$core_views/psi_core.lef" "$core_signoff/report.json" "$chip_signoff/report.json" "$core_toml" "$chip_toml"
    "$flat_timing/flat_timing_slow.log" "$flat_timing/flat_timing_fast.log" "$idle_power" "$scan_chains"
    "$doc/pads.rst" "$doc/bond.rst" "$doc/images/psi_chip_bond.png" "$doc/test.rst" $chip_lefs $core_lefs
)
for corner in $corners; do
    inputs+=("$core_views/psi_core_$corner.lib"
        "$core_signoff/parasitics/${signoff_corner[$corner]}.spef" "$chip_signoff/parasitics/${signoff_corner[$corner]}.spef"
        "$platform/lib/sg13g2_stdcell_${signoff_corner[$corner]}.lib" "$pad_lib/sg13g2_io_${pad_corner[$corner]}.lib"
        "$sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_${sram_corner[$corner]}.lib"
        "$sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_${sram_corner[$corner]}.lib")
done
missing=0
for file in "${inputs[@]}"; do
    if [ ! -r "$file" ]; then
        echo "missing input $file"
        missing=$((missing + 1))
    fi
done
[ "$missing" -eq 0 ] || fail "$missing inputs missing"

# the databases, the chip's sealed and filled GDS and the partition's views are those that sign-off read
python3 "$root/flow/handoff/signed_off.py" "$core_signoff/report.json" "$root" \
    "$core_results/6_final.odb" || fail "psi_core inputs differ from its sign-off run"
python3 "$root/flow/handoff/signed_off.py" "$chip_signoff/report.json" "$root" \
    "$chip_results/6_final.odb" "$chip_gds" "$core_views/psi_core.lef" "$core_views"/psi_core_{slow,typ,fast}.lib \
    || fail "psi_chip inputs differ from its sign-off run"

case $(basename "$out") in
    handoff*) ;;
    *) fail "HANDOFF_OUT $out must be a folder named handoff*, since it is cleared" ;;
esac
rm -rf "$out" "$work/read_back" "$work/sessions"
mkdir -p "$out"/psi_chip "$out"/psi_core "$work/read_back" "$work/sessions"
mkdir -p "$out"/reports/{timing/psi_core,timing/psi_chip,timing/flat,ir,power,drc,lvs,test,pads}
session() {
    local name=$1
    shift
    "$@" > "$work/sessions/$name.log" 2>&1 || fail "$name, see $work/sessions/$name.log"
    python3 "$root/flow/handoff/check_log.py" "$work/sessions/$name.log" > /dev/null \
        || fail "$name wrote warnings, see $work/sessions/$name.log"
}

# constraints by mode, as each level's sign-off configuration lists them
write_constraints() {
    local level=$1 toml=$2 listing mode files file
    listing=$(python3 "$root/flow/handoff/modes.py" "$toml") || fail "no modes in $toml"
    while read -r mode files; do
        {
            echo "# $level in mode $mode, from $files"
            echo "# the views are of the routed database, so its clocks are propagated"
            echo "set ::clock_tree_built 1"
            for file in $files; do
                [ -r "$root/$file" ] || fail "missing constraints $root/$file of mode $mode"
                echo
                echo "# $file"
                cat "$root/$file"
            done
        } > "$out/$level/${level}_$mode.sdc"
    done <<< "$listing"
    [ -r "$out/$level/${level}_func.sdc" ] || fail "no mode func in $toml"
}
write_constraints psi_core "$core_toml"
write_constraints psi_chip "$chip_toml"
for level in psi_core psi_chip; do
    report=$core_signoff/report.json
    toml=$core_toml
    if [ "$level" = psi_chip ]; then
        report=$chip_signoff/report.json
        toml=$chip_toml
    fi
    constraints=$(python3 "$root/flow/handoff/modes.py" "$toml" | cut -d' ' -f2- | tr ' ' '\n' | sort -u | sed "s|^|$root/|")
    if ! result=$(python3 "$root/flow/handoff/signed_off.py" "$report" "$root" $constraints); then
        echo "$result" | grep "^Error"
        fail "the constraints of $level differ from those of its sign-off run"
    fi
done
modes=$(python3 "$root/flow/handoff/modes.py" "$chip_toml" | awk '{ print $1 }')
core_modes=$(python3 "$root/flow/handoff/modes.py" "$core_toml" | awk '{ print $1 }')
[ "$modes" = "$core_modes" ] || fail "the levels are signed off in different modes: $core_modes and $modes"

# psi_core views, netlists and parasitics
cp "$core_views/psi_core.lef" "$out/psi_core/"
for corner in $corners; do
    cp "$core_views/psi_core_$corner.lib" "$out/psi_core/"
    cp "$core_signoff/parasitics/${signoff_corner[$corner]}.spef" "$out/psi_core/psi_core_$corner.spef"
done
session netlist_psi_core env HANDOFF_ODB="$core_results/6_final.odb" \
    HANDOFF_NETLIST="$out/psi_core/psi_core.v" HANDOFF_PG_NETLIST="$out/psi_core/psi_core_pg.v" \
    openroad -no_init -no_splash -exit -threads "$threads" "$root/flow/handoff/netlist.tcl"

# psi_chip layout, netlists and parasitics
cp "$chip_gds" "$out/psi_chip/psi_chip.gds"
for corner in $corners; do
    cp "$chip_signoff/parasitics/${signoff_corner[$corner]}.spef" "$out/psi_chip/psi_chip_$corner.spef"
done
session netlist_psi_chip env HANDOFF_ODB="$chip_results/6_final.odb" \
    HANDOFF_NETLIST="$out/psi_chip/psi_chip.v" HANDOFF_PG_NETLIST="$out/psi_chip/psi_chip_pg.v" \
    openroad -no_init -no_splash -exit -threads "$threads" "$root/flow/handoff/netlist.tcl"

# psi_chip abstract and timing models, one session a corner, with the functional constraints
chip_libs() {
    echo "$platform/lib/sg13g2_stdcell_${signoff_corner[$1]}.lib $pad_lib/sg13g2_io_${pad_corner[$1]}.lib $out/psi_core/psi_core_$1.lib"
}
for corner in $corners; do
    lef=()
    if [ "$corner" = slow ]; then
        lef=(HANDOFF_LEF="$out/psi_chip/psi_chip.lef")
    fi
    session "views_psi_chip_$corner" env HANDOFF_LIBS="$(chip_libs "$corner")" HANDOFF_ODB="$chip_results/6_final.odb" \
        HANDOFF_SPEF="$out/psi_chip/psi_chip_$corner.spef" HANDOFF_SDC="$out/psi_chip/psi_chip_func.sdc" \
        HANDOFF_LIBRARY="psi_chip_$corner" HANDOFF_LIBERTY="$out/psi_chip/psi_chip_$corner.lib" "${lef[@]}" \
        openroad -no_init -no_splash -exit -threads "$threads" "$root/flow/handoff/chip_views.tcl"
done

# timing reports by mode and corner, and the flat timing
for level in psi_core psi_chip; do
    signoff=$core_signoff
    if [ "$level" = psi_chip ]; then
        signoff=$chip_signoff
    fi
    for mode in $modes; do
        for corner in $corners; do
            folder=$signoff/timing/$mode/${signoff_corner[$corner]}
            [ -s "$folder/setup.rpt" ] && [ -s "$folder/hold.rpt" ] || fail "missing timing reports in $folder"
            for report in "$folder"/*.rpt; do
                if [ -s "$report" ]; then
                    cp "$report" "$out/reports/timing/$level/${mode}_${corner}_$(basename "$report")"
                fi
            done
        done
    done
    python3 "$root/flow/handoff/summary.py" "$level" "$signoff" "$out/reports" || fail "summary of $signoff"
done
cp "$flat_timing"/flat_timing_{slow,fast}.log "$out/reports/timing/flat/"
for report in "$flat_timing"/{setup,hold,result_window}_*.rpt; do
    if [ -s "$report" ]; then
        cp "$report" "$out/reports/timing/flat/"
    fi
done
grep -q "^flat timing at the slow corner passed" "$flat_timing/flat_timing_slow.log" \
    || echo "note: the flat timing at the slow corner did not pass"
grep -q "^flat timing at the fast corner passed" "$flat_timing/flat_timing_fast.log" \
    || echo "note: the flat timing at the fast corner did not pass"
{
    printf "level\tmode\tcorner\tsetup_ns\thold_ns\n"
    cat "$out/reports/timing/summary_psi_core.tsv" "$out/reports/timing/summary_psi_chip.tsv"
    for corner in slow fast; do
        for mode in $modes; do
            setup=$(awk -v name="flat_${mode}_${corner}_setup_wns" '$1 == "FIGURE" && $2 == name { print $3 }' "$flat_timing/flat_timing_$corner.log")
            hold=$(awk -v name="flat_${mode}_${corner}_hold_wns" '$1 == "FIGURE" && $2 == name { print $3 }' "$flat_timing/flat_timing_$corner.log")
            [ -n "$setup" ] && [ -n "$hold" ] || fail "no flat timing figures for $mode at $corner"
            printf "flat\t%s\t%s\t%s\t%s\n" "$mode" "${signoff_corner[$corner]}" "$setup" "$hold"
        done
    done
} > "$out/reports/timing/summary.tsv"
rm "$out/reports/timing/summary_psi_core.tsv" "$out/reports/timing/summary_psi_chip.tsv"

# ir drop and current density of both levels
for level in psi_core psi_chip; do
    signoff=$core_signoff
    cells=$core_cell_lefs
    if [ "$level" = psi_chip ]; then
        signoff=$chip_signoff
        cells="$platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef $core_views/psi_core.lef"
    fi
    for log in "$signoff"/ir/*.log; do
        cp "$log" "$out/reports/ir/${level}_$(basename "$log")"
    done
    # the current-density check's own log where one was kept, else that check run on the sign-off run's ir files
    if [ -s "$current_density/$level.log" ]; then
        cp "$current_density/$level.log" "$out/reports/ir/current_density_$level.log"
    else
        status=0
        python3 "$root/flow/check_current_density.py" "$signoff" "$tech_lef" --cells $cells \
            > "$out/reports/ir/current_density_$level.log" 2>&1 || status=$?
        [ "$status" -le 1 ] || fail "current density of $level, see $out/reports/ir/current_density_$level.log"
    fi
    grep -q "^PASS" "$out/reports/ir/current_density_$level.log" || echo "note: current density of $level did not pass"
done

# power, idle against full load and the sign-off run's workload figures
cp "$idle_power" "$out/reports/power/idle_power.log"
grep -q "^FIGURE idle_power_pct" "$idle_power" || fail "$idle_power has no idle power figure"
grep "^FAIL" "$idle_power" | sed 's/^/note: idle power report: /' || true
{
    printf "level\tsource\tfigure\tvalue\n"
    cat "$out/reports/power/summary_psi_core.tsv" "$out/reports/power/summary_psi_chip.tsv"
    awk '$1 == "FIGURE" { printf "psi_core\tidle_power\t%s\t%s\n", $2, $3 }' "$idle_power"
} > "$out/reports/power/summary.tsv"
rm "$out/reports/power/summary_psi_core.tsv" "$out/reports/power/summary_psi_chip.tsv"

# production test, pads and bonding
cp "$scan_chains" "$out/reports/test/scan_chains.txt"
cp "$doc/test.rst" "$out/reports/test/"
cp "$doc/pads.rst" "$doc/bond.rst" "$doc/images/psi_chip_bond.png" "$out/reports/pads/"

# read back every view once
read_back() {
    local name=$1
    shift
    "$@" > "$work/read_back/$name.log" 2>&1 || true
}
for level in psi_core psi_chip; do
    read_back "lef_$level" env HANDOFF_TECH_LEF="$tech_lef" HANDOFF_LEF="$out/$level/$level.lef" HANDOFF_TOP=$level \
        openroad -no_init -no_splash -exit -threads 1 "$root/flow/handoff/read_lef.tcl"
    for corner in $corners; do
        read_back "liberty_${level}_$corner" env HANDOFF_LIBERTY="$out/$level/${level}_$corner.lib" HANDOFF_TOP=$level \
            sta -no_init -no_splash -exit "$root/flow/handoff/read_liberty.tcl"
    done
done
read_back gds_psi_chip "$PYTHON_EXE" "$root/flow/handoff/read_gds.py" "$out/psi_chip/psi_chip.gds" psi_chip sealring psi_core

# psi_core netlist against the cell and memory Liberty, psi_chip netlist against the cell, pad and partition views
core_libs() {
    echo "$platform/lib/sg13g2_stdcell_${signoff_corner[$1]}.lib $sram_lib/RM_IHPSG13_1P_512x64_c2_bm_bist_${sram_corner[$1]}.lib $sram_lib/RM_IHPSG13_1P_512x32_c2_bm_bist_${sram_corner[$1]}.lib"
}
# the netlists with supply pins against the LEF views alone, since the kit's cell Liberty has no supply pins
read_back link_psi_core_pg env HANDOFF_LEFS="$core_lefs" HANDOFF_NETLIST="$out/psi_core/psi_core_pg.v" HANDOFF_TOP=psi_core \
    openroad -no_init -no_splash -exit -threads "$threads" "$root/flow/handoff/read_netlist.tcl"
read_back link_psi_chip_pg env HANDOFF_LEFS="$chip_lefs $out/psi_core/psi_core.lef" \
    HANDOFF_NETLIST="$out/psi_chip/psi_chip_pg.v" HANDOFF_TOP=psi_chip \
    openroad -no_init -no_splash -exit -threads "$threads" "$root/flow/handoff/read_netlist.tcl"
for mode in $modes; do
    read_back "sdc_psi_core_$mode" env HANDOFF_LIBS="$(core_libs slow)" HANDOFF_NETLIST="$out/psi_core/psi_core.v" \
        HANDOFF_TOP=psi_core HANDOFF_SDC="$out/psi_core/psi_core_$mode.sdc" \
        sta -no_init -no_splash -exit -threads "$threads" "$root/flow/handoff/read_netlist.tcl"
    read_back "sdc_psi_chip_$mode" env HANDOFF_LEFS="$chip_lefs $out/psi_core/psi_core.lef" HANDOFF_LIBS="$(chip_libs slow)" \
        HANDOFF_NETLIST="$out/psi_chip/psi_chip.v" HANDOFF_TOP=psi_chip HANDOFF_SDC="$out/psi_chip/psi_chip_$mode.sdc" \
        openroad -no_init -no_splash -exit -threads "$threads" "$root/flow/handoff/read_netlist.tcl"
done
for corner in $corners; do
    read_back "spef_psi_core_$corner" env HANDOFF_LIBS="$(core_libs "$corner")" HANDOFF_NETLIST="$out/psi_core/psi_core.v" \
        HANDOFF_TOP=psi_core HANDOFF_SPEF="$out/psi_core/psi_core_$corner.spef" \
        HANDOFF_UNANNOTATED="$work/read_back/spef_psi_core_$corner.unannotated" \
        sta -no_init -no_splash -exit -threads "$threads" "$root/flow/handoff/read_netlist.tcl"
    read_back "spef_psi_chip_$corner" env HANDOFF_LEFS="$chip_lefs $out/psi_core/psi_core.lef" HANDOFF_LIBS="$(chip_libs "$corner")" \
        HANDOFF_NETLIST="$out/psi_chip/psi_chip.v" HANDOFF_TOP=psi_chip HANDOFF_SPEF="$out/psi_chip/psi_chip_$corner.spef" \
        HANDOFF_UNANNOTATED="$work/read_back/spef_psi_chip_$corner.unannotated" \
        openroad -no_init -no_splash -exit -threads "$threads" "$root/flow/handoff/read_netlist.tcl"
done
status=0
python3 "$root/flow/handoff/check_log.py" "$work"/read_back/*.log > "$out/reports/read_back.txt" || status=1
for log in "$work"/read_back/spef_*.log; do
    echo "$(basename "$log" .log): $(grep -h "^unannotated drivers" "$log" || echo "no annotation count")" >> "$out/reports/read_back.txt"
done
cat "$out/reports/read_back.txt"

# figures, then the manifest of every file with its checksum, the commit and the run, written only for a hand-off that passed
commit=$(git -C "$root" rev-parse HEAD)
tree=clean
[ -z "$(git -C "$root" status --porcelain)" ] || tree=dirty
files=$(cd "$out" && find . -type f ! -name MANIFEST.tsv | sed 's|^\./||' | sort)
echo "FIGURE handoff_files $(echo "$files" | wc -l)"
echo "FIGURE handoff_bytes $(cd "$out" && echo "$files" | xargs stat -c %s | awk '{ total += $1 } END { print total }')"
echo "FIGURE handoff_read_back_sessions $(grep -c '^read-back ' "$out/reports/read_back.txt")"
echo "FIGURE handoff_read_back_failed $(grep -c '^read-back .*: FAIL' "$out/reports/read_back.txt" || true)"
echo "FIGURE handoff_seconds $(($(date +%s) - started))"
echo "run $run, commit $commit, tree $tree"
[ "$status" -eq 0 ] || fail "a view did not read back cleanly, see $out/reports/read_back.txt"

(
    cd "$out"
    printf "file\tbytes\tsha256\trun\tcommit\ttree\n"
    echo "$files" | while read -r file; do
        printf "%s\t%s\t%s\t%s\t%s\t%s\n" "$file" "$(stat -c %s "$file")" "$(sha256sum "$file" | cut -d' ' -f1)" \
            "$run" "$commit" "$tree"
    done
) > "$out/MANIFEST.tsv"
echo "handoff passed: $out/MANIFEST.tsv"
