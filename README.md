# Cobh-PSI

Cobh-PSI is the phase-shift interferometric defect detector of an EUV mask-blank flatness inspector, built as a full chip in IHP SG13G2. It takes four-step interferogram pixels at 100 MHz, extracts wrapped phase and modulation by CORDIC, scores each pixel, unwraps the phase into an 18-bit height, removes each line's tilt, runs a separable 5-by-5 matched filter and sends local peaks at or above a threshold as 48-bit defect records. The core runs at 115 MHz at the slow corner (1.08 V, 125 C) with one pixel per core cycle, seven SRAMs and a 64-pad ring. The partition `psi_core` holds all logic, and the chip `psi_chip` holds the pads around it.

![psi_chip, run r17: the 64 pads and the seal ring around the partition, whose seven SRAMs line its north, south and east edges](doc/images/psi_chip.png)

The current design is release 1.2, run r17, built from the RTL and bench in `rtl/` and `tb/` with the partition's outline fixed at 52% utilization (1686.24 by 1685.88 um, die 2,490 um square). Release 1.2 is not signed off. In run r17 the partition's sign-off failed one item: `electrical` finds the read-data pin `A_DOUT[30]` of `u_hl1` loaded with 65.15 fF at the slow corner, where the macro allows 64 fF, because its capture flip-flop was legalized about 200 um from the pin. Every other item of the partition that ran passed, setup by +0.174 ns and hold by +0.067 ns. In a separate, unrecorded run the chip passed every sign-off item that ended, all but its DRC. The chip's DRC and recorded run, the timed memory test's `mbist` runs, `make release` and `make handoff` did not finish in the session that built r17. Release 1.0 (run r15) remains the last design signed off in full; its figures are in runs/r15_release.rst.

## Releases

| release | run | commit | what it is | built and judged by |
|---|---|---|---|---|
| 1.2 | r17 | df741f1 (RTL), 9e84009 (layout), edfdb7b (bench) | release 1.1's function with seven defects at the pins mended, laid out again from the RTL | `make signoff`, `make release`, `make handoff` |
| 1.1 | r16 | 889a88d to b2fd536 | a peak may equal `THRESHOLD`, made as an ECO on release 1.0's routed database | superseded; its scripts run at commit 69e8ca0 |
| 1.0 | r15 | 8370ba6 | the first signed-off design: a local peak must exceed `THRESHOLD` | superseded |

Release 1.2 takes release 1.1's inclusive `THRESHOLD` compare into `rtl/` and mends seven defects at the pins, each with a bench test that failed on release 1.1's RTL and passes now (Cobh-PSI production test, Functional testbench; runs/r17_release_1_2.rst gives each failure):

1. The passes after a frame end and the received lines kept no least blanking between the last slot of a line or pass and the next one. A pass now starts no earlier than 14 core cycles after it, and pixels after the last pass are discarded for those cycles (Cobh-PSI plan, Frames and passes).
2. The passes were timed from one measured period, and its rounding added up over the four passes, so their records left up to three core cycles past the latency bound. They now replay the frame's last four measured periods, the first pass one core cycle early.
3. A memory-test start and a frame end in one `CONTROL` write ran the passes during the test, on the test's patterns. The accepted test now ends the frame, and the frame end finds none.
4. A receiver or transmitter reset inside a line left the cut pass and `psi_peak`'s candidate in the pipeline, which held every reply. Such a reset now also resets the pipeline.
5. Frames of more than 4,091 lines lost the macros' alternating roles at line 4095. Slot lines are 13 bits and cycle through 8188 to 8191, and the record's line field saturates at 4095.
6. Pixels during a transmitter reset were neither taken nor counted. They are now discarded and counted in `DROPPED_PIXELS`.
7. A receiver reset set `STATUS.fifo_overflow` again from its own clearing of the overflow toggle. The flag is masked during the receiver reset.

Release 1.1 was an ECO on release 1.0's routed database: 68 cells placed beside the threshold compare of `psi_peak`. Its patches (`eco/eco1`), its scripts (`flow/eco1`, `scripts/eco1_sources.sh`) and its run record (runs/r16_release_1_1.rst) stay in the tree, outside the build and CI; they run at commit 69e8ca0, whose Makefile has their targets (`make release-1.1`), and ran as release 1.1 at commits 889a88d to b2fd536. Release 1.0 is run r15 at commit 8370ba6 (runs/r15_release.rst).

## Targets of release 1.2

Figures are from run r17 (runs/r17_release_1_2.rst): partition figures are those of `signoff`'s items on r17's final partition database, flat timing is `make flat-timing` over the routed netlists and parasitics of both levels, the other checks are the project's own on the same databases, and the bench figures are `signoff`'s bench item. The chip's recorded sign-off did not run in r17; a separate run passed every item but its DRC, which did not end. r15's figure (release 1.0, signed off) is given beside each.

