r11: the balanced clock tree through a whole build
==================================================

Run r11 is ``make signoff`` from a fresh clone of commit 07cd322 into an empty build folder (``NUM_CORES=8``, ``SIGNOFF_CORES=6``), the first whole build with the clock balance step, the 200 um buffer distance and the capacitance margin of the routing stage's ECO. It was started with ``SIGNOFF_RECORD="--record --release"``, which ``signoff`` refuses (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so neither level's sign-off ran in that pass; the partition, its views and the chip had been built by then. The clone was moved to commit 0105ff5, whose changes since 07cd322 are to the bench, the SRAM checks' messages and the timed test's script only, and ``make signoff`` was run again in it with ``--record``. The partition's content hash matched, so no flow stage of the partition was rebuilt; the views and the chip's stages after them were written again. The release bars were run beside it in a folder of their own (``signoff run signoff/psi_core.toml --release --out build/signoff/release/psi_core``).

Partition sign-off, r11 (release bars, whole run)
-------------------------------------------------

::

  FAIL  electrical   25 of 28 items passed
        fail slew/func/slow_1p08V_125C: 1 pins over; worst u_hl2.u_macro/A_MEN 0.605 ns (at most 0.5952)
  FAIL  slack        58 of 60 items passed
        fail setup/func/slow_1p08V_125C: -0.31423 ns (at least 0), u_tx.ready_sample$_DFF_PN0_/Q to u_tx.offer_byte[2]$_DFFE_PP_/D; 10 of 11505 endpoints miss, by 1.142 ns in all
        fail setup/mbist/slow_1p08V_125C: -0.31423 ns, the same path
  FAIL  record       21 of 24 items passed (the release compares with r09's recorded figures, since r11's record run did not finish)
  SIGNOFF FAIL psi_core (not signed off): 26 passed; failed: slack, electrical, record

