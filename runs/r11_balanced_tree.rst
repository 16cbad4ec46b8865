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
