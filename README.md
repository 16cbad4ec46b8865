# Cobh-PSI

Cobh-PSI is the phase-shift interferometric defect detector of an EUV mask-blank flatness inspector, built as a full chip in IHP SG13G2. It takes four-step interferogram pixels at 100 MHz, extracts wrapped phase and modulation by CORDIC, scores each pixel, unwraps the phase into an 18-bit height, removes each line's tilt, runs a separable 5-by-5 matched filter and sends local peaks at or above a threshold as 48-bit defect records. The core runs at 115 MHz at the slow corner (1.08 V, 125 C) with one pixel per core cycle, seven SRAMs and a 64-pad ring. The partition `psi_core` holds all logic, and the chip `psi_chip` holds the pads around it.

![psi_chip, run r21: the 64 pads and the seal ring around the partition, whose seven SRAMs line its north, south and east edges](doc/images/psi_chip.png)

The current design is release 1.4, run r21, built from the RTL and bench in `rtl/` and `tb/` with the partition's outline fixed at 52% utilization (1686.24 by 1685.88 um, die 2,490 um square). Release 1.4 is release 1.3's RTL laid out again with an antenna diode beside every memory input and every gate that a memory output drives. Release 1.4 is signed off: in run r21 both levels ended `SIGNOFF PASS` in `make signoff` and under the release bars, and every project check passed, two of them only after a mend to the check itself (Sign-off state below). Its figures are in runs/r21_release_1_4.rst. Release 1.0 (run r15) was the first design signed off in full.

## Releases

| release | run | commit | what it is | built and judged by |
|---|---|---|---|---|
| 1.4 | r21 | 32a3458 (flow) | release 1.3's RTL and bench, laid out again with an antenna diode beside each memory input and each gate that a memory output drives | `make signoff`, `make release`, `make handoff` |
| 1.3 | r20 | dc017d3 (RTL), e5cd2b4 (bench) | release 1.2 with the passes after frames of one to four lines timed within the latency bound, laid out again from the RTL | superseded: its partition GDS breaks the kit's antenna rule at nine memory inputs |
| 1.2 | r19 | df741f1 (RTL), 6eba960 (flow and bench) | release 1.1's function with seven defects at the pins mended (runs/r17_release_1_2.rst, runs/r19_release_1_2.rst) | superseded |
| 1.1 | r16 | 889a88d to b2fd536 | a peak may equal `THRESHOLD`, made as an ECO on release 1.0's routed database | superseded; its scripts run at commit 69e8ca0 |
| 1.0 | r15 | 8370ba6 | the first signed-off design: a local peak must exceed `THRESHOLD` | superseded |

Release 1.4 has release 1.3's function. Release 1.3's partition GDS, rebuilt from its flow, breaks the kit's antenna rule at nine memory inputs, with ratios of 202.5 to 230.2 against 200: the memory's own metal behind each pin, which neither `signoff`'s antenna item nor the router's check sees, and the route's metal on the pin's side, which joins the driver only through a higher metal. The kit's antenna deck passes them, since it counts a driver that only a higher metal joins. Release 1.4's flow places 1,796 diodes at the memories' pins and buffers each memory input that still comes near the limit after routing (Cobh-PSI plan, Floorplan), and `make antenna` finds no gate over the limit in either level's GDS (runs/r21_release_1_4.rst).

Release 1.3 differs from release 1.2 at the pins only after the end of a frame of one to four lines. Its passes repeat the frame's first line period for the periods that it lacks, and each repeat is now one core cycle shorter, so that the rounding of that one measured period to the core cycle no longer adds up pass by pass (Cobh-PSI plan, Frames and passes). The bench's `frames` run ends with 20 such frames, each started at the phase where its repeated period rounds up. On release 1.2's RTL seven records of the fourth pass after a two-line frame leave up to 0.13 core cycles past the latency bound, and on release 1.3's RTL every record meets it (runs/r20_release_1_3.rst).

Release 1.1 was an ECO on release 1.0's routed database: 68 cells placed beside the threshold compare of `psi_peak`. Its patches (`eco/eco1`), its scripts (`flow/eco1`, `scripts/eco1_sources.sh`) and its run record (runs/r16_release_1_1.rst) stay in the tree, outside the build and CI; they run at commit 69e8ca0, whose Makefile has their targets (`make release-1.1`), and ran as release 1.1 at commits 889a88d to b2fd536. Release 1.0 is run r15 at commit 8370ba6 (runs/r15_release.rst).

