r16: release 1.1, THRESHOLD made inclusive by ECO on release 1.0's routed database
==================================================================================

Release 1.1 changes one rule: pixel x is a peak when ``a(x) >= THRESHOLD`` (release 1.0 compared ``a(x) > THRESHOLD``). The RTL and the bench stay frozen at release 1.0. The change is a patch to ``rtl/psi_peak.v`` (``eco/eco1/rtl.patch``, the two compares ``above_new`` and ``above_line``), and the bench's patch (``eco/eco1/tb.patch``) checks the peaks at and one below the threshold that the release 1.1 cases in ``tests/cases/release_1_1`` carry. ``make`` applies both to copies in ``build/eco1/src``. The layout is an ECO on release 1.0's routed partition, so that nothing that release 1.0 signed off is built again.

Run r16 is the release run of release 1.1: ``make release-1.1 NUM_CORES=8 SIGNOFF_CORES=12`` in a clone of commit 889a88d. The clone was made fresh, with an empty build folder, at commit dae1d9c (release 1.0 with its records), where ``make chip NUM_CORES=8`` built release 1.0's databases in 54 minutes. The clone was then brought to the release 1.1 commit and ``make release-1.1`` run in it. Its keep-build stamps found the partition's flow inputs unchanged and kept those databases, and it built the views and the chip of release 1.0 again before the ECO. A first start at commit 94a3029 was stopped after six minutes, in the chip's flow, for the fix of commit 889a88d (the chip variant's log folder), and the target was started again.

The change in the netlist
-------------------------

Synthesis folded both threshold compares of ``psi_peak`` into the rising term, an ``a22oi`` (``_80427_``) that feeds the enable multiplexer of ``u_peak.previous_rising`` (``_80428_``), so no net of either compare exists in the frozen netlist. The ECO was derived by hand from the RTL and that netlist, and adds the equal case beside the rising term::

  rising'    = rising | (equal & above_left)
  equal      = load_setting ? (amp == threshold) : (amp == line_threshold)
  above_left = first_slot ? (amp != -32768) : (amp > previous_amp)

Synthesis had also dropped the pixel 0 test ``amp != -32768`` from the rising term, since ``amp > threshold`` implies it. ``amp == threshold`` does not, so the equal term carries it again. The anchors are release 1.0's nets of the rising term, ``load_setting``, the pixel 0 decode and ``amp > previous_amp``, each checked against its driver by ``flow/eco1/eco_place.tcl``, which stops if the start database differs. Bit 8 of ``THRESHOLD`` resets to 1, so its flip-flop holds the inverse and its equal bit is an ``xor2``.

The amplitude's flip-flops already drive up to seven loads against the kit's fanout limit of eight. A first trial connected the new compares to them directly and left ten of them at a fanout of nine or ten, so each amplitude bit drives its new loads through a buffer of its own.

=====================  =====  ==========================================================
cells                  count  function
=====================  =====  ==========================================================
``sg13g2_buf_2``       16     amplitude bits for the new loads
``sg13g2_xnor2_1``     31     equal bits of both compares
``sg13g2_xor2_1``      1      equal bit 8 against the setting's inverted flip-flop
``sg13g2_and4_1``      11     equal of each compare (five each), amplitude bits 0 to 14 at 0
``sg13g2_nor4_1``      3      amplitude bits 0 to 11 at 0
``sg13g2_nor3_1``      1      amplitude bits 12 to 14 at 0
``sg13g2_and2_1``      1      amplitude at -32768
``sg13g2_mux2_1``      2      compare of the line, left neighbour of the pixel
``sg13g2_nor2b_1``     1      equal and above the left neighbour
``sg13g2_or2_1``       1      new rising term into ``_80428_``
=====================  =====  ==========================================================

No start cell was removed or resized. ``signoff``'s ``equiv`` proves the ECO's netlist against a synthesis of the patched RTL (``make eco1-synth``), and ``rtl`` compares it with the patched RTL.

Placement and routing
---------------------

``make eco1-core`` runs the stages on a copy of release 1.0's ``6_final.odb`` in the flow variant ``eco1``, each writing a database of its own, with the flow's thread count pinned at 4:

