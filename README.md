# Cobh-PSI

Cobh-PSI is the phase-shift interferometric defect detector of an EUV mask-blank flatness inspector, built as a full chip in IHP SG13G2. It takes four-step interferogram pixels at 100 MHz, extracts wrapped phase and modulation by CORDIC, scores each pixel, unwraps the phase into an 18-bit height, removes each line's tilt, runs a separable 5-by-5 matched filter and sends local peaks above a threshold as 48-bit defect records. The core runs at 115 MHz at the slow corner (1.08 V, 125 C) with one pixel per core cycle, seven SRAMs and a 64-pad ring. The partition `psi_core` holds all logic, and the chip `psi_chip` holds the pads around it.

![psi_chip, run r09: the 64 pads and the seal ring around the partition, whose seven SRAMs line its north, south and east edges](doc/images/psi_chip.png)

The RTL is frozen but for the clock gates that the idle-power target called for (run r09), and the partition's outline is fixed at 52% utilization (1686.24 by 1685.88 um, die 2,490 um square). Run r09 is the first build of the whole design by one `make signoff` from a fresh clone (commit d4dfa85), with no stage patched by hand. Its partition ends `SIGNOFF FAIL` on two items: one register path misses setup by 0.135 ns at the slow corner, and one clock buffer drives 16 others against the fanout limit of 8. Both have a fix in the flow since (commit 3248206): on r09's routed database the new setup step of the routing stage's ECO made `signoff --only slack` pass (setup +0.101 ns, hold +0.063 ns), and the new clock-net split left no net above 8 loads after the clock tree. The flat timing over both levels also misses two targets that r08 met: core clock insertion delay 3.613 ns (at most 3.5) and skew 0.645 ns (at most 0.6) at the slow corner, from the tree of smaller buffers. A clean `make signoff` with the fixes has not been run, so **the design is not signed off at this commit**. Idle power is now 5.21% of full load, within the 15% target. Run r08 (before the clock gates) signed off both levels.

## Targets

Figures are from run r09 unless the run column says otherwise. Flat timing is `make flat-timing` over the routed netlists and parasitics of both levels.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, every mode | 8.695 ns at the slow corner, slack >= 0, 0.3 ns setup and 50 ps hold uncertainty | partition: one path misses, setup -0.135 ns in `func` and `mbist` at the slow corner (`u_tx.ready_sample` to `u_tx.offer_byte[2]`), hold +0.063 ns, fast-corner setup +1.306 ns; the same database with the routing stage's new setup step: setup +0.101 ns, hold +0.063 ns (`signoff --only slack`). Chip: setup +0.792 ns, hold +0.228 ns. Flat: setup +0.140 ns slow, +0.864 ns fast, hold +0.114 ns slow, +0.064 ns fast (miss in the partition) | r09 |
| core clock insertion delay | at most 3.5 ns from the pad | 3.613 ns slow, 1.558 ns fast (flat) (miss) | r09 |
| core clock skew | at most 0.6 ns | 0.645 ns slow, 0.266 ns fast over the flip-flops of both levels (flat) (miss) | r09 |
| clock-pin slew | at most 150 ps at the typical corner | 74.6 ps worst over the partition's clock pins (`signoff` clocks) | r09 |
| pixel port | 100 MHz, data valid 5.0 ns before to 1.5 ns after `pix_clk` | met in flat timing and at the chip's pixel pads | r09 |
| result port | outputs within 1.5 ns of the falling `res_clk` edge into 8 pF, ready settles 8.0 ns after the rising edge | window met by 0.644 ns slow and 0.864 ns fast (flat); met at the chip in `signoff` through the partition's views | r09 |
| SRAM paths | only buffers between macro pins and flip-flops, at least 0.5 ns of setup slack | only buffers and delay cells; least read slack 1.636 ns (`u_pm0`), write slack at least 5.78 ns | r09 |
| memory test | at-speed March C- over all seven SRAMs, timed at both corners, passing on the routed netlist | `mbist` mode met at the fast corner and missed by the one path above at the slow corner; the `mbist` and `mbist_fault` runs pass on the routed netlist in `signoff`'s gate-level simulation (no delays); the timed run with SDF is being written and has not passed as a project check yet | r09 |
| scan | 8 chains within 5% of each other | 669 and 670 flip-flops (spread 0.15%); a flush through all eight passes on the routed netlist; port skew in `shift` 0.90 ns (limit 1.2) | r09 |
| throughput | one pixel per core cycle (goal 995 per 1,000) | 999 pixels per 1,000 cycles, 0 dropped | bench `stress` |
| record latency | four line periods plus 64 core cycles | 2.62 core cycles of margin on the tightest record | bench `workload` |
| idle power | at most 15% of full load | 5.21% (2.245 mW idle, 43.081 mW under load, standard cells at the typical corner, routed partition) | r09 |
| static IR drop | 2.0% in the partition, 1.0% at the top, within the DC current limits | partition 0.045% (0.54 mV), chip 0.156% (1.87 mV, 41.9 mW in all); the worst supply segment at 12.3% of its DC limit in the partition and 30.0% in the chip | r09 |
| size | about 31,000 cells | 37,714 logic cells at `FILTER_TAPS` = 5, 48,223 synthesized (Cobh-PSI plan, Size, splits them by unit) | r09 |
| utilization | 52%, square within 10% | 51.9% after placement on 1686.24 by 1685.88 um, 53.6% after routing | r09 |
| die area | partition at most 2,842,800 um2, chip at most 6,200,101 um2 | 2,842,798 um2 and 6,200,100 um2 (`signoff` goals) | r09 |
| coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 mutants | r09's whole run (bench of d4dfa85): 99.7% lines, 97.5% branches, 27 of 30 and 19 of 20. Bench of this commit: seed 1 28 and 18, seed 2 26 and 17, seed 3 25 and 20 (seed 3 below the bar, see runs/r09_idle_power.rst) | r09, CI |

