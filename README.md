# Cobh-PSI

Cobh-PSI is the phase-shift interferometric defect detector of an EUV mask-blank flatness inspector, built as a full chip in IHP SG13G2. It takes four-step interferogram pixels at 100 MHz, extracts wrapped phase and modulation by CORDIC, scores each pixel, unwraps the phase into an 18-bit height, removes each line's tilt, runs a separable 5-by-5 matched filter and sends local peaks above a threshold as 48-bit defect records. The core runs at 115 MHz at the slow corner (1.08 V, 125 C) with one pixel per core cycle, seven SRAMs and a 64-pad ring. The partition `psi_core` holds all logic, and the chip `psi_chip` holds the pads around it.

![psi_chip, run r08: the 64 pads and the seal ring around the partition, whose seven SRAMs line its north, south and east edges](doc/images/psi_chip.png)

The RTL is frozen and the partition's outline is fixed at 52% utilization (1686.24 by 1685.88 um, die 2,490 um square). Both levels have been built to a sealed and filled GDS and run through the whole of `signoff` (run r08), and both are signed off: `SIGNOFF PASS` for `psi_core` and for `psi_chip`. Setup and hold are met in every mode at every corner at both levels and in the flat timing over both. The idle power misses its target of 15% at 25.5%, which is a project check, not a `signoff` item; it stands in `signoff/pending` with its figure.

## Targets

Figures are from run r08 unless the run column says otherwise. Flat timing is `make flat-timing` over the routed netlists and parasitics of both levels.