* ``eco_place`` (``5_4_eco_place.odb``): the cells above, each started at the centre of the start cells that it connects to. The filler cells within 8 um of a start location were removed (1,256), every start cell was locked, and detailed placement put the new cells in free sites (largest move 15.6 um from the start location). The flow's filler cells filled the gaps again (1,020). Global routing ran incrementally on the 120 nets with a new pin, 68 new and 52 of release 1.0.
* ``eco_route`` (``5_5_eco_route.odb``): detailed routing of those nets, then the antenna check (0 violations). The router reads release 1.0's clock wires against the clock tree's non-default rules (twice the layer's spacing) and finds 408 Metal Spacing faults on the unchanged database, at clock buffers and the rails beside them. The kit's deck passed that layout in release 1.0. In a trial on r15's database with the rules in place, the router cleared them by routing nets all over the partition again, and ``signoff``'s frozen comparison counted 289 nets rerouted. The rules' spacing is therefore set to the layer's while the change is routed, and put back after it. The router's iterations went from 212 faults to 0.
* ``eco_timing`` (``5_route.odb``): extraction in a session of its own, then the changed cone's timing in the flow's two-corner session: setup +3.037 ns and hold +0.113 ns over every path through the 120 nets, and no slew, capacitance or fanout fault on them. The new cells therefore needed no repair.
* The flow's final report and GDS on the ECO's database (``6_final.*``), then ``make eco1-views`` for the partition's views.

``make eco1-chip`` merges the chip's layout again around the new partition GDS, from copies of release 1.0's chip database, netlist and parasitics. The seal ring and fill steps of release 1.0 follow.

.. image:: ../doc/images/psi_core_eco1_change.png

The picture (``make images-eco1``, ``flow/eco1/change_image.tcl`` on r16's ``6_final.odb``) shows the region of the change, 265 by 126 um around its cells. The new cells (green) and their nets (yellow) are drawn over release 1.0's placed cells, with the other wires, the supply grid and the filler cells hidden. The cells lie between the threshold and amplitude flip-flops that they read and the rising term near the middle.

Nets that the ECO routed, from r16's final DEF against release 1.0's:

======================================================================  =====
nets                                                                    count
======================================================================  =====
new nets of the change                                                  68
release 1.0 nets with a new pin (amplitude, thresholds, anchors)        52
release 1.0 nets routed again beside the new cells                      32
clock nets written back with the same shapes, vias under their rule     108
======================================================================  =====

Of the 32 nets routed again beside the change, 31 lie within 20 um of the new cells and one a little further. The 108 clock nets have exactly the shapes of release 1.0, but the router writes every net with a non-default rule back with its vias under the rule, where release 1.0's database marked them as outside it (``TAPER`` in the DEF). ``signoff``'s frozen comparison counts them as rerouted.

The frozen comparison
---------------------

``signoff/psi_core_eco1.toml`` starts ``[frozen]`` from release 1.0's ``6_final.odb`` and keeps ports, pins, pin order, outline, clock tree and placement. Nothing needed ``except``, since no start cell was removed, resized or moved and filler cells are not counted. Its figures and the ECO's goals::

  PASS  frozen       6 of 6 items passed
  figures: cells_added=68 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=250
  PASS  goals        5 of 5 items passed (die_area_um2, cells_moved <= 0, cells_added <= 100,
                     cells_removed <= 20, nets_rerouted <= 300)

The chip's configuration was written with the same table, starting from release 1.0's chip database and keeping its netlist too. Its first run ended with::

  ERROR frozen       0 of 1 items passed
          error run: frozen.start is the final layout itself

The chip's database, netlists and parasitics in release 1.1 are copies of release 1.0's, and ``signoff`` compares the start file with the final one by content before anything else. Its DEF could not stand in (the start's reader lacks the bond pads' LEF), nor the flow's netlist (written without the bond pads, so 114 changes). The chip's configuration therefore has no ``[frozen]`` table and no ECO goals, and ``make eco1-chip-frozen`` holds its seven files equal to release 1.0's byte for byte. That check failed on a copy with one changed byte in ``6_final.def`` and ``6_final.spef`` removed.

Sign-off, r16
-------------

::

  make release-1.1 NUM_CORES=8 SIGNOFF_CORES=12 (commit 889a88d)           stopped in the chip's run
  signoff run signoff/psi_core_eco1.toml -j 12 --record --out build/signoff/psi_core_eco1
  SIGNOFF PASS psi_core_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
  signoff run signoff/psi_chip_eco1.toml -j 12 --record --out build/signoff/psi_chip_eco1  (commit 573f70e)
  SIGNOFF PASS psi_chip_eco1: 30 passed; not applicable: frozen, rebuilt, faults, record
  make release-eco1 SIGNOFF_CORES=12 (commit b2fd536)
  signoff run signoff/psi_core_eco1.toml -j 12 --release --out build/signoff/release/psi_core_eco1
  SIGNOFF PASS psi_core_eco1: 31 passed; not applicable: rebuilt, levels, faults
  signoff run signoff/psi_chip_eco1.toml -j 12 --release --out build/signoff/release/psi_chip_eco1
  SIGNOFF PASS psi_chip_eco1: 31 passed; not applicable: frozen, rebuilt, faults
  make handoff-eco1                                                          status 0
  FIGURE handoff_files 155, read-back sessions 23, failed 0; run r16, commit b2fd536, tree dirty

Both configurations include release 1.0's locked limits, so every target of release 1.0 was judged again. Slack and the main figures, before (release 1.0, r15) and after (release 1.1, r16):

===============================  ====================  ====================
figure                           r15                   r16
===============================  ====================  ====================
partition setup, slow corner     +0.2226 ns            +0.2313 ns
partition hold                   +0.0693 ns            +0.0694 ns
partition power, workload        34.92 mW              34.94 mW
partition cell area              751,011 um2           751,886 um2
partition wire length            2,060,340 um          2,063,958 um
chip setup                       +0.812 ns             +0.812 ns
chip hold                        +0.165 ns             +0.166 ns
chip power                       41.10 mW              41.11 mW
flat setup, slow / fast          +0.383 / +0.905 ns    +0.383 / +0.905 ns
flat hold, slow / fast           +0.103 / +0.071 ns    +0.105 / +0.071 ns
insertion delay, skew (slow)     3.298 / 0.422 ns      3.304 / 0.424 ns
SRAM read slack                  1.613 ns              1.614 ns
idle power                       4.79%                 4.79%
current density, partition/chip  7.98% / 29.33%        7.98% / 29.35%
===============================  ====================  ====================

The worst setup path of the partition is release 1.0's (``u_tx.ready_sample`` to ``u_tx.offer_byte[2]``), far from the change. The changed cone's own setup slack is about 3 ns in the flow's session.

Project checks on the ECO's results, all passing: ``eco1-chip-frozen``; ``reset-x`` on the patched RTL (0 of 110 control outputs unknown); ``scan-shift`` (8 chains of 669 and 670, flush without error); ``sram-check`` (least read slack 1.614 ns, ``u_pm1``); ``utilization-eco1`` (53.5% on the final database); ``flat-timing`` (above; 36 registers gated off in ``mbist``, as in release 1.0); ``idle-power`` (4.79%); ``clock-gates``; ``current-density``; ``mbist-timed`` (44,894 instances annotated at both corners, ``mbist`` 62,223 and ``mbist_fault`` 62,933 core cycles, no SRAM violation). ``utilization-eco1`` and ``clock-gates`` first failed on faults of their own: the floorplan check's routed-wire item called ``odb::getWireShapes``, which this OpenROAD does not have, and had never run, since release 1.0 judges utilization on the placed database; the clock-gate check looked for ``1_synth.odb`` in the ECO's variant. Commit b2fd536 walks the wires path by path (the item failed with the top signal layer set to Metal4, 1,373 wires) and points the clock-gate check at the patched RTL's synthesis; both then passed on r16's results.

Bench and mutants: the release 1.1 bench passed all 12 runs in the partition's sign-off, with 100% lines, 99.1% branches, 27 of 30 and 19 of 20 mutants caught. The four survivors are those of r15's release 1.0 run: an inverted clock at the result clock multiplexer's test input, ``u_rst_core.test_rst_n`` stuck at 1 in test mode, ``u_filter.read_delay2`` stuck at 1, and ``rx_active & (rx_count != 0)`` stuck at 0 in ``u_cfg``. They got no new test here, since the bench's patch is kept to the change, and stay listed. On the release 1.0 RTL the release 1.1 bench fails exactly its three runs with release 1.1 expectations (config: "peak at THRESHOLD at frame 2 line 1 pixel 0 left no record"; dense and gating: a record's ``suppressed`` field).

Density
-------

The partition's DRC in ``signoff`` notes "density was not checked", and release 1.0's records read that as density over the partition being judged nowhere. The chip's DRC, though, runs the kit's density deck on the whole chip GDS, partition included ("ran 863 KLayout rules, density" in both r15 and r16). A copy of r15's chip GDS with the chip's Metal2 fill over the partition removed failed it::

  FAIL  drc          3 of 4 items passed, 1346 s
          fail rule/M2Fil.h: 9 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any
          800.0 x 800.0 um2 chip area [%]: 25.00' at (800.00, 1200.00) in psi_chip, ...

With ``decks.density`` set in a copy of the partition's configuration, the partition's DRC failed 13 rules on release 1.0's partition GDS (16 minutes). Metal1 to Metal5 and TopMetal1 fail only because their fill is drawn at the chip. Two rules cannot pass on the partition alone: Activ needs 35% of the die, and the partition's shapes with every site outside its cells filled would reach 34.1% (computed from the layout's areas, not drawn), and TopMetal2 over the partition is the chip's supply straps and fill. Fill drawn into the partition's GDS would also be filled over again by the chip's fill step, which reads datatype 0 only (a probe on r15's chip put 101,710 of 102,213 partition Metal3 fill pieces under chip fill). Release 1.1 therefore leaves the fill at the chip and the density judgement to the chip's sign-off, which passed with 0 markers on r16's chip.

Wall times and threads
----------------------

``make chip NUM_CORES=8`` at dae1d9c: 54 minutes. ``make release-1.1`` until it was stopped: 131 minutes: 25 for release 1.0's views and chip, the ECO, its views, the chip's layout and the patched RTL's synthesis, then the partition's sign-off (its DRC 99 minutes) (``-j 12``, with the timed memory test of four runs of 38 to 42 minutes beside it). The chip's sign-off: 25 minutes. ``make release-eco1``: 38 minutes (``record`` compared 24 of 24 items at each level). ``make handoff-eco1``: 75 seconds. The ECO's stages run at 4 threads whatever ``NUM_CORES`` says, so that they repeat exactly: the trials on r15's database and r16 gave the same router iterations (212, 126, 146 and 0 faults) and the same cells and nets. The wall times hold for this machine (15 cores, 48 GiB) only.

Not run, or open
----------------

* A whole ``make release-1.1`` in one go from a clean checkout at the final commit. Its parts ran as above at commits 889a88d, 573f70e and b2fd536, whose ECO stages and sign-off configurations are the same except for the chip's ``[frozen]`` table. ``flow/eco1/change_image.tcl`` changed after the run (it draws only the new nets), and the ECO's stamp no longer lists it, so a build at the final commit makes the ECO once more, with the same result expected.
* ``make signoff``, ``make release`` and ``make handoff`` of release 1.0 at the final commit. Release 1.0's databases were rebuilt at dae1d9c with r15's DEF, netlists and views; the GDS, SPEF and ODB files differ only in their write dates and the clone's path. Its make targets changed only by variables whose defaults are release 1.0's.
* The kit's extra DRC rules under the release bars (not run above 10,000 cells); they ran in the recorded partition run.
* The standard cells' timing checks in the timed memory test (Icarus ignores them).
* New tests for the four surviving mutants above, and bench seed 3's mutants (25 of 30 in r09).
* ``make handoff-eco1`` records the tree as changed, since the recorded runs had added their rows to ``runs/signoff.csv`` in the clone; those rows are committed with this record.