## Sign-off state

Run r09 is `make signoff` from a fresh clone of commit d4dfa85 into an empty build folder, with no stage patched by hand (`NUM_CORES=8`, `SIGNOFF_CORES=6`): partition to GDS in 39 minutes, views in 4, chip in 5, `signoff` of the partition in 115 and of the chip in 29, then the project checks. The wall time of each step is in runs/r09_idle_power.rst.

* `psi_core`: SIGNOFF FAIL, 26 checks passed, two failed and six not applicable. Slack fails on one path (-0.135 ns at the slow corner in `func` and `mbist`), and electrical on one clock buffer that drives 16 others (`clkbuf_0_u_tx.reply_clk`, limit 8). Commit 3248206 adds a setup step to the routing stage's ECO and a clock-net split after the tree. On r09's routed database the setup step made slack pass (60 of 60 items), and the split left no clock net above 8 loads on a clock-tree trial. Neither has been through a clean build and a whole run.
* `psi_chip`: SIGNOFF FAIL on `levels` alone, because the partition's run failed. The other 28 checks passed, DRC and LVS included.
* Project checks: reset-x, scan-shift, sram-check, utilization, idle-power and current-density pass; flat-timing fails on insertion delay (3.613 ns, limit 3.5), skew (0.645 ns, limit 0.6) and 36 registers that it finds without a clock in `mbist`. Those are the registers of `u_frame.u_cg_line`, whose enable the memory test's case analysis holds at 0, so the check's rule does not yet allow for a gate that the mode keeps closed. The newer checks `clock-gates` and `mbist-timed` were not in r09's commit.
* The locked limits are not applicable in a clone that stands alone, since `signoff` compares them only beside the project's own checkout. There, `signoff run --only lock` passes at this commit.

The tree of smaller buffers made the core clock 0.53 ns later than r08's and its skew 0.20 ns larger. Insertion delay and skew are the targets that the next run must bring back first. The chain of delay buffers in front of the free-running tree is their main cause.

## Building and testing