| target | requirement | measured in r17 | r15 |
|---|---|---|---|
| core clock, every mode | 8.695 ns at the slow corner, slack >= 0, 0.3 ns setup and 50 ps hold uncertainty | partition: setup +0.174 ns, hold +0.067 ns (`signoff` slack, every mode and corner). Flat: setup +0.009 ns slow, +0.940 ns fast, hold +0.155 ns slow, +0.070 ns fast | +0.223 ns, +0.069 ns; flat +0.383 ns, +0.071 ns |
| core clock insertion delay | at most 3.5 ns from the pad | 3.439 ns slow, 1.480 ns fast (flat) | 3.298 ns |
| core clock skew | at most 0.6 ns | 0.436 ns slow, 0.182 ns fast over the flip-flops of both levels (flat) | 0.422 ns |
| result port | outputs within 1.5 ns of the falling `res_clk` edge into 8 pF | window met by 0.468 ns slow and 0.940 ns fast (flat); routes matched within 4.2 um and 2.68 ps | 0.633 ns slow |
| SRAM paths | only buffers between macro pins and flip-flops, at least 0.5 ns of setup slack | least read slack 1.583 ns (`u_pm1`), write slack at least 5.703 ns (`make sram-check`) | 1.613 ns |
| electrical | the kit's and the macros' capacitance, slew and fanout limits | fails: `u_hl1` `A_DOUT[30]` 65.15 fF against 64 fF at the slow corner, in all three modes; 25 of 28 items pass | pass |
| memory test | at-speed March C- over all seven SRAMs, timed at both corners, passing on the routed netlist | not completed in r17 (Sign-off state of release 1.2) | pass at both corners |
| scan | 8 chains within 5% of each other | 681 and 682 flip-flops (spread 0.15%); a flush through all eight passes on the routed netlist | 669 and 670 |
| throughput | one pixel per core cycle (goal 995 per 1,000) | 999 pixels per 1,000 cycles, 0 dropped (bench `stress`) | the same |
| record latency | four line periods plus 64 core cycles | 2.62 core cycles of margin on the tightest record of the bench (`workload`); 1.51 on the long frame; at 9 taps, outside the bench, see runs/r17_release_1_2.rst | 2.62 |
| idle power | at most 15% of full load | 4.95% (2.240 mW idle, 45.280 mW under load, standard cells at the typical corner, routed partition); 4.97% at the slow corner | 4.79% |
| size | about 31,000 cells | 49,248 cells synthesized at `FILTER_TAPS` = 5 (`signoff` size) | 48,223 |
| utilization | 52%, square within 10% | 52.3% after placement on 1686.24 by 1685.88 um | 51.9% |
| reset | no control output unknown after reset | 0 of 110 unknown (`make reset-x`) | 0 of 110 |
| coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 mutants | 99.8% lines, 99.1% branches, 27 of 30 and 19 of 20 (`make bench` on the bench of commit f236076; the items passed again in r17's partition run) | 100% lines, 99.1% branches, 27 of 30 and 19 of 20 |

## Sign-off state of release 1.2

Release 1.2 is run r17 (runs/r17_release_1_2.rst). What ran and what did not:

* `make chip NUM_CORES=8` from a fresh clone with an empty build folder, at commit 9e84009 (after a first build of df741f1 crashed in the routing ECO, fixed by that commit): status 0 after 66 minutes.
* `make signoff NUM_CORES=8 SIGNOFF_CORES=12` in the same clone from 14:55. The partition's recorded run failed `electrical` (above). Every other item passed: lock, design, size, bench, structure, equiv, crossings, placement, antenna, parasitics, slack, corners, coverage, grid, constrained, exceptions, clocks, sdc, macros, routing, power, gatesim, mutants, ir, rtl and lvs. Its DRC passed after 9,092 s (no marker; the kit's memories as black boxes, density not checked), `goals` passed, and the run ended `SIGNOFF FAIL psi_core (not signed off): 28 passed; failed: electrical`. It wrote its 22 figures to `runs/signoff.csv` (`record` not applicable to a failed run's comparison).
* The chip's sign-off: `make signoff` started its recorded run at 18:08, after the partition's, and it had not ended when the session did. A separate run with its own folder, not recorded (`signoff run signoff/psi_chip.toml -j 8 --out build/signoff/psi_chip_early`, from 17:35 on r17's chip database and the partition's views), passed every item that had ended: lock, design, size, structure, equiv, crossings, rtl, placement, parasitics, electrical (28 of 28), slack (36 of 36), corners, clocks, constrained, exceptions, sdc, power, antenna, grid, routing, coverage, ir, gatesim, lvs (22 of 22) and mutants. Its DRC was still running when the session ended.
* The project checks on r17's databases, netlists and parasitics, run by hand while the partition's DRC ran: reset-x, scan-shift, sram-check, utilization, flat-timing, idle-power and clock-gates passed; the chip's result-route check passed in `make chip`; long-frame passed in CI. current-density, which reads the IR files of both whole sign-off runs, did not run.
* The timed memory test stopped at the Icarus compile (the bench's new phases used constructs that Icarus 13 lacks); commit edfdb7b fixed the bench and `make mbist-timed` started again at 16:00. Its `mbist_fault` runs passed at both corners (4,739 s slow, 4,674 s fast, 46,535 instances annotated, none left, no SRAM timing violation reported); the two `mbist` runs had reached 950 us of about 1,490 us, with no failure, when the session ended, so the check gave no verdict. Its `mbist` run now carries the five memory-test phases with a frame end (171k core cycles against 62k), which at the gate level runs for hours: it would pass the check's time limit of 4 hours per run, so the timed memory test needs those phases kept out of its runs or a longer limit.
* Not run: `make release` and `make handoff` of release 1.2.
* Open: the capacitance of `u_hl1` `A_DOUT[30]`; the records of the passes after a last line longer than its period at `FILTER_TAPS` = 9, up to 1.0 core cycle past the bound in a trial outside the bench; the four mutants that survive in the bench's mutant run (two in the test-mode clock and reset multiplexers, `u_filter.read_delay2` stuck at 1, and the receiver reset's count dropped from the union of the soft resets, which by reasoning, not proven, changes no pixel, since the receiver reset holds the pixel side of the FIFO itself), for which no better test was written.

## Building and testing

The project needs the installed `signoff` command (the sign-off of every level; it is not part of the repository), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command is `make ci`, which `.ci/run` runs. It checks the reference model and that `tests/cases` equals what `model/gen_cases.py` generates, runs `signoff` for lock, design and bench at both levels and for coverage and mutants on `psi_core`, runs the long frame (`make long-frame`), runs the four-state reset simulation, takes `psi_core` through global placement, holds the placed design to the floorplan and scan targets and the SRAM paths to their structure, and runs `signoff --early` on both levels. It took 13 minutes from a clean clone on a 15-core machine with other runs beside it (commit edfdb7b).

`make signoff` builds everything from a clean checkout and judges it: the partition to GDS (`make final`, with the hold, setup and design ECO and the result domain's test clock ECO after detailed routing), its views with their result-port arcs (`make views`), the chip to its sealed and filled GDS (`make chip`), `signoff` on both levels with `--record`, and then the project's checks below. The timed memory test (`make mbist-timed`) runs beside the sign-off runs. In r17 (`NUM_CORES=8`, `SIGNOFF_CORES=12`) the partition and the chip were built in 66 minutes, beside other runs; the partition's sign-off then ran for more than 150 minutes, most of it the DRC with the kit's extra rules, and had not ended when the session did (runs/r17_release_1_2.rst). In r15 `make signoff` took 185 minutes: 55 minutes to build both levels, 97 and 25 minutes of sign-off, and the project checks after them; `make release` took 39 minutes and `make handoff` 81 seconds. These wall times hold for that one machine (15 cores, 48 GiB); the partition's DRC with the kit's extra rules varies most between machines (5,797 s in r15, 9,529 s for the same design on another machine). Each step runs even where one before it failed, and the target fails if any did. `make release` then applies the release bars to both levels, each in a folder of its own; `signoff` compares a release with the recorded figures, so it cannot be combined with `--record` in one run. `make handoff` collects the hand-off views (doc/integration.rst). `make pads-doc` and `make images` write the pad list, the bond diagram and the layout pictures in `doc/`. Build results go to `build/`, which may be a link to a cache folder. A flow variant is built again from scratch when the content of its inputs changes (`scripts/keep_build.sh`).

## Project checks

These checks are the project's own and stand beside `signoff`. Each was seen to fail once on a bad input. The r17 column is release 1.2's, from the databases, netlists and parasitics of run r17.

| check | make target | what it holds | r17 | bad input that made it fail |
|---|---|---|---|---|
| `model/test_model.py` | `model` | the model against 55 cases | pass, 55 of 55 | a copy of the model with a CORDIC sign and the spacing compare changed |
| `model/gen_cases.py --check` | `cases-check` | `tests/cases` equal what the model generates | pass | one changed byte, and an extra file |
| `scripts/long_frame.sh`, `model/gen_long_frame.py` | `long-frame` | one frame of 4,110 lines at the pins: every record against the model's records of a short frame that stands for it, with the line field held at 4095, and the counters after the frame | pass: 64,541 records, least latency margin 1.51 core cycles | the RTL of release 1.1, which saturated the slot line at 4095 (first wrong record at line 4091) |
| `scripts/check_reset_x.sh` | `reset-x` | no control output or SRAM control pin is X or Z after reset, in Icarus from a four-state start | 0 of 110 unknown | RTL copies without the reset of an SRAM write enable, and of `res_valid` |
| `flow/check_floorplan.tcl` | `floorplan-check`, `utilization` | utilization, outline, macro edges, orientation, spacing and keep-outs, pin sides, routing layers, scan chains | pass: 52.3% after placement | `u_hl2` turned and moved, a top layer of TopMetal1; the routed-wire item, first run on r16's final database, with the top signal layer at Metal4 (1,373 wires) |
| `flow/check_scan_chains.tcl`, `scripts/scan_shift.sh` | `scan-shift` | eight complete chains within 5%, and a flush through all of them on the routed netlist | pass: 8 chains of 681 and 682 flip-flops, 0 flush errors | two scan inputs swapped, a cut chain, an open scan input |
| `flow/check_sram_paths.tcl` | `sram-structure`, `sram-check` | only buffers at the functional SRAM pins, and 0.5 ns of setup slack | least read slack 1.583 ns (`u_pm1`), write slack at least 5.703 ns | an extra inverter on `A_DOUT[0]` of `u_pm0` |
| `flow/flat_timing.tcl` | `flat-timing` | every mode at the slow and fast corners over both levels, every register clocked (a register behind a gate that the mode holds closed counted apart), insertion delay, skew and the result window at the pins | pass: setup +0.009 ns slow, +0.940 ns fast; hold +0.155 ns slow, +0.070 ns fast; insertion 3.439 ns, skew 0.436 ns; result window +0.468 ns slow, +0.940 ns fast | a missing SPEF, a SPEF of the wrong level, a tighter skew limit, the free-running tree's root held at 0 (145 registers without a clock) |
| `scripts/idle_power.sh` | `idle-power` | idle standard-cell power against full load from the workload's windows, on the final or (`PSI_POWER_STAGE=4_cts`) the clock-tree database | 4.95% (2.240 mW idle, 45.280 mW under load, typical corner) | swapped windows, a wrong scope |
| `flow/check_clock_gates.tcl` | `clock-gates` | each clock gate's subtree and sinks, no buffer shared with free-running sinks, root gates near the root, idle and load power by gate; antenna diodes on clock nets counted apart | pass: 20 gates, no shared buffer, root gates at most 3 levels down, 1 antenna diode on clock nets | a gated flip-flop moved onto a free-running net, the reverse, a missing window |
| `scripts/handoff.sh` | `handoff` | every hand-off view collected from the signed-off databases, checked against what sign-off read, and read back | not run in r17 (r15: pass, 155 files, 23 read-back sessions) | a missing SPEF, a broken Liberty, an SDC naming a missing port, a SPEF with one net removed |
| `scripts/mbist_timed.sh` | `mbist-timed` | the `mbist` and `mbist_fault` runs on the routed netlists with SDF at the slow and fast corners: every timed instance annotated, no SDF message, no SRAM setup or hold violation (the bench's own monitor), the run finished and the fault run's fail bits | not completed in r17: compile failure fixed in edfdb7b, rerun not finished (r15: pass at both corners) | data-input hold limits at three times the SDF's, `core_clk` at 3.5 ns |
| `flow/check_current_density.py` | `current-density` | every supply segment against the technology LEF's DC limits, from `signoff`'s IR files | not run in r17 (it reads the IR files of both whole sign-off runs; r15: 7.98% partition, 29.33% chip) | LEF limits at a tenth, an unparsable line, a via row moved away, a TopVia2 limit at a tenth |
| `flow/psi_chip/check_result_routes.py` | `psi_chip-check-routes` | the result port's routes match in length and delay | 4.2 um, 2.68 ps | the router's own unmatched routes |
| `flow/psi_chip/pad_list.tcl` | `pads-doc` | `doc/pads.rst` agrees with the floorplan database | pass | a wrong cell, a duplicate position, a wrong net |

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`), ports and registers (`interface.rst`), design review, pads and bond diagram, production test (`test.rst`), integration notes |
| `rtl/` | the Verilog, one module per file |
| `tb/` | the top-level bench `psi_chip_tb`, its SRAM models and the benches of the project checks |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | bench inputs and expected records, generated by `model/gen_cases.py` |
| `flow/` | the flow settings, Tcl hooks, ECO and constraints of both levels, and the project checks; `flow/eco1` holds the scripts of release 1.1's ECO, outside the build |
| `eco/` | release 1.1's patches to release 1.0's RTL and bench, outside the build |
| `designs/` | the design description of `psi_core` |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `runs/` | the table of runs and a record of each that decided something |