## Targets of release 1.4

Figures are from run r21 (runs/r21_release_1_4.rst): partition figures are those of `signoff`'s items on r21's final partition database, flat timing is `make flat-timing` over the routed netlists and parasitics of both levels, the other checks are the project's own on the same databases, and the bench figures are `signoff`'s bench item. r20's figure (release 1.3) is given beside each.

| target | requirement | measured in r21 | r20 |
|---|---|---|---|
| core clock, every mode | 8.695 ns at the slow corner, slack >= 0, 0.3 ns setup and 50 ps hold uncertainty | partition: setup +0.393 ns, hold +0.088 ns (`signoff` slack, every mode and corner). Flat: setup +0.359 ns slow, +0.919 ns fast, hold +0.201 ns slow, +0.094 ns fast | +0.413 ns, +0.081 ns; flat +0.201 ns, +0.088 ns |
| core clock insertion delay | at most 3.5 ns from the pad | 3.291 ns slow, 1.397 ns fast (flat) | 3.287 ns |
| core clock skew | at most 0.6 ns | 0.450 ns slow, 0.164 ns fast over the flip-flops of both levels (flat) | 0.475 ns |
| result port | outputs within 1.5 ns of the falling `res_clk` edge into 8 pF | window met by 0.523 ns slow and 0.919 ns fast (flat); routes matched within 4.2 um and 2.68 ps | 0.484 ns slow |
| SRAM paths | only buffers between macro pins and flip-flops, at least 0.5 ns of setup slack | least read slack 1.557 ns (`u_hl0`), write slack at least 6.261 ns (`make sram-check`) | 1.605 ns |
| electrical | the kit's and the macros' capacitance, slew and fanout limits | 28 of 28 items pass at the partition, 28 of 28 at the chip | 28 of 28, 28 of 28 |
| antenna | the kit's antenna rules, with the memories' own metal | no gate over the limit in either level's GDS (`make antenna`); the worst memory input at 69.9% of the limit by the router's ratio plus the memory's own | 18 gates over the limit in the partition's GDS, up to 230.2 against 200 (rebuilt, see runs/r21_release_1_4.rst) |
| memory test | at-speed March C- over all seven SRAMs, timed at both corners, passing on the routed netlist | pass at both corners: `mbist` and `mbist_fault` on the routed netlists, 46,624 instances annotated, none left, no SRAM timing violation (`make mbist-timed`) | pass at both corners |
| scan | 8 chains within 5% of each other | 681 and 682 flip-flops (spread 0.15%); a flush through all eight passes on the routed netlist | the same |
| throughput | one pixel per core cycle (goal 995 per 1,000) | 999 pixels per 1,000 cycles, 0 dropped (bench `stress`) | the same |
| record latency | four line periods plus 64 core cycles | least margin 1.83 core cycles in the bench (`frames`, over 5,904 records, of which the passes after frames of one to four lines stand at least 2.88 inside the bound), 2.60 to 2.86 in the other runs at 100 MHz, 2.62 in `workload` (the bench figure); 1.51 on the long frame; at 9 taps, outside the bench, see runs/r20_release_1_3.rst | the same |
| idle power | at most 15% of full load | 5.01% (2.183 mW idle, 43.551 mW under load, standard cells at the typical corner, routed partition); 5.04% at the slow corner | 5.01% |
| size | about 31,000 cells | 49,849 cells synthesized at `FILTER_TAPS` = 5 (`signoff` size) | 49,849 |
| utilization | 52%, square within 10% | 52.5% after placement on 1686.24 by 1685.88 um | 52.5% |
| reset | no control output unknown after reset | 0 of 110 unknown (`make reset-x`) | 0 of 110 |
| coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 mutants | 99.8% lines, 99.1% branches, 27 of 30 and 19 of 20 (r21's partition run) | 99.8%, 99.1%, 27 of 30, 19 of 20 |

## Sign-off state of release 1.4

Release 1.4 is run r21 (runs/r21_release_1_4.rst), a new layout of release 1.3's RTL with the flow of commit 32a3458. What ran in r21 and what did not:

* `make chip NUM_CORES=8` from a fresh clone of commit 32a3458 with an empty build folder: status 0 after 57 minutes.
* `make signoff NUM_CORES=8 SIGNOFF_CORES=12` in the same clone: both sign-off runs passed, and the target failed after 146 minutes because two project checks failed (next item). The partition's recorded run ended `SIGNOFF PASS psi_core: 29 passed` (not applicable: frozen, rebuilt, levels, faults, record), its DRC with the kit's extra rules after 6,299 s (the kit's memories as black boxes, density not checked). The chip's recorded run ended `SIGNOFF PASS psi_chip: 30 passed` (not applicable: frozen, rebuilt, faults, record), with setup +0.825 ns and hold +0.323 ns at its ports and its DRC after 1,941 s. Both wrote their 22 figures to `runs/signoff.csv`. The timed memory test passed at both corners.
* Two project checks failed inside that `make signoff` on faults of the checks, not of the layout, and were run again by hand on the same databases once mended: `antenna` could not write its report (KLayout read the relative report path from the layout's folder), mended in commit 6f387a5, and then passed at both levels; `sram-check` took the new diode beside each memory capture flip-flop for a load other than a flip-flop, mended in commit 1c87bb4, and then passed. Every other project check passed inside `make signoff`.
* The release bars, `make release`'s two commands, each level in its own folder and each after its level's record: the partition's ended `SIGNOFF PASS psi_core: 30 passed` (`record` 24 of 24) after 26 minutes, beside the chip's recorded sign-off, and the chip's, after 31 minutes, `SIGNOFF PASS psi_chip: 31 passed` (`record` 24 of 24, DRC 1,868 s).
* `make handoff HANDOFF_RUN=r21` in the same clone, brought forward to commit 3b766ce, which records r21's figures in `runs/signoff.csv` and changes only that file and the pictures: passed in 112 seconds, 155 files, 23 read-back sessions without a failure, manifest with tree clean.
* `make antenna` (commit 6f387a5) on r21's final GDS: no gate over the limit in the partition (deck 848 s) or the chip (1,604 s). On release 1.3's partition GDS, rebuilt from commit 0b1f392, it fails 18 gates behind nine memory inputs, up to 230.2 against 200. The flow's own step that buffers memory inputs near the limit after routing works from an estimate, the router's ratio plus the memory's own from its LEF, which stayed within 0.4 of the GDS at those nine inputs; it looks at memory inputs only, and the gates that memory outputs drive rely on their diodes and the router's antenna repair. `make antenna` on the GDS is the judge of both.
* The chip's own mutant run, which draws from the whole chip, leaves five survivors that no test was written for: the core clock inverted at the clock gate of `u_frame`'s counters, bit 2 of `u_quality.pm1_addr` inverted, the second stage of one FIFO pointer synchroniser never reset, the result clock's inverting multiplexer with its test input stuck at 1, and `release_x == 1023` inverted in `u_frame.last_slot`. The chip's run still caught 26 of 30 and 19 of 20 (3 more equivalent, 1 set aside by `signoff`'s rule). They are listed here as found and not analysed.
* The four mutants that survive the partition's mutant run change nothing at the pins in the use that Cobh-PSI interface and Cobh-PSI production test allow, so no test is written for them. The inverted core clock at the test input of the result clock multiplexer and the result domain's reset bypass stuck at 1 act only in test mode. There `res_valid` and `res_data` come from the test multiplexers, and `test_mode` changes only while `rst_n` is 0, which resets every flip-flop of the result domain. With `u_filter.read_delay2` stuck at 1 the rows of `u_hl2` are taken from the read data register instead of the word buffer. The two differ only at pixel 0 of the first pass after a reset or a memory test, which is the pass of a frame's first line, reads no row from `u_hl2` and has no centre line. Dropping the receiver reset's count from the union of the soft resets shortens the union to the reset's first core cycle. The union acts only on pixel beats from the receive FIFO, whose read side the receiver reset holds from its second cycle, so no beat arrives in the cycles that the union no longer covers. Monitors on copies of the RTL, not kept, confirmed both in every bench run: the union differed in 2,250 core cycles without a pixel beat, and the two words of `u_hl2` differed 14 times, each at pixel 0 of a first line. This is reasoning with monitors, not a proof of equivalence.
* The short frames that release 1.3 added to the `frames` run can make only the two-line frames miss the bound on release 1.2's RTL, and by at most 0.13 core cycles: with fewer repeats, the frames of one, three and four lines stay at least 0.93 core cycles inside it at 5 taps over the whole phase range. Their phases come from the receiver's capture phase as measured with the bench's clocks, so a change to how the bench starts its clocks would move them off their worst phase without failing the run.
* The bench's bound is the model's span rounded to whole pixel periods in `rec_time.hex`, which can make a pass record's bound up to half a pixel period (0.58 core cycles) looser or tighter than the interface's rule. For the one-line frames among them it is 0.40 core cycles looser.
* For passes held by the least blanking, the model counts each pass from the one before plus the exact span of line L, where the interface (Order and latency) counts from the actual pass start. At 9 taps, outside the bench, the two frames whose last line has a gap leave pass records up to 1.0 core cycle past the model's bound (runs/r17_release_1_2.rst); these were not compared with the interface's rule. The built chip has 5 taps, where every such record meets the model's bound.
* The kit's density deck was not run on r21's GDS (r15's run by hand is the last).

## Building and testing

The project needs the installed `signoff` command (the sign-off of every level; it is not part of the repository), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command is `make ci`, which `.ci/run` runs. It checks the reference model and that `tests/cases` equals what `model/gen_cases.py` generates, runs `signoff` for lock, design and bench at both levels and for coverage and mutants on `psi_core`, runs the long frame (`make long-frame`), runs the four-state reset simulation, runs the antenna check on its drawn bad layout (`make antenna-selftest`), takes `psi_core` through global placement, holds the placed design to the floorplan and scan targets and the SRAM paths to their structure, and runs `signoff --early` on both levels. It took 730 seconds from a clean clone with an empty home folder on a 15-core machine (commit 1c87bb4).

`make signoff` builds everything from a clean checkout and judges it: the partition to GDS (`make final`, with the antenna diodes at the memories' pins placed before global routing, and the hold, setup and design ECO, the result domain's test clock ECO and the buffering of memory inputs near the antenna limit after detailed routing), its views with their result-port arcs (`make views`), the chip to its sealed and filled GDS (`make chip`), and `signoff` on both levels with `--record`, the chip after the partition, since its `levels` item reads the partition's report. The project's checks below that read no sign-off result, and the timed memory test (`make mbist-timed`), run beside the sign-off runs, and current-density runs after them. In r21 (`NUM_CORES=8`, `SIGNOFF_CORES=12`) the partition and the chip were built in 57 minutes, and `make signoff` took 146 minutes more: 7 minutes in which its `chip` prerequisite runs the chip's flow again from synthesis, 105 for the partition's sign-off, most of it the DRC with the kit's extra rules, and 32 for the chip's, with the project checks (the antenna check about 41 minutes of them) and the timed memory test beside them. These wall times hold for that one machine (15 cores, 48 GiB); the partition's DRC with the kit's extra rules varies most between machines and runs (5,797 s in r15, 9,092 s in r17, 7,789 s in r20, 6,299 s in r21). Each step runs even where one before it failed, and the target fails if any did. `make release` then applies the release bars to both levels, each in a folder of its own; `signoff` compares a release with the recorded figures, so it cannot be combined with `--record` in one run. `make handoff` collects the hand-off views (doc/integration.rst). `make pads-doc` and `make images` write the pad list, the bond diagram and the layout pictures in `doc/`. Build results go to `build/`, which may be a link to a cache folder. A flow variant is built again from scratch when the content of its inputs changes (`scripts/keep_build.sh`).

## Project checks

These checks are the project's own and stand beside `signoff`. Each was seen to fail once on a bad input. The r21 column is release 1.4's, from the databases, netlists and parasitics of run r21; the model, case and long-frame checks read no layout, and release 1.4's RTL and bench are release 1.3's.

| check | make target | what it holds | r21 | bad input that made it fail |
|---|---|---|---|---|
| `model/test_model.py` | `model` | the model against 55 cases | pass, 55 of 55 | a copy of the model with a CORDIC sign and the spacing compare changed |
| `model/gen_cases.py --check` | `cases-check` | `tests/cases` equal what the model generates | pass | one changed byte, and an extra file |
| `scripts/long_frame.sh`, `model/gen_long_frame.py` | `long-frame` | one frame of 4,110 lines at the pins: every record against the model's records of a short frame that stands for it, with the line field held at 4095, and the counters after the frame | pass: 64,541 records, least latency margin 1.51 core cycles | the RTL of release 1.1, which saturated the slot line at 4095 (first wrong record at line 4091) |
| `scripts/check_reset_x.sh` | `reset-x` | no control output or SRAM control pin is X or Z after reset, in Icarus from a four-state start | 0 of 110 unknown | RTL copies without the reset of an SRAM write enable, and of `res_valid` |
| `flow/check_floorplan.tcl` | `floorplan-check`, `utilization` | utilization, outline, macro edges, orientation, spacing and keep-outs, pin sides, routing layers, scan chains | pass: 52.5% after placement | `u_hl2` turned and moved, a top layer of TopMetal1; the routed-wire item, first run on r16's final database, with the top signal layer at Metal4 (1,373 wires) |
| `flow/check_scan_chains.tcl`, `scripts/scan_shift.sh` | `scan-shift` | eight complete chains within 5%, and a flush through all of them on the routed netlist | pass: 8 chains of 681 and 682 flip-flops, 0 flush errors | two scan inputs swapped, a cut chain, an open scan input |
| `flow/check_sram_paths.tcl` | `sram-structure`, `sram-check` | only buffers at the functional SRAM pins (antenna diodes on their nets aside), and 0.5 ns of setup slack | least read slack 1.557 ns (`u_hl0`), write slack at least 6.261 ns | an extra inverter on `A_DOUT[0]` of `u_pm0` |
| `flow/flat_timing.tcl` | `flat-timing` | every mode at the slow and fast corners over both levels, every register clocked (a register behind a gate that the mode holds closed counted apart), insertion delay, skew and the result window at the pins | pass: setup +0.359 ns slow, +0.919 ns fast; hold +0.201 ns slow, +0.094 ns fast; insertion 3.291 ns, skew 0.450 ns; result window +0.523 ns slow, +0.919 ns fast | a missing SPEF, a SPEF of the wrong level, a tighter skew limit, the free-running tree's root held at 0 (145 registers without a clock) |
| `scripts/idle_power.sh` | `idle-power` | idle standard-cell power against full load from the workload's windows, on the final or (`PSI_POWER_STAGE=4_cts`) the clock-tree database | 5.01% (2.183 mW idle, 43.551 mW under load, typical corner) | swapped windows, a wrong scope |
| `flow/check_clock_gates.tcl` | `clock-gates` | each clock gate's subtree and sinks, no buffer shared with free-running sinks, root gates near the root, idle and load power by gate; antenna diodes on clock nets counted apart | pass: 20 gates, no shared buffer, root gates at most 3 levels down, 15 antenna diodes on clock nets | a gated flip-flop moved onto a free-running net, the reverse, a missing window |
| `scripts/handoff.sh` | `handoff` | every hand-off view collected from the signed-off databases, checked against what sign-off read, and read back | pass: 155 files, 23 read-back sessions, none failed | a missing SPEF, a broken Liberty, an SDC naming a missing port, a SPEF with one net removed |
| `scripts/mbist_timed.sh` | `mbist-timed` | the `mbist` and `mbist_fault` runs on the routed netlists with SDF at the slow and fast corners: every timed instance annotated, no SDF message, no SRAM setup or hold violation (the bench's own monitor), the run finished and the fault run's fail bits | pass at both corners, 46,624 instances annotated, none left, `mbist` 62,223 and `mbist_fault` 62,933 core cycles, 46 to 52 minutes a run | data-input hold limits at three times the SDF's, `core_clk` at 3.5 ns |
| `flow/check_current_density.py` | `current-density` | every supply segment against the technology LEF's DC limits, from `signoff`'s IR files | pass: worst segment at 9.26% of its limit in the partition, 30.23% in the chip | LEF limits at a tenth, an unparsable line, a via row moved away, a TopVia2 limit at a tenth |
| `scripts/check_antenna.sh`, `scripts/antenna_report.py` | `antenna`, `antenna-selftest` | the kit's antenna rules on the final GDS of both levels, with the memories' own metal and gates, by a copy of the kit's antenna deck written at run time in which a diode or driver protects a gate only from the metal that joins it on; every gate over the limit of 200 fails | pass: no gate over the limit in either level (partition 848 s, chip 1,604 s) | release 1.3's partition GDS, rebuilt from commit 0b1f392 (18 gates behind 9 memory inputs, up to 230.2 on Metal3); a drawn layout (`scripts/antenna_bad_layout.py`, in `make ci`) whose Metal2 joins its diffusion only through Metal3, which the kit's own deck passes |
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
