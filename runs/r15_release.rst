r15: release 1.0, make signoff, make release and make handoff in one go
=======================================================================

Run r15 is the release run of commit 8370ba6: ``make signoff NUM_CORES=8 SIGNOFF_CORES=12``, then ``make release SIGNOFF_CORES=12``, then ``make handoff HANDOFF_RUN=r15``, one after the other in a fresh clone of that commit with an empty build folder, on a machine where no build of an earlier run was left. No stage was patched or repeated by hand, and no step was run out of the targets' order. The project's locked limits stood beside the clone, so ``lock`` compared them in every run. The partition's design and flow inputs are those of r14 (commit f03054d), with the views' generator of 6cb1d37 and the kept-build fix of f45d5a3 (runs/r14_release.rst); r15 is the first run in which all three targets pass at one commit without a second pass.

The partition and the chip were built in 55 minutes (14:07 to 15:02). The partition's sign-off took 97 minutes (its extra DRC rules 5,797 s), the chip's 25 minutes, and ``make signoff`` ended with status 0 after 185 minutes. ``make release`` took 39 minutes (12 and 27) and ``make handoff`` 81 seconds; the three targets together took 225 minutes. The timed memory test ran beside the sign-off runs (four runs of 40 to 47 minutes, side by side).

Sign-off, r15
-------------

::

  make signoff NUM_CORES=8 SIGNOFF_CORES=12                                 status 0
  signoff run signoff/psi_core.toml -j 12 --record
  SIGNOFF PASS psi_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  signoff run signoff/psi_chip.toml -j 12 --record
  SIGNOFF PASS psi_chip: 30 passed; not applicable: frozen, rebuilt, faults, record
  make release SIGNOFF_CORES=12                                             status 0
  signoff run signoff/psi_core.toml -j 12 --release --out build/signoff/release/psi_core
  SIGNOFF PASS psi_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
  signoff run signoff/psi_chip.toml -j 12 --release --out build/signoff/release/psi_chip
  SIGNOFF PASS psi_chip: 31 passed; not applicable: frozen, rebuilt, faults
  make handoff HANDOFF_RUN=r15                                              status 0

``record`` in the recorded runs wrote 22 figures of each level to ``runs/signoff.csv``; they came out equal to the committed rows of r14, so the clone's tree stayed as committed. ``record`` in the release runs compared the figures with those rows (24 of 24 items at each level). Every figure below, read from r15's reports, equals the one that runs/r14_release.rst gives: the design and flow inputs are those of r14, and the flow was run at the same thread count. The main figures:

===============================  ==========================================================================
check (``signoff``)              r15
===============================  ==========================================================================
partition setup, slow corner     +0.2226 ns in ``func`` and ``mbist``; +1.339 ns at the fast corner
partition hold                   +0.069 ns (``shift``, fast corner); +0.101 ns slow, +0.088 ns fast in
                                 ``func``
