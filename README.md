# Cobh-PSI

Cobh-PSI is the phase-shift interferometric defect detector of an EUV mask-blank flatness inspector, built as a full chip in IHP SG13G2. It takes four-step interferogram pixels at 100 MHz, extracts wrapped phase and modulation by CORDIC, scores each pixel, unwraps the phase into an 18-bit height, removes each line's tilt, runs a separable 5-by-5 matched filter and sends local peaks above a threshold as 48-bit defect records. The core runs at 115 MHz at the slow corner (1.08 V, 125 C) with one pixel per core cycle, seven SRAMs and a 64-pad ring. The partition `psi_core` holds all logic, and the chip `psi_chip` holds the pads around it.

![psi_chip, run r09: the 64 pads and the seal ring around the partition, whose seven SRAMs line its north, south and east edges](doc/images/psi_chip.png)

The RTL is frozen but for the clock gates that the idle-power target called for (run r09), and the partition's outline is fixed at 52% utilization (1686.24 by 1685.88 um, die 2,490 um square). Run r11 built the whole design from a fresh clone (commit 07cd322) with the clock tree balanced after it is built: over both levels the core clock's insertion delay is 3.298 ns and its skew 0.425 ns at the slow corner, within the 3.5 ns and 0.6 ns targets, idle power is 4.79% of full load, and the memory test passes at both corners on the routed netlists with delays annotated. Its partition ends `SIGNOFF FAIL` on one register path (setup -0.314 ns at the slow corner, `u_tx.ready_sample` to `u_tx.offer_byte[2]`) and the slew at one macro pin (0.605 ns against 0.595 ns). The routing stage's ECO has fixes for both since, which pass `signoff`'s slack and electrical checks on r11's partition rerouted with them (trial e4, commit f6e5f1e), but no clean `make signoff` of that commit has been run. Run r08 (before the clock gates) signed off both levels.

## Targets

