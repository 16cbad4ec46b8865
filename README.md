# Cobh-PSI

Cobh-PSI is the phase-shift interferometric defect detector of an EUV mask-blank flatness inspector, built as a full chip in IHP SG13G2. It takes four-step interferogram pixels at 100 MHz, extracts wrapped phase and modulation by CORDIC, scores each pixel, unwraps the phase into an 18-bit height, removes each line's tilt, runs a separable 5-by-5 matched filter and sends local peaks at or above a threshold (above it in release 1.0) as 48-bit defect records. The core runs at 115 MHz at the slow corner (1.08 V, 125 C) with one pixel per core cycle, seven SRAMs and a 64-pad ring. The partition `psi_core` holds all logic, and the chip `psi_chip` holds the pads around it.

![psi_chip, run r15: the 64 pads and the seal ring around the partition, whose seven SRAMs line its north, south and east edges](doc/images/psi_chip.png)

The RTL and the bench are frozen at release 1.0, and the partition's outline is fixed at 52% utilization (1686.24 by 1685.88 um, die 2,490 um square). Two releases are built from this repository:

| release | run | commit | what it is | built and judged by |
|---|---|---|---|---|
| 1.0 | r15 | 8370ba6 | the signed-off design: a local peak must exceed `THRESHOLD` | `make signoff`, `make release`, `make handoff` |
| 1.1 | r16 | 889a88d to b2fd536 | a peak may equal `THRESHOLD`, made as an ECO on release 1.0's routed database | `make release-1.1` |

Release 1.0 is run r15: `make signoff`, `make release` and `make handoff` one after the other from a fresh clone of commit 8370ba6 into an empty build folder, each ending with status 0. Both levels are signed off (`SIGNOFF PASS` for `psi_core` and `psi_chip`, recorded and under the release bars, with the locked limits compared), every project check passes, and the hand-off's views were all read back without error. Over both levels the core clock's insertion delay is 3.298 ns and its skew 0.422 ns at the slow corner, idle power is 4.79% of full load, and the memory test passes at both corners on the routed netlists with delays annotated. No target of the requirements is missed in r15 and `signoff/pending` is empty; what was not run is listed under Sign-off state. Release 1.1 is described in its own section below.

## Release 1.1

Release 1.1 changes one rule of the specification (Cobh-PSI plan, Peaks and spacing): pixel x is a peak when `a(x) >= THRESHOLD`, where release 1.0 required `a(x) > THRESHOLD`. The `THRESHOLD` register, its load at pixel 0 of a received line, the spacing rule, the record format, latency and throughput are unchanged. The change was reviewed from the specification alone, and its findings E1 to E11 are in the design review (Cobh-PSI design review, Review of release 1.1).

It was made as an ECO on release 1.0's routed database, so that nothing that release 1.0 signed off is built again:

* The frozen RTL and bench stay in `rtl/` and `tb/`. `eco/eco1/rtl.patch` turns the two compares of `psi_peak` into `>=`, and `eco/eco1/tb.patch` adds the bench's check of peaks at and one below the threshold. `make eco1-sources` applies both to copies in `build/eco1/src`. The release 1.1 cases are generated into `tests/cases/release_1_1` (`make cases-eco1`), and the release 1.0 cases stay as they are. The bench's config run with the release 1.1 cases fails on the release 1.0 RTL ("peak at THRESHOLD at frame 2 line 1 pixel 0 left no record") and passes on the patched RTL, within the bench's twelve runs (Cobh-PSI production test, Release 1.1 bench).
* Synthesis had folded both compares into one complex gate of the rising term, so the logic change was derived by hand: 68 cells beside that gate compute the equal case against the new setting and the line's threshold, behind a buffer for each amplitude bit (`flow/eco1/eco_place.tcl`). `make eco1-core` places them in free sites beside their cone with every start cell locked, removes the filler cells around them and fills the gaps again, routes the touched nets incrementally, checks and repairs the changed cone on extracted parasitics (no repair was needed), and writes the final database, GDS and views of the flow variant `eco1`. `make eco1-chip` merges the chip's layout again around the new partition from the chip's own release 1.0 database. runs/r16_release_1_1.rst gives every step.
* `signoff/psi_core_eco1.toml` and `signoff/psi_chip_eco1.toml` include the same locked limits, modes, corners and checks as release 1.0's, so every target of release 1.0 is judged again, with `[frozen]` starting from release 1.0's final partition database and the ECO's own goals in the partition's, and a synthesis of the patched RTL as `files.synth`, so that `equiv` proves the ECO's netlist against the changed function. The chip's database is release 1.0's unchanged, which `signoff`'s frozen check cannot judge (Sign-off state of release 1.1), so `make eco1-chip-frozen` holds it byte for byte.