partition clock pins             slew 75.0 ps at the typical corner; port skew in ``shift`` 0.893 ns
partition DRC and LVS            0 markers (the kit's memories as black boxes, density not checked);
                                 LVS 11 of 11 items
partition rtl, gate level        rtl 7 of 7, gate-level simulation 24 of 24, coverage 100% lines and
                                 99.1% branches, mutants 27 of 30 and 19 of 20
partition IR drop and power      0.034% (0.41 mV); 34.92 mW on the workload (clock network 10.27 mW)
partition size                   48,223 cells synthesized, 37,714 logic cells, 50,314 placed,
                                 utilization 53.5% after routing, die 2,842,798 um2
chip slack, slow corner          setup +0.812 ns (``res_ready`` into the partition), output setup
                                 +1.012 ns (``res_data[6]``), hold +0.165 ns (``pix_packet``), output
                                 hold +0.818 ns (``res_valid``)
chip DRC and LVS                 0 markers (the partition and the kit's pad cells as black boxes;
                                 717 markers inside them, where a bond pad meets its I/O cell, not
                                 counted); LVS 22 of 22 items
chip IR drop and power           0.152% (1.83 mV); 41.10 mW (34.92 mW of the partition, 6.18 mW of the
                                 pads)
chip die                         6,200,100 um2
===============================  ==========================================================================

Project checks, r15
-------------------

Every project check that ``make signoff`` runs passed, on r15's own netlists, databases and parasitics:

===================================  ===========================================================================
check                                r15
===================================  ===========================================================================
flat timing, setup                   +0.383 ns slow, +0.905 ns fast in ``func`` and ``mbist``; ``shift``
                                     +1.808 ns slow, +5.902 ns fast
flat timing, hold                    +0.103 ns slow, +0.097 ns fast in ``func`` and ``mbist``; ``shift``
                                     +0.228 ns slow, +0.071 ns fast
flat timing, clock                   insertion delay 3.298 ns slow, 1.421 ns fast; skew 0.422 ns slow,
                                     0.185 ns fast; 36 registers behind gates that ``mbist`` holds closed
flat timing, result window           +0.633 ns slow, +0.905 ns fast
idle power                           4.79% (2.015 mW idle, 42.086 mW under load, typical corner); 4.82% slow
clock gates                          20 gates, 5,174 gated and 185 free-running flip-flops, no shared buffer,
                                     root gates at most 3 levels down, 2 antenna diodes on clock nets
timed memory test                    ``mbist`` and ``mbist_fault`` pass at the slow and fast corners, 44,826
                                     instances annotated and none left, 62,223 and 62,933 core cycles
SRAM paths                           least read slack 1.613 ns (``u_pm1``), write slack at least 5.758 ns
                                     (``u_hl0``)
scan                                 669 and 670 flip-flops in eight chains (spread 0.15%), flush of 926 bits
                                     through all eight without error
reset-x                              0 of 110 control outputs unknown after reset, 13,041 cycles
utilization                          51.9% after placement, the floorplan check all passed
current density                      worst supply segment at 7.98% of its DC limit in the partition, 29.33%
                                     in the chip
===================================  ===========================================================================

Hand-off, r15
-------------

``make handoff`` read the sign-off verdicts and checksums of both levels, collected the views and reports and read each view back:

::

  psi_core: sign-off PASS, drc pass, lvs pass, ir pass, power 34.92 mW
  psi_chip: sign-off PASS, drc pass, lvs pass, ir pass, power 41.10 mW
  FIGURE handoff_files 155                 13 of psi_chip, 12 of psi_core, 130 reports
  FIGURE handoff_read_back_sessions 23
  FIGURE handoff_read_back_failed 0
  spef_psi_core_*: unannotated drivers: 565 with open outputs, 0 with loads
  spef_psi_chip_*: unannotated drivers: 0 with open outputs, 50 between a bond pad and its pad cell, 0 with loads
  run r15, commit 8370ba689c80172c33a408a95ae34a8608fc3392, tree clean
  handoff passed: build/handoff/MANIFEST.tsv

The manifest marks the tree clean: the recorded runs wrote to ``runs/signoff.csv`` the rows that the commit already held, and ``make signoff`` does not draw the layout pictures. ``make images`` run in the clone after the hand-off drew pictures byte for byte equal to those committed, which are therefore r15's as well.

Density of the whole chip, by hand
----------------------------------

``signoff``'s chip DRC reads the partition as a black box and its partition DRC does not check density, so no project run checks density over the partition's own shapes. The kit's density deck was run once by hand on r15's chip GDS, partition included, flat (``run_drc.py --density_only --density_thr=4``; 704 s). It found no marker in any of its rules (AFil.g to g3, GFil.g, M1 to M5 .j and .k, M1Fil to M5Fil .h and .k, TM1 and TM2 .c and .d, LBE.i, Slt.i). Densities over the die: Activ 38.27% (35 to 55), GatPoly 16.13% (at least 15), Metal1 51.70%, Metal2 49.51%, Metal3 56.70%, Metal4 55.99%, Metal5 51.68% (35 to 60), TopMetal1 45.12%, TopMetal2 50.31% (25 to 70), LBE 0. This run is not part of ``make signoff`` and is not repeated by it.

Not run, and known limits
-------------------------

* The kit's extra DRC rules under the release bars: ``signoff`` does not run them for a release of over 10,000 cells. They ran and passed in the recorded run of the partition.
* The standard cells' setup and hold in the timed memory test: Icarus 13 ignores them; static timing covers them at the same corners.
* The chip's SPEF and GDS carry their time of writing, so they are not compared byte for byte with r14's; the chip's netlist and DEF figures are equal.
* Mutants of bench seed 3 (25 of 30, below the bar) stand as listed in runs/r09_idle_power.rst; r15 ran the default seed only.

Correction, from run r16: the chip's DRC in ``signoff`` runs the kit's density deck on the whole chip GDS, partition included (its report reads "ran 863 KLayout rules, density"), so density over the partition was judged in r15's chip sign-off as well. Only the main deck treats the partition as a black box. runs/r16_release_1_1.rst gives the run that showed it.