| target | requirement | measured | run |
|---|---|---|---|
| core clock, every mode | 8.695 ns at the slow corner, slack >= 0, 0.3 ns setup and 50 ps hold uncertainty | met in `func`, `shift` and `mbist` at the slow, typical and fast corners (`signoff` slack, both levels; partition setup +0.359 ns, hold +0.036 ns); flat setup +0.585 ns slow, +0.838 ns fast, flat hold +0.084 ns slow, +0.051 ns fast | r08 |
| core clock insertion delay | at most 3.5 ns from the pad | 3.081 ns slow, 1.401 ns fast (flat) | r08 |
| core clock skew | at most 0.6 ns | 0.445 ns slow, 0.213 ns fast over the flip-flops of both levels (flat; the SRAMs are clocked 0.3 to 0.45 ns early on purpose) | r08 |
| pixel port | 100 MHz, data valid 5.0 ns before to 1.5 ns after `pix_clk` | met in flat timing and at the chip's pixel pads | r08 |
| result port | outputs within 1.5 ns of the falling `res_clk` edge into 8 pF, ready settles 8.0 ns after the rising edge | window met by 0.585 ns slow and 0.838 ns fast, `res_ready` met (flat); `signoff` at the chip through the partition's views with their result-port arcs: output setup +0.858 ns slow, +0.949 ns fast, output hold at least +0.733 ns, `res_ready` setup +1.22 ns | r08 |
| SRAM paths | only buffers between macro pins and flip-flops, at least 0.5 ns of setup slack | only buffers and delay cells; least read slack 1.63 ns (`u_pm1`), write slack at least 5.07 ns | r08 |
| memory test | at-speed March C- over all seven SRAMs, timed at both corners, passing on the routed netlist | `mbist` mode met at every corner; the `mbist` and `mbist_fault` runs pass on the routed netlist in `signoff`'s gate-level simulation | r08 |
| scan | 8 chains within 5% of each other | 669 and 670 flip-flops (spread 0.15%); a flush through all eight passes on the routed netlist; port skew in `shift` 0.24 ns (limit 1.2) | r08 |
| throughput | one pixel per core cycle (goal 995 per 1,000) | 999 pixels per 1,000 cycles, 0 dropped | bench `stress` |
| record latency | four line periods plus 64 core cycles | 2.62 core cycles of margin on the tightest record | bench `workload` |
| idle power | at most 15% of full load | 25.49% (17.46 mW idle, 68.50 mW under load, typical corner) (miss) | r08 |
| static IR drop | 2.0% in the partition, 1.0% at the top, within the DC current limits | partition 0.065% (fed at its TopMetal1 pins), chip 0.26% (3.1 mV from the pads, with the partition's 59.4 mW, 65.5 mW in all); the worst supply segment at 16.9% of its DC limit in the partition and 49.9% in the chip | r08 |
| size | about 31,000 cells | 38,245 logic cells at `FILTER_TAPS` = 5 | r01, r03 |
| utilization | 52%, square within 10% | 52.0% after placement on 1686.24 by 1685.88 um, 55.3% after routing | r08 |
| coverage and mutants | 90% lines and branches, 26 of 30 and 14 of 20 mutants | 99.7% lines, 98.4% branches, 26 of 30 and 19 of 20 (`signoff` coverage and mutants) | r08, CI |

## Sign-off state

`signoff run signoff/psi_core.toml` and `signoff run signoff/psi_chip.toml` were run whole on the databases of r08, the partition first, since the chip's LVS, power and `levels` check take the partition's own run.

* `psi_core`: SIGNOFF PASS, 28 checks passed and 6 not applicable (90 minutes on 6 threads, 83 of them in the kit's DRC deck with its extra rules). The run used the bench as it stood before the `same_edge_result` assertion was added; `--only bench,gatesim` with it then passed 15 of 15 and 22 of 22.
* `psi_chip`: SIGNOFF PASS, 30 checks passed and 4 not applicable (35 minutes on 6 threads, 22 of them in the kit's DRC deck with its extra rules). The kit's deck leaves 717 markers where its bond pads meet their I/O cells, which `signoff` notes and does not count.

The chip's run holds the signed-off partition as a black box for LVS and DRC, as it holds the kit's pad cells. The result port is timed through the partition's views, whose result-port arcs are measured on the partition's database for each corner (Cobh-PSI integration notes, Views); the flat timing over both levels times the same port from the partition's own clocks and agrees within the margins above.

## Building and testing

The project needs the installed `signoff` command (the sign-off of every level; it is not part of the repository), OpenROAD with OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`.

The test command is `make ci`, which `.ci/run` runs. It checks the reference model and that `tests/cases` equal what `model/gen_cases.py` generates, runs `signoff` for lock, design and bench at both levels and for coverage and mutants on `psi_core`, runs the four-state reset simulation, takes `psi_core` through global placement, holds the placed design to the floorplan and scan targets and the SRAM paths to their structure, and runs `signoff --early` on both levels. It took 7 minutes from a clean clone on a 15-core machine.

`make signoff` builds everything from a clean checkout and judges it: the partition to GDS (`make final`, about 35 minutes on 8 threads, with the hold ECO and the result domain's test clock ECO after detailed routing), its views with their result-port arcs (`make views`), the chip to its sealed and filled GDS (`make chip`, about 10 minutes), `signoff` on both levels, and then the project's checks below. Each step runs even where one before it failed, and the target fails if any did. `make pads-doc` and `make images` write the pad list, the bond diagram and the layout pictures in `doc/`. Build results go to `build/`, which may be a link to a cache folder. A flow variant is built again from scratch when the content of its inputs changes (`scripts/keep_build.sh`).

## Project checks

These checks are the project's own and stand beside `signoff`. Each was seen to fail once on a bad input.

| check | make target | what it holds | r08 | bad input that made it fail |
|---|---|---|---|---|
| `model/test_model.py` | `model` | the model against 34 hand-computed cases | pass | a copy of the model with a CORDIC sign and the spacing compare changed |
| `model/gen_cases.py --check` | `cases-check` | `tests/cases` equal what the model generates | pass | one changed byte, and an extra file |
| `scripts/check_reset_x.sh` | `reset-x` | no control output or SRAM control pin is X or Z after reset, in Icarus from a four-state start | 0 of 110 unknown | RTL copies without the reset of an SRAM write enable, and of `res_valid` |
| `flow/check_floorplan.tcl` | `floorplan-check`, `utilization` | utilization, outline, macro edges, orientation, spacing and keep-outs, pin sides, routing layers, scan chains | pass | `u_hl2` turned and moved, a top layer of TopMetal1 |
| `flow/check_scan_chains.tcl`, `scripts/scan_shift.sh` | `scan-shift` | eight complete chains within 5%, and a flush through all of them on the routed netlist | pass, 0 errors | two scan inputs swapped, a cut chain, an open scan input |
| `flow/check_sram_paths.tcl` | `sram-structure`, `sram-check` | only buffers at the functional SRAM pins, and 0.5 ns of setup slack | 1.63 ns | an extra inverter on `A_DOUT[0]` of `u_pm0` |
| `flow/flat_timing.tcl` | `flat-timing` | every mode at the slow and fast corners over both levels, insertion delay, skew and the result window at the pins | pass | a missing SPEF, a SPEF of the wrong level, a tighter skew limit |
| `scripts/idle_power.sh` | `idle-power` | idle standard-cell power against full load from the workload's windows | 25.49% (miss) | swapped windows, a wrong scope |
| `flow/check_current_density.py` | `current-density` | every supply segment against the technology LEF's DC limits, from `signoff`'s IR files | 16.9% (partition), 49.9% (chip) | LEF limits at a tenth, an unparsable line, a via row moved away, a TopVia2 limit at a tenth |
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