![the region of the change in psi_core, run r16: the 68 new cells and their nets over release 1.0's placed cells](doc/images/psi_core_eco1_change.png)

Targets of release 1.1, run r16 (commits 889a88d to b2fd536):

Figures are from run r16 (`signoff` of `psi_core_eco1` and `psi_chip_eco1`, and the project checks on the ECO's databases and netlists), with release 1.0's r15 figure beside them where the ECO moved it.

| target | release 1.1, r16 | release 1.0, r15 |
|---|---|---|
| ECO goals (`signoff` frozen, partition) | 68 cells added (at most 100), 0 removed (at most 20), 0 resized, 0 moved (none allowed), 250 nets rerouted (at most 300) | |
| frozen (partition) | ports, pins, pin order, outline, clock tree and placement unchanged from release 1.0's final database | |
| frozen (chip) | database, netlists and parasitics equal to release 1.0's byte for byte (`make eco1-chip-frozen`) | |
| partition setup, slow corner | +0.231 ns (`u_tx.ready_sample` to `u_tx.offer_byte[2]`) | +0.223 ns |
| partition hold | +0.069 ns | +0.069 ns |
| chip setup and hold | setup +0.812 ns (`res_ready`), hold +0.166 ns (`pix_packet`), output setup +1.012 ns, output hold +0.818 ns, all at the slow corner | +0.812 ns, +0.165 ns |
| flat timing | setup +0.383 ns slow, +0.905 ns fast; hold +0.105 ns slow, +0.071 ns fast; result window +0.633 ns slow, +0.905 ns fast | hold +0.103 ns slow, the rest the same |
| core clock insertion delay and skew | 3.304 ns and 0.424 ns at the slow corner (flat) | 3.298 ns and 0.422 ns |
| SRAM paths | least read slack 1.614 ns (`u_pm1`) | 1.613 ns |
| memory test, timed | `mbist` and `mbist_fault` pass at the slow and fast corners, 44,894 instances annotated (the 68 new cells among them), no SRAM violation | 44,826 instances |
| scan | 8 chains of 669 and 670 flip-flops, flush without error | the same |
| idle power | 4.79% (2.016 mW idle, 42.105 mW under load) | 4.79% |
| power, workload | 34.94 mW (partition, typical corner) | 34.92 mW |
| static IR drop, current density | partition 0.034%; chip 0.152%; worst supply segment at 7.98% of its DC limit in the partition and 29.35% in the chip | 0.034%; 7.98% and 29.33% |
| utilization | 53.5% on the ECO's final database | 53.5% after routing |
| coverage and mutants | 100% lines, 99.1% branches; 27 of 30 and 19 of 20, the same four survivors as r15 | the same |
| reset | 0 of 110 control outputs unknown after reset on the patched RTL | 0 of 110 |
| throughput, latency | 999 pixels per 1,000 cycles; 2.62 cycles of latency margin | the same |
| density | the kit's density deck in the chip's DRC, on the whole chip GDS with the ECO's partition in it: 0 markers (the partition's DRC has no density rules, see below) | 0 markers |

Sign-off state of release 1.1:

Release 1.1 is run r16 (runs/r16_release_1_1.rst). It did not run in one go:

* In a fresh clone with an empty build folder at commit dae1d9c, `make chip NUM_CORES=8` built release 1.0's partition, views and chip in 54 minutes, with the same DEF, netlists and views as r15.
* The clone was brought to commit 889a88d and `make release-1.1 NUM_CORES=8 SIGNOFF_CORES=12` started. It kept release 1.0's partition (its inputs' content unchanged), built release 1.0's views and chip again, made the ECO, its views and the chip's layout and synthesised the patched RTL (25 minutes in all), ran the timed memory test beside sign-off, and signed off `psi_core_eco1`: `SIGNOFF PASS` recorded, 30 passed (its DRC with the kit's extra rules 5,913 s). The chip's run then stopped with `frozen.start is the final layout itself`, because the chip's database is a copy of release 1.0's. The target was stopped there, after 131 minutes.
* At commit 573f70e the chip has no `[frozen]` table and the project check `eco1-chip-frozen` holds its files equal to release 1.0's. `signoff run signoff/psi_chip_eco1.toml -j 12 --record` passed: `SIGNOFF PASS`, 30 passed, 25 minutes. The project checks ran on the ECO's results beside it. `utilization-eco1` stopped in the floorplan check's routed-wire item, which had never run before (it called a command that this OpenROAD lacks), and `clock-gates` found no synthesis database in the ECO's variant. Both were fixed in commit b2fd536 and passed when run again; every other project check passed at the first run.
* `make release-eco1 SIGNOFF_CORES=12` at commit b2fd536: status 0 after 38 minutes. `psi_core_eco1` `SIGNOFF PASS` under the release bars (31 passed) and `psi_chip_eco1` `SIGNOFF PASS` (31 passed), `record` comparing 24 of 24 items at each level.
* `make handoff-eco1`: status 0 after 75 seconds: 155 files in `build/handoff_eco1`, 23 read-back sessions, none failed. Its manifest names run r16 and commit b2fd536 with the tree changed, since the recorded runs had added their rows to `runs/signoff.csv`, which are committed with the run record.
* Not run, or open: a whole `make release-1.1` in one go from a clean checkout at the final commit (its parts ran as above, at three commits with the same ECO stages and partition configuration); `make signoff` and `make handoff` of release 1.0 at the final commit (its databases were rebuilt with r15's DEF, netlists and views, and only make variables with release 1.0's defaults changed in its targets; the repeated release check of commit dae1d9c gave r15's figures); the kit's extra DRC rules under the release bars, as for release 1.0; density in the partition's own DRC (below); the standard cells' timing checks in the timed memory test; new tests for the four mutants that survive in both releases (the same as r15's, listed in runs/r16_release_1_1.rst).
* Density over the partition is judged by the chip's sign-off, whose DRC runs the kit's density deck on the whole chip GDS with the partition drawn in. It failed, as it should, on a copy of r15's chip GDS with the Metal2 fill over the partition taken out (`M2Fil.h` in 9 windows, all over the partition). The partition's own configuration does not set `decks.density`: the partition cannot pass the deck alone, whatever fill it draws, since Activ would reach at most 34.1% against the 35% minimum even if every site outside its cells were filled (computed from the layout's areas, not drawn), and TopMetal2 over it is the chip's supply straps. Release 1.0's documents said that no sign-off run judged density over the partition; that was wrong.

## Targets of release 1.0

Figures are from run r15 (commit 8370ba6) unless the run column says otherwise; every figure of r15 equals that of r14, the clean build of the same design and flow inputs. Partition and chip figures are `signoff`'s; flat timing is `make flat-timing` over the routed netlists and parasitics of both levels.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, every mode | 8.695 ns at the slow corner, slack >= 0, 0.3 ns setup and 50 ps hold uncertainty | partition: setup +0.223 ns at the slow corner in `func` and `mbist` (`u_tx.ready_sample` to `u_tx.offer_byte[2]`), +1.339 ns at the fast corner, hold +0.069 ns (`shift`, fast corner). Flat: setup +0.383 ns slow, +0.905 ns fast, hold +0.103 ns slow, +0.071 ns fast | r15 |
| core clock insertion delay | at most 3.5 ns from the pad | 3.298 ns slow, 1.421 ns fast (flat) | r15 |
| core clock skew | at most 0.6 ns | 0.422 ns slow, 0.185 ns fast over the flip-flops of both levels (flat) | r15 |
| clock-pin slew | at most 150 ps at the typical corner | 75.0 ps worst over the partition's clock pins (`signoff` clocks) | r15 |
| pixel port | 100 MHz, data valid 5.0 ns before to 1.5 ns after `pix_clk` | met in flat timing and at the chip (least input hold +0.165 ns, `pix_packet`, slow corner) | r15 |
| result port | outputs within 1.5 ns of the falling `res_clk` edge into 8 pF, ready settles 8.0 ns after the rising edge | window met by 0.633 ns slow and 0.905 ns fast (flat); at the chip output setup +1.012 ns, output hold +0.818 ns, `res_ready` setup +0.812 ns | r15 |
| SRAM paths | only buffers between macro pins and flip-flops, at least 0.5 ns of setup slack | only buffers and delay cells; least read slack 1.613 ns (`u_pm1`), write slack at least 5.758 ns | r15 |
| memory test | at-speed March C- over all seven SRAMs, timed at both corners, passing on the routed netlist | `mbist` and `mbist_fault` pass on the routed netlists of both levels with SDF at the slow and the fast corner, 44,826 instances annotated, no SRAM setup or hold violation (`make mbist-timed`, Cobh-PSI production test, Timed memory test); the standard cells' timing checks are left to static timing, since Icarus ignores them | r15 |
| scan | 8 chains within 5% of each other | 669 and 670 flip-flops (spread 0.15%); a flush through all eight passes on the routed netlist; port skew in `shift` 0.893 ns (limit 1.2) | r15 |
| throughput | one pixel per core cycle (goal 995 per 1,000) | 999 pixels per 1,000 cycles, 0 dropped | r15, bench `stress` |
| record latency | four line periods plus 64 core cycles | 2.62 core cycles of margin on the tightest record | r15, bench `workload` |
| idle power | at most 15% of full load | 4.79% (2.015 mW idle, 42.086 mW under load, standard cells at the typical corner, routed partition); 4.82% at the slow corner | r15 |
| static IR drop | 2.0% in the partition, 1.0% at the top, within the DC current limits | partition 0.034% (0.41 mV); chip 0.152% (1.83 mV, 41.1 mW in all); the worst supply segment at 7.98% of its DC limit in the partition and 29.33% in the chip | r15 |
| size | about 31,000 cells | 37,714 logic cells at `FILTER_TAPS` = 5, 48,223 synthesized (Cobh-PSI plan, Size, splits them by unit) | r15 |
| utilization | 52%, square within 10% | 51.9% after placement on 1686.24 by 1685.88 um, 53.5% after routing | r15 |
| die area | partition at most 2,842,800 um2, chip at most 6,200,101 um2 | 2,842,798 um2 and 6,200,100 um2 (`signoff` goals) | r15 |
| coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 mutants | 100% lines, 99.1% branches, 27 of 30 and 19 of 20 (r15). Bench of commit d4dfa85: seed 1 28 and 18, seed 2 26 and 17, seed 3 25 and 20 (seed 3 below the bar, see runs/r09_idle_power.rst) | r15, r09 |

## Sign-off state of release 1.0

Release 1.0 is run r15 at commit 8370ba6 (runs/r15_release.rst). In a fresh clone with an empty build folder, with no stage patched or repeated by hand:

* `make signoff NUM_CORES=8 SIGNOFF_CORES=12`: status 0 after 185 minutes. `psi_core` `SIGNOFF PASS` recorded (29 passed, `lock` among them) and `psi_chip` `SIGNOFF PASS` recorded (30 passed). The project checks reset-x, scan-shift, sram-check, utilization, flat-timing, idle-power, clock-gates, current-density and mbist-timed all passed on r15's own netlists, databases and parasitics.
* `make release SIGNOFF_CORES=12`: status 0. `psi_core` `SIGNOFF PASS` under the release bars (30 passed) and `psi_chip` `SIGNOFF PASS` (31 passed), `record` comparing the recorded figures.
* `make handoff HANDOFF_RUN=r15`: status 0, 155 files (13 of the chip, 12 of the partition, 130 reports) with their checksums, run and commit in the manifest, the tree clean, and 23 read-back sessions without a refused warning.
* Run r14 (commit f03054d, then f45d5a3) had signed off the same design first, but needed a second pass for the views and the chip after `make handoff` refused the first views (runs/r14_release.rst). r15's figures equal r14's.
* Not run: the kit's extra DRC rules under the release bars, which `signoff` does not run for a release of over 10,000 cells (they ran and passed in the recorded run of the partition); density in the partition's own DRC, which the partition cannot pass alone (see Release 1.1). Density over the partition is judged by the chip's sign-off, whose density deck reads the whole chip GDS, partition included (it failed on a copy of r15's chip GDS with the Metal2 fill over the partition taken out, runs/r16_release_1_1.rst); r15's record said otherwise. The kit's density deck was also run once by hand on r15's whole chip GDS, with no marker (runs/r15_release.rst). The standard cells' timing checks in the timed memory test are not evaluated (Icarus ignores them; static timing covers them). Mutants of bench seed 3 stay at 25 of 30, below the bar (runs/r09_idle_power.rst); the release ran the default seed.
* The locked limits are compared only where they stand beside the checkout; in a clone alone `lock` is not applicable. r15 had them beside its clone.

## Building and testing

The project needs the installed `signoff` command (the sign-off of every level; it is not part of the repository), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command is `make ci`, which `.ci/run` runs. It checks the reference model and that `tests/cases` and `tests/cases/release_1_1` equal what `model/gen_cases.py` generates for each release, runs `signoff` for lock, design and bench at both levels and for coverage and mutants on `psi_core`, applies release 1.1's patches to copies of the RTL and the bench and runs `signoff` for lock, design and bench of `psi_core_eco1` and `psi_chip_eco1` on them, runs the four-state reset simulation, takes `psi_core` through global placement, holds the placed design to the floorplan and scan targets and the SRAM paths to their structure, and runs `signoff --early` on both levels. It took 8 minutes from a clean clone on a 15-core machine.

`make signoff` builds everything from a clean checkout and judges it: the partition to GDS (`make final`, 39 minutes on 8 threads in r09, with the hold, setup and design ECO and the result domain's test clock ECO after detailed routing), its views with their result-port arcs (`make views`), the chip to its sealed and filled GDS (`make chip`, 5 minutes), `signoff` on both levels with `--record` (115 and 29 minutes on 6 threads in r09), and then the project's checks below. The timed memory test (`make mbist-timed`, about 50 minutes on four threads) runs beside the sign-off runs. In r15 it took 185 minutes (`NUM_CORES=8`, `SIGNOFF_CORES=12`): 55 minutes to build both levels, 97 and 25 minutes of sign-off, and the project checks after them; `make release` took 39 minutes and `make handoff` 81 seconds. These wall times hold for that one machine (15 cores, 48 GiB). The same `make signoff` from a fresh clone of commit dae1d9c on another 15-core machine took 4 hours 55 minutes, the partition's DRC with the kit's extra rules taking 9,529 s there against 5,797 s, with every figure equal to r15's. Each step runs even where one before it failed, and the target fails if any did. `make release` then applies the release bars to both levels, each in a folder of its own; `signoff` compares a release with the recorded figures, so it cannot be combined with `--record` in one run. `make handoff` collects the hand-off views (doc/integration.rst). `make pads-doc` and `make images` write the pad list, the bond diagram and the layout pictures in `doc/`. Build results go to `build/`, which may be a link to a cache folder. A flow variant is built again from scratch when the content of its inputs changes (`scripts/keep_build.sh`).

## Project checks

These checks are the project's own and stand beside `signoff`. Each was seen to fail once on a bad input. The r15 column is release 1.0's; release 1.1 runs the same checks on the ECO's results (`ECO1_PROJECT_CHECKS` in the Makefile, utilization on the final database), with r16's figures under Release 1.1.

| check | make target | what it holds | r15 | bad input that made it fail |
|---|---|---|---|---|
| `model/test_model.py` | `model` | the model against 34 hand-computed cases | pass | a copy of the model with a CORDIC sign and the spacing compare changed |
| `model/gen_cases.py --check` | `cases-check` | `tests/cases` equal what the model generates | pass | one changed byte, and an extra file |
| `model/gen_cases.py --release 1.1 --check` | `cases-check-eco1` | `tests/cases/release_1_1` equal what the model generates under release 1.1, and release 1.0's records are a subset of release 1.1's | pass (r16) | a changed copy of the release 1.1 cases |
| `Makefile` | `eco1-chip-frozen` | release 1.1's chip database, netlists and parasitics equal release 1.0's byte for byte | pass (r16) | one changed byte in the DEF, a missing SPEF |
| `scripts/check_reset_x.sh` | `reset-x` | no control output or SRAM control pin is X or Z after reset, in Icarus from a four-state start | 0 of 110 unknown | RTL copies without the reset of an SRAM write enable, and of `res_valid` |
| `flow/check_floorplan.tcl` | `floorplan-check`, `utilization` | utilization, outline, macro edges, orientation, spacing and keep-outs, pin sides, routing layers, scan chains | pass | `u_hl2` turned and moved, a top layer of TopMetal1; the routed-wire item, first run on r16's final database, with the top signal layer at Metal4 (1,373 wires) |
| `flow/check_scan_chains.tcl`, `scripts/scan_shift.sh` | `scan-shift` | eight complete chains within 5%, and a flush through all of them on the routed netlist | pass, 0 errors | two scan inputs swapped, a cut chain, an open scan input |
| `flow/check_sram_paths.tcl` | `sram-structure`, `sram-check` | only buffers at the functional SRAM pins, and 0.5 ns of setup slack | 1.613 ns | an extra inverter on `A_DOUT[0]` of `u_pm0` |
| `flow/flat_timing.tcl` | `flat-timing` | every mode at the slow and fast corners over both levels, every register clocked (a register behind a gate that the mode holds closed counted apart), insertion delay, skew and the result window at the pins | pass: setup +0.383 ns, hold +0.071 ns; insertion 3.298 ns, skew 0.422 ns, 36 gated-off registers in `mbist` | a missing SPEF, a SPEF of the wrong level, a tighter skew limit, the free-running tree's root held at 0 (145 registers without a clock) |
| `scripts/idle_power.sh` | `idle-power` | idle standard-cell power against full load from the workload's windows, on the final or (`PSI_POWER_STAGE=4_cts`) the clock-tree database | 4.79% | swapped windows, a wrong scope |
| `flow/check_clock_gates.tcl` | `clock-gates` | each clock gate's subtree and sinks, no buffer shared with free-running sinks, root gates near the root, idle and load power by gate; antenna diodes on clock nets counted apart | pass: 20 gates, no shared buffer, root gates at most 3 levels down, 2 antenna diodes on clock nets | a gated flip-flop moved onto a free-running net, the reverse, a missing window |
| `scripts/handoff.sh` | `handoff` | every hand-off view collected from the signed-off databases, checked against what sign-off read, and read back | pass, 155 files, 23 read-back sessions; first failed on r14's views (a repeated table index), fixed by commit 6cb1d37 | a missing SPEF, a broken Liberty, an SDC naming a missing port, a SPEF with one net removed |
| `scripts/mbist_timed.sh` | `mbist-timed` | the `mbist` and `mbist_fault` runs on the routed netlists with SDF at the slow and fast corners: every timed instance annotated, no SDF message, no SRAM setup or hold violation (the bench's own monitor), the run finished and the fault run's fail bits | pass at both corners | data-input hold limits at three times the SDF's, `core_clk` at 3.5 ns |
| `flow/check_current_density.py` | `current-density` | every supply segment against the technology LEF's DC limits, from `signoff`'s IR files | 7.98% (partition), 29.33% (chip) | LEF limits at a tenth, an unparsable line, a via row moved away, a TopVia2 limit at a tenth |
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
| `flow/` | the flow settings, Tcl hooks, ECO and constraints of both levels, the release 1.1 ECO (`flow/eco1`), and the project checks |
| `eco/` | release 1.1's patches to the frozen RTL and bench |
| `designs/` | the design descriptions of `psi_core` and of both release 1.1 levels |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the table of runs and a record of each that decided something |
