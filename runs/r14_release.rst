r14: the release run, both levels signed off
============================================

Run r14 is ``make signoff NUM_CORES=8 SIGNOFF_CORES=12`` from a fresh clone of commit f03054d into an empty build folder, with no stage patched by hand: the partition's flow, its views, the chip's flow, ``signoff run --record`` of both levels, the project checks and the timed memory test beside them. The partition and chip were built in 55 minutes; the partition's sign-off took 112 minutes (its extra DRC rules 6,734 s), the chip's 25 minutes. The release bars (``signoff run --release``, ``make release``'s commands, at 6 threads, each level in its own folder) were run after each level's record, in the same clone, with the project's locked limits beside it so that ``lock`` compared them. The partition's routing stage is that of trial e4 (runs/r11_balanced_tree.rst, ECO trials): the design repair's new buffers 4-drive, and hold delay cells taken off paths that setup cannot pay for.

Sign-off, r14
-------------

::

  signoff run signoff/psi_core.toml -j 12 --record
  SIGNOFF PASS psi_core: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  signoff run signoff/psi_chip.toml -j 12 --record
  SIGNOFF PASS psi_chip: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
  signoff run signoff/psi_core.toml -j 6 --release --out build/signoff/release/psi_core
  SIGNOFF PASS psi_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
  signoff run signoff/psi_chip.toml -j 6 --release --out build/signoff/release/psi_chip
  SIGNOFF PASS psi_chip: 31 passed; not applicable: frozen, rebuilt, faults

In the recorded runs ``lock`` was not applicable, since the clone had no locked limits beside it; in the release runs it compared them and passed. ``record`` in the release compared the figures with those that the recorded run of the same clone wrote to ``runs/signoff.csv``.

Partition (``psi_core``), recorded run:

===============================  ==========================================================================
check                            r14
===============================  ==========================================================================
setup, slow corner               +0.2226 ns in ``func`` and ``mbist`` (``u_tx.ready_sample`` to
                                 ``u_tx.offer_byte[2]``, the path that r09 and r11 missed); +1.339 ns fast
hold                             +0.069 ns (``shift``, fast corner, ``ready_sample`` to ``res_data_func[5]``);
                                 +0.101 ns slow, +0.088 ns fast in ``func``
output window, result port       setup +1.206 ns, hold +1.322 ns at the slow corner
electrical                       0 pins over; worst slew ``u_uw`` ``A_DIN[58]`` 0.564 ns (at most 0.595),
                                 worst capacitance ``u_hl1`` ``A_DOUT[28]`` 63.55 fF (at most 64), fanout 8
clock pins                       slew 75.0 ps at the typical corner (at most 150); port skew in ``shift``
                                 0.893 ns (at most 1.2)
DRC                              0 markers, 862 rules, the kit's memories as black boxes, density not checked
LVS                              388,255 instances, 50,381 nets, 52 ports; no open, short or port fault
rtl and equiv                    pass; 38 of 16,067 compare points rest on 20,000 random cycles
                                 (``u_filter.product_low``), not on a proof
gate-level simulation            24 of 24, twelve bench runs from four initial states
coverage and mutants             100% lines, 99.1% branches; 27 of 30 and 19 of 20 mutants
static IR drop                   0.034% (0.41 mV)
power                            34.92 mW on the workload at the typical corner (clock network 10.27 mW)
size                             48,223 cells synthesized, 37,714 logic cells, 50,314 placed;
                                 utilization 53.5% after routing
die area                         2,842,798 um2 (at most 2,842,800)
===============================  ==========================================================================

Chip (``psi_chip``), recorded run:

===============================  ==========================================================================
check                            r14
===============================  ==========================================================================
slack                            setup +0.812 ns (``res_ready`` into the partition), output setup
                                 +1.012 ns, hold +0.165 ns, output hold +0.818 ns at the slow corner;
                                 timed through the partition's views
electrical                       0 pins over; the ten board-facing pad pins' loads (8 pF) within their
                                 tables' range, their slew not judged
DRC                              0 markers, 863 rules and density; the partition (passed in its own run)
                                 and the kit's pad cells as black boxes; 717 markers inside the black
                                 boxes, where a bond pad meets its I/O cell, not counted
LVS                              56,860 instances, 104 nets, 54 ports; no open, short or port fault
static IR drop                   0.152% (1.83 mV) on VDD, 0.113% on VSS (at most 1%)
power                            41.10 mW (34.92 mW of the partition, 6.18 mW of the pads)
levels                           the partition's report says PASS
die area                         6,200,100 um2 (at most 6,200,101)
===============================  ==========================================================================

Flat timing and project checks, r14
-----------------------------------

Every project check that ``make signoff`` runs passed, and ``make signoff`` ended with status 0 after 200 minutes.

===================================  ===========================================================================
check                                r14
===================================  ===========================================================================
flat timing, setup                   +0.383 ns slow, +0.905 ns fast in ``func`` and ``mbist``; ``shift``
                                     +1.808 ns slow
flat timing, hold                    +0.103 ns slow, +0.071 ns fast (``shift``)
flat timing, clock                   insertion delay 3.298 ns slow, 1.421 ns fast (at most 3.5 ns); skew
                                     0.422 ns slow, 0.185 ns fast (at most 0.6 ns); 36 registers behind gates
                                     that ``mbist`` holds closed, counted apart
flat timing, result window           +0.633 ns slow, +0.905 ns fast at the chip pins into 8 pF
idle power                           4.79% (2.015 mW idle, 42.086 mW under load, typical corner);
                                     4.82% at the slow corner
clock gates                          20 gates, 5,174 gated and 185 free-running flip-flops, no shared buffer,
                                     root gates at most 3 levels down, 2 antenna diodes on clock nets
timed memory test                    ``mbist`` and ``mbist_fault`` pass at the slow and fast corners, 44,826
                                     instances annotated and none left, 62,223 and 62,933 core cycles, no
                                     SRAM timing violation
SRAM paths                           least read slack 1.613 ns (``u_pm1``), write slack at least 5.758 ns
scan                                 669 and 670 flip-flops in eight chains (spread 0.15%), flush through all
                                     eight without error
reset-x                              0 of 110 control outputs unknown after reset, 13,041 cycles
utilization                          51.9% after placement, the floorplan check all passed
current density                      worst supply segment at 7.98% of its DC limit in the partition, 29.33%
                                     in the chip
===================================  ===========================================================================

Hand-off and the second pass
----------------------------

``make handoff HANDOFF_RUN=r14`` at f03054d stopped in its read-back: OpenSTA, reading the partition's slow view in the session that writes the chip's views, warned ``non-increasing table index values`` (STA-1178) at the templates of the result port's arcs. ``res_clk``'s driver gave the same slew and delay at loads of 0.001, 0.02 and 0.05 pF (0.34120 ns fall, 0.41774 ns rise at the slow corner), and ``flow/abstract/result_arcs.py`` took each load's slew as an index. The chip's own flow had shown the same warning in its log, and ``signoff`` had read the views without failing. Commit 6cb1d37 keeps one row for each slew, and only where the rows of equal slews have delays within 1 ps of each other; it was seen to fail on measures with one such row's delay moved by 10 ps. The three views written by it read in OpenROAD with no warning but the accepted STA-1212 on the arcs related to ``res_clk``.

The clone was moved to that commit and ``make chip`` run in it. The partition's content hash matched, so its flow was not run again, but the flow's finishing stage merged the partition's GDS again, since its merge depends on a phony KLayout check: the new file differed from the signed-off one (the hash that ``signoff`` recorded) in its 218 timestamps alone. Setting those timestamps to 04:40:26, the time of the first merge, gave back the signed-off file byte for byte, and that file was restored. Commit f45d5a3 keeps the merge from running again on an unchanged partition (``make -o check-klayout``, and one date for all kept files in ``scripts/keep_build.sh``); with it, two calls of ``make final`` left the signed-off GDS unchanged. In the clone moved to f45d5a3, ``make chip`` wrote the views again and rebuilt the chip; the chip's sign-off was then run again, recorded and under the release bars, and ``make handoff`` after it.

Second pass at f45d5a3, in the same clone (the partition's sign-off of the first pass stands; its GDS, database and netlist have the checksums that it recorded):

::

  make chip                                   the views written again; the chip's netlist, DEF and database with
                                              the checksums of the first pass
  signoff run signoff/psi_chip.toml -j 12 --record
  SIGNOFF PASS psi_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
  signoff run signoff/psi_chip.toml -j 12 --release --out build/signoff/release/psi_chip
  SIGNOFF PASS psi_chip: 31 passed; not applicable: frozen, rebuilt, faults
  make handoff HANDOFF_RUN=r14
  handoff passed: build/handoff/MANIFEST.tsv

Hand-off excerpt (``make handoff``'s own figures; the manifest marks the tree dirty because the clone's ``runs/signoff.csv``, which the recorded runs write, and its layout pictures differed from the commit):

::

  FIGURE handoff_files 155                 13 of psi_chip, 12 of psi_core, 130 reports
  FIGURE handoff_read_back_sessions 23
  FIGURE handoff_read_back_failed 0
  psi_chip ir: pass   drop/VDD 0.15225 % (at most 1), 1.83 mV at u_core
  psi_core power      34.92 mW on the run test=workload, mode func, corner typ_1p20V_25C
  spef_psi_core_*: unannotated drivers: 565 with open outputs, 0 with loads

Every figure of the chip's second recorded run equals the first's (the RTL simulation's run time aside), and ``runs/signoff.csv`` came out the same.

Trial e4's whole-run failures
-----------------------------

A whole ``signoff`` run of trial e4, a flow variant set up by copying r11's folders, had failed ``lvs`` (591,042 shapes missing from its GDS) and ``rtl`` (874 registers differ, with 199 registers of the RTL without a partner in the netlist) while ``equiv`` passed. The clean build of the same ECO passes both, with a GDS that has every shape of the database. The variant's failures therefore came from how it was set up, not from the ECO; its folders were not read further.