The other 26 checks passed, DRC (the release's main deck) and LVS among them; hold +0.070 ns, power 34.9 mW. The recorded run of the partition was stopped during the extra DRC rules and the chip's run at its start, once these faults had shown.

The setup miss is the path that r09 missed: ``ready_sample``, launched by the result clock, through two hold delay cells that shift mode needs and a chain of 1- and 2-drive fanout buffers, into the serialiser's ``offer_byte``. The routing stage's setup step saw it at -0.145 ns and made 22 buffers 4-drive, but on the paths that it ranked first for each endpoint; sign-off's worst path runs through a branch of the fanout tree that the step did not take. Since commit b430f43 the step takes up to 20 paths of each endpoint below 0.5 ns. The slew at ``A_MEN`` of ``u_hl2`` is the capacitance miss of r10 in another form: the ECO repaired slew on the nominal extraction, and since the same commit it repairs slew with the same 15% margin as capacitance.

Flat timing and project checks, r11
-----------------------------------

===================================  ===========================================================================
check                                r11
===================================  ===========================================================================
flat timing, insertion delay         3.298 ns slow, 1.421 ns fast (at most 3.5 ns); r10: 3.620 ns
flat timing, skew                    0.425 ns slow, 0.187 ns fast (at most 0.6 ns); r10: 0.649 ns
flat timing, setup                   -0.070 ns slow in ``func`` and ``mbist`` (the path above), +0.907 ns fast
flat timing, hold                    +0.104 ns slow, +0.071 ns fast
flat timing, result window           +0.633 ns slow, +0.907 ns fast
idle power                           4.79% (2.015 mW idle, 42.080 mW under load, typical corner)
clock gates                          failed on a rule: an antenna diode that the routing stage put on a clock
                                     net of the quality subtree counted as a non-clock pin. With the rule of
                                     commit 584479d (diodes counted apart) the check passes on r11: 20 gates,
                                     no shared buffer, root gates at most 3 levels down, 2 diodes on clock nets
timed memory test                    ``mbist`` and ``mbist_fault`` pass at the slow and fast corners on the
                                     routed netlists with SDF, no SRAM timing violation, 62,223 and 62,933
                                     core cycles, about 50 minutes each in Icarus
SRAM paths                           least read slack 1.612 ns (``u_pm1``), write slack at least 5.711 ns
scan                                 669 and 670 flip-flops, flush through all eight chains without error
reset-x                              0 of 110 control outputs unknown
utilization                          51.9% after placement
current density                      failed: the stopped sign-off runs left no IR files
===================================  ===========================================================================

The clock tree meets both flat targets with margin: insertion delay 0.32 ns and skew 0.22 ns lower than r10's.

ECO trials on r11's routed partition
------------------------------------

Each trial reran the partition's routing stage (detailed routing and the ECO after it) and the finishing stage on r11's global route (``5_1_grt.odb``), at 6 or 7 threads, as flow variants, and judged them with ``signoff run signoff/psi_core.toml --only slack,electrical -D core_variant=...``.

=====  ========================================================================  ==========  ===========================================================
trial  ECO                                                                       electrical  slack at the slow corner
=====  ========================================================================  ==========  ===========================================================
e1     slew repaired with the 15% margin; setup step over 20 paths of each       pass        -0.197 ns, ``ready_sample`` to ``offer_byte[0]``, 4 endpoints
       endpoint below 0.5 ns (48 buffers made 4-drive, the failing branch too)
e3     as e1, and hold delay cells taken off paths below the setup margin        pass        -0.134 ns, ``u_quality.pm1_q[4]`` to
       where hold to non-generated clocks stays above the margin (two removed,               ``s4_vertical_lower[10]``, 2 endpoints
       ``hold9794`` behind ``ready_sample`` among them)
e4     as e3, and the design repair's 47 new buffers made 4-drive                 pass        +0.223 ns (60 of 60 items), hold +0.069 ns
=====  ========================================================================  ==========  ===========================================================

In e3 the result domain's path passed; the new miss runs through a 1-drive fanout buffer that the ECO's own design repair had added behind the memory capture flip-flop, driving 246 fF at a 1.55 ns slew. The session that sizes it has no extracted parasitics for the nets that the repair makes, and saw the path above the setup margin. Commit f6e5f1e makes each buffer that the design repair adds 4-drive.

A first version of the hold-cell removal (e2) removed nothing: the two-corner session reads hold at the result clock's registers up to 2 ns worse than sign-off, because it takes the generated clock's source latency at the slow corner's delays on both corners (-0.84 ns here against +1.59 ns at sign-off's fast corner, through the same cell). The removal therefore leaves endpoints of generated clocks to sign-off and the flat timing.

Run r13, a clean ``make signoff`` from commit 8d5bd64 (the ECO of e3), reproduced e3's partition exactly: setup -0.13368 ns on the same path, electrical passed. Trial e4 is the ECO of commit f6e5f1e on the same global route, so a clean build of that commit is expected to give e4's partition; that run has not been made.

A whole ``signoff`` run of trial e4 (``-D core_variant=e4``, 4 threads, beside r13's run) passed 25 checks, ``slack``, ``electrical``, ``equiv``, ``gatesim`` and ``mutants`` among them, and failed two whose causes have not been read yet:

* ``lvs``: 591,042 shapes of the database missing from the GDS and 49,814 opens. The trial's ``6_final.gds`` is 58.4 MB against 69.4 MB for r13's, so the variant's GDS is short; the variant was set up by copying r11's folders, and its merge may not have had what the base variant's has.
* ``rtl``: 874 of 4,826 registers' next states and 346 of 1,476 macro inputs differ from the RTL, in ``u_filter`` and at the BIST inputs of ``u_uw``, far from the ECO's changes (two delay cells removed behind ``u_tx.ready_sample``, buffers resized), while ``equiv`` passed. The check took 2,787 s against 654 s in r13, on a loaded machine.

Both must be understood, on a clean build of the ECO's commit, before that build's sign-off is trusted.