The project needs the installed `signoff` command (the sign-off of every level; it is not part of the repository), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command is `make ci`, which `.ci/run` runs. It checks the reference model and that `tests/cases` equal what `model/gen_cases.py` generates, runs `signoff` for lock, design and bench at both levels and for coverage and mutants on `psi_core`, runs the four-state reset simulation, takes `psi_core` through global placement, holds the placed design to the floorplan and scan targets and the SRAM paths to their structure, and runs `signoff --early` on both levels. It took 7 minutes from a clean clone on a 15-core machine.

`make signoff` builds everything from a clean checkout and judges it: the partition to GDS (`make final`, 39 minutes on 8 threads in r09, with the hold and setup ECO and the result domain's test clock ECO after detailed routing), its views with their result-port arcs (`make views`), the chip to its sealed and filled GDS (`make chip`, 5 minutes), `signoff` on both levels with `--record` (115 and 29 minutes on 6 threads), and then the project's checks below. In all it took 3 hours 22 minutes in r09. Each step runs even where one before it failed, and the target fails if any did. `make pads-doc` and `make images` write the pad list, the bond diagram and the layout pictures in `doc/`. Build results go to `build/`, which may be a link to a cache folder. A flow variant is built again from scratch when the content of its inputs changes (`scripts/keep_build.sh`).

## Project checks

These checks are the project's own and stand beside `signoff`. Each was seen to fail once on a bad input.

| check | make target | what it holds | r09 | bad input that made it fail |
|---|---|---|---|---|
| `model/test_model.py` | `model` | the model against 34 hand-computed cases | pass | a copy of the model with a CORDIC sign and the spacing compare changed |
| `model/gen_cases.py --check` | `cases-check` | `tests/cases` equal what the model generates | pass | one changed byte, and an extra file |
| `scripts/check_reset_x.sh` | `reset-x` | no control output or SRAM control pin is X or Z after reset, in Icarus from a four-state start | 0 of 110 unknown | RTL copies without the reset of an SRAM write enable, and of `res_valid` |
| `flow/check_floorplan.tcl` | `floorplan-check`, `utilization` | utilization, outline, macro edges, orientation, spacing and keep-outs, pin sides, routing layers, scan chains | pass | `u_hl2` turned and moved, a top layer of TopMetal1 |
| `flow/check_scan_chains.tcl`, `scripts/scan_shift.sh` | `scan-shift` | eight complete chains within 5%, and a flush through all of them on the routed netlist | pass, 0 errors | two scan inputs swapped, a cut chain, an open scan input |
| `flow/check_sram_paths.tcl` | `sram-structure`, `sram-check` | only buffers at the functional SRAM pins, and 0.5 ns of setup slack | 1.636 ns | an extra inverter on `A_DOUT[0]` of `u_pm0` |
| `flow/flat_timing.tcl` | `flat-timing` | every mode at the slow and fast corners over both levels, insertion delay, skew and the result window at the pins | fail: insertion 3.613 ns, skew 0.645 ns, 36 gated-off registers in `mbist` | a missing SPEF, a SPEF of the wrong level, a tighter skew limit |
| `scripts/idle_power.sh` | `idle-power` | idle standard-cell power against full load from the workload's windows, on the final or (`PSI_POWER_STAGE=4_cts`) the clock-tree database | 5.21% | swapped windows, a wrong scope |
| `flow/check_clock_gates.tcl` | `clock-gates` | each clock gate's subtree and sinks, no buffer shared with free-running sinks, root gates near the root, idle and load power by gate | not in r09; pass on the clock-tree trial idle3 | a gated flip-flop moved onto a free-running net, the reverse, a missing window |
| `scripts/handoff.sh` | `handoff` | every hand-off view collected from the signed-off databases, checked against what sign-off read, and read back | not in r09; pass on r08, 155 files | a missing SPEF, a broken Liberty, an SDC naming a missing port, a SPEF with one net removed |
| `flow/check_current_density.py` | `current-density` | every supply segment against the technology LEF's DC limits, from `signoff`'s IR files | 12.3% (partition), 30.0% (chip) | LEF limits at a tenth, an unparsable line, a via row moved away, a TopVia2 limit at a tenth |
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