Figures are from run r11 unless the run column says otherwise. Flat timing is `make flat-timing` over the routed netlists and parasitics of both levels.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, every mode | 8.695 ns at the slow corner, slack >= 0, 0.3 ns setup and 50 ps hold uncertainty | partition: one path misses, setup -0.314 ns in `func` and `mbist` at the slow corner (`u_tx.ready_sample` to `u_tx.offer_byte[2]`), hold +0.070 ns, fast-corner setup +1.339 ns. Flat: setup -0.070 ns slow, +0.907 ns fast, hold +0.104 ns slow, +0.071 ns fast (miss) | r11 |
| core clock insertion delay | at most 3.5 ns from the pad | 3.298 ns slow, 1.421 ns fast (flat) | r11 |
| core clock skew | at most 0.6 ns | 0.425 ns slow, 0.187 ns fast over the flip-flops of both levels (flat) | r11 |
| clock-pin slew | at most 150 ps at the typical corner | 76.1 ps worst over the partition's clock pins (`signoff` clocks) | r11 |
| pixel port | 100 MHz, data valid 5.0 ns before to 1.5 ns after `pix_clk` | met in flat timing | r11 |
| result port | outputs within 1.5 ns of the falling `res_clk` edge into 8 pF, ready settles 8.0 ns after the rising edge | window met by 0.633 ns slow and 0.907 ns fast (flat) | r11 |
| SRAM paths | only buffers between macro pins and flip-flops, at least 0.5 ns of setup slack | only buffers and delay cells; least read slack 1.612 ns (`u_pm1`), write slack at least 5.711 ns | r11 |
| memory test | at-speed March C- over all seven SRAMs, timed at both corners, passing on the routed netlist | `mbist` and `mbist_fault` pass on the routed netlists of both levels with SDF at the slow and the fast corner, no SRAM setup or hold violation (`make mbist-timed`, Cobh-PSI production test, Timed memory test); the standard cells' timing checks are left to static timing, since Icarus ignores them | r11 |
| scan | 8 chains within 5% of each other | 669 and 670 flip-flops (spread 0.15%); a flush through all eight passes on the routed netlist; port skew in `shift` 0.90 ns (limit 1.2) | r11 |
| throughput | one pixel per core cycle (goal 995 per 1,000) | 999 pixels per 1,000 cycles, 0 dropped | bench `stress` |
| record latency | four line periods plus 64 core cycles | 2.62 core cycles of margin on the tightest record | bench `workload` |
| idle power | at most 15% of full load | 4.79% (2.015 mW idle, 42.080 mW under load, standard cells at the typical corner, routed partition) | r11 |
| static IR drop | 2.0% in the partition, 1.0% at the top, within the DC current limits | partition 0.034% (0.41 mV); chip 0.156% (1.87 mV, 41.9 mW in all) in r09; the worst supply segment at 12.3% of its DC limit in the partition and 30.0% in the chip in r09 | r11, r09 |
| size | about 31,000 cells | 37,714 logic cells at `FILTER_TAPS` = 5, 48,223 synthesized (Cobh-PSI plan, Size, splits them by unit) | r11 |
| utilization | 52%, square within 10% | 51.9% after placement on 1686.24 by 1685.88 um, 53.5% after routing | r11 |
| die area | partition at most 2,842,800 um2, chip at most 6,200,101 um2 | 2,842,798 um2 and 6,200,100 um2 (`signoff` goals) | r11, r09 |
| coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 mutants | 100% lines, 99.1% branches, 27 of 30 and 19 of 20 (r11's release run). Bench of commit d4dfa85: seed 1 28 and 18, seed 2 26 and 17, seed 3 25 and 20 (seed 3 below the bar, see runs/r09_idle_power.rst) | r11, r09 |

## Sign-off state

Run r11 is `make signoff` from a fresh clone of commit 07cd322 into an empty build folder (`NUM_CORES=8`, `SIGNOFF_CORES=6`). Its first pass asked `signoff` for `--record` and `--release` together, which it refuses, so the partition, its views and the chip were built but not judged in that pass; the clone was then moved to commit 0105ff5 (bench and test-script changes only, the partition's content hash unchanged) and `make signoff` run again in it. runs/r11_balanced_tree.rst has the details.

* `psi_core`: SIGNOFF FAIL under the release bars, 26 checks passed. Slack fails on one path (-0.314 ns at the slow corner in `func` and `mbist`) and electrical on the slew at `A_MEN` of `u_hl2` (0.605 ns, limit 0.595 ns). The recorded run was stopped in its extra DRC rules and the chip's run at its start, once these had shown.
* The routing stage's ECO has fixes for both since: capacitance and slew repaired with a 15% margin, the setup step over 20 paths of each endpoint below 0.5 ns, hold delay cells taken off paths that cannot pay for them where hold stays above its margin, and the design repair's new buffers made 4-drive. Rerouted from r11's global route with all four (trial e4, commit f6e5f1e), the partition passes `signoff`'s slack (setup +0.223 ns, hold +0.069 ns, 60 of 60 items) and electrical checks. A whole `signoff` run of the same trial variant failed `lvs` (its GDS is 11 MB short of a clean build's) and `rtl` (874 registers differ, far from the ECO's changes, while `equiv` passed); neither cause has been read yet (runs/r11_balanced_tree.rst). A clean `make signoff` of that commit, and the release run after it, have not been made.
* `psi_chip`: not judged in r11. Run r09's chip passed every check but `levels`.
* Project checks of r11: reset-x, scan-shift, sram-check, utilization, idle-power and mbist-timed pass. Flat timing meets insertion delay and skew and misses setup on the same path (-0.070 ns). The clock-gate check failed on an antenna diode on a clock net, which its rule now counts apart (it then passes on r11's database). Current density could not run, since the stopped sign-off runs left no IR files.
* The locked limits are not applicable in a clone that stands alone, since `signoff` compares them only beside the project's own checkout. There, `signoff run --only lock` passes at this commit.

## Building and testing

The project needs the installed `signoff` command (the sign-off of every level; it is not part of the repository), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command is `make ci`, which `.ci/run` runs. It checks the reference model and that `tests/cases` equal what `model/gen_cases.py` generates, runs `signoff` for lock, design and bench at both levels and for coverage and mutants on `psi_core`, runs the four-state reset simulation, takes `psi_core` through global placement, holds the placed design to the floorplan and scan targets and the SRAM paths to their structure, and runs `signoff --early` on both levels. It took 7 minutes from a clean clone on a 15-core machine.

`make signoff` builds everything from a clean checkout and judges it: the partition to GDS (`make final`, 39 minutes on 8 threads in r09, with the hold, setup and design ECO and the result domain's test clock ECO after detailed routing), its views with their result-port arcs (`make views`), the chip to its sealed and filled GDS (`make chip`, 5 minutes), `signoff` on both levels with `--record` (115 and 29 minutes on 6 threads in r09), and then the project's checks below. The timed memory test (`make mbist-timed`, about 50 minutes on four threads) runs beside the sign-off runs. Each step runs even where one before it failed, and the target fails if any did. `make release` then applies the release bars to both levels, each in a folder of its own; `signoff` compares a release with the recorded figures, so it cannot be combined with `--record` in one run. `make handoff` collects the hand-off views (doc/integration.rst). `make pads-doc` and `make images` write the pad list, the bond diagram and the layout pictures in `doc/`. Build results go to `build/`, which may be a link to a cache folder. A flow variant is built again from scratch when the content of its inputs changes (`scripts/keep_build.sh`).

## Project checks

These checks are the project's own and stand beside `signoff`. Each was seen to fail once on a bad input.

| check | make target | what it holds | r11 | bad input that made it fail |
|---|---|---|---|---|
| `model/test_model.py` | `model` | the model against 34 hand-computed cases | pass | a copy of the model with a CORDIC sign and the spacing compare changed |
| `model/gen_cases.py --check` | `cases-check` | `tests/cases` equal what the model generates | pass | one changed byte, and an extra file |
| `scripts/check_reset_x.sh` | `reset-x` | no control output or SRAM control pin is X or Z after reset, in Icarus from a four-state start | 0 of 110 unknown | RTL copies without the reset of an SRAM write enable, and of `res_valid` |
| `flow/check_floorplan.tcl` | `floorplan-check`, `utilization` | utilization, outline, macro edges, orientation, spacing and keep-outs, pin sides, routing layers, scan chains | pass | `u_hl2` turned and moved, a top layer of TopMetal1 |
| `flow/check_scan_chains.tcl`, `scripts/scan_shift.sh` | `scan-shift` | eight complete chains within 5%, and a flush through all of them on the routed netlist | pass, 0 errors | two scan inputs swapped, a cut chain, an open scan input |
| `flow/check_sram_paths.tcl` | `sram-structure`, `sram-check` | only buffers at the functional SRAM pins, and 0.5 ns of setup slack | 1.636 ns | an extra inverter on `A_DOUT[0]` of `u_pm0` |
| `flow/flat_timing.tcl` | `flat-timing` | every mode at the slow and fast corners over both levels, every register clocked (a register behind a gate that the mode holds closed counted apart), insertion delay, skew and the result window at the pins | fail: setup -0.070 ns slow; insertion 3.298 ns, skew 0.425 ns, 36 gated-off registers in `mbist` | a missing SPEF, a SPEF of the wrong level, a tighter skew limit, the free-running tree's root held at 0 (145 registers without a clock) |
| `scripts/idle_power.sh` | `idle-power` | idle standard-cell power against full load from the workload's windows, on the final or (`PSI_POWER_STAGE=4_cts`) the clock-tree database | 4.79% | swapped windows, a wrong scope |
| `flow/check_clock_gates.tcl` | `clock-gates` | each clock gate's subtree and sinks, no buffer shared with free-running sinks, root gates near the root, idle and load power by gate; antenna diodes on clock nets counted apart | failed on an antenna diode in r11; with the diode rule, pass on r11's database (20 gates, no shared buffer, root gates at most 3 levels down) | a gated flip-flop moved onto a free-running net, the reverse, a missing window |
| `scripts/handoff.sh` | `handoff` | every hand-off view collected from the signed-off databases, checked against what sign-off read, and read back | not run on r11; pass on r08, 155 files | a missing SPEF, a broken Liberty, an SDC naming a missing port, a SPEF with one net removed |
| `scripts/mbist_timed.sh` | `mbist-timed` | the `mbist` and `mbist_fault` runs on the routed netlists with SDF at the slow and fast corners: every timed instance annotated, no SDF message, no SRAM setup or hold violation (the bench's own monitor), the run finished and the fault run's fail bits | pass at both corners | data-input hold limits at three times the SDF's, `core_clk` at 3.5 ns |
| `flow/check_current_density.py` | `current-density` | every supply segment against the technology LEF's DC limits, from `signoff`'s IR files | failed: no IR files from r11's stopped runs; r09: 12.3% (partition), 30.0% (chip) | LEF limits at a tenth, an unparsable line, a via row moved away, a TopVia2 limit at a tenth |
| `flow/psi_chip/check_result_routes.py` | `psi_chip-check-routes` | the result port's routes match in length and delay | 4.2 um, 2.7 ps | the router's own unmatched routes |
| `flow/psi_chip/pad_list.tcl` | `pads-doc` | `doc/pads.rst` agrees with the floorplan database | pass | a wrong cell, a duplicate position, a wrong net |

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), design review, pads and bond diagram, production test (`test.rst`), integration notes |
| `rtl/` | the Verilog, one module per file |
| `tb/` | the top-level bench `psi_chip_tb`, its SRAM models and the benches of the project checks |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | bench inputs and expected records, generated by `model/gen_cases.py` |
| `flow/` | the flow settings, Tcl hooks, ECO and constraints of both levels, and the project checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the table of runs and a record of each that decided something |
