r20: release 1.3, the passes after frames of one to four lines
==============================================================

Run r20 lays out the RTL of commit dc017d3, which changes one thing at the pins: the timing of the passes after a frame of one to four lines. It runs the sign-off of both levels, every project check, the release bars and the hand-off again.

The passes after a short frame
------------------------------

After the frame end, pass L + p waits the period of line L + 1 - p from the pass before (from line L's first pixel for p = 1), and the frame end advances the line timer by one core cycle. Distinct periods telescope, so their roundings to the core cycle cancel. A frame of two to four lines has fewer than four measured periods, and ``psi_frame`` loaded the one measured first period into each period that it lacked, and a one-line frame its span plus 16 cycles into all four. A period counted in whole core cycles and waited k times carries its rounding k times, and the timer's lead takes back one cycle only. At the pins, records of the fourth pass after a two-line frame left up to 64.17 core cycles after their pixel plus four line periods at 5 taps, and up to 66.4 at 9 taps, against the bound of 64.

Each period that repeats the measured one is now loaded one core cycle shorter (``period1`` to ``period3`` at the second line's first pixel, and at a one-line frame's last pixel). A measured period exceeds the true one by less than a core cycle, so a shortened repeat is never late, and by this reasoning the later passes of a short frame leave their records no later, relative to the bound, than the first pass does. They can leave up to about two core cycles earlier per repeat, far above the lower bound of four line periods plus 32 core cycles.

The test
--------

The bench's ``frames`` case ends with 20 frames of one to four lines (12 of two lines), blankings of 12 to 40 ``pix_clk`` cycles and the frame end 0 to 3 cycles into the blanking after the last line, each started at the phase of the pixel clock against the core clock where its repeated period rounds up. Only the two-line frames can miss the bound at 5 taps: with fewer repeats the others stay at least 0.93 core cycles inside it over the whole phase range.

==========================================  ===========================================  ===========================================
``frames`` run, 5 taps (sign-off's bench)   release 1.2's RTL (commit 6a314cf)           release 1.3's RTL (commit dc017d3)
==========================================  ===========================================  ===========================================
result                                      ``BENCH FAIL 7 errors``                      ``BENCH PASS``
records past the upper bound                7, of four two-line frames, line 1,          none
                                            fourth pass, up to 0.13 core cycles
least latency margin, whole run             -0.13 core cycles over 5,904 records         1.83 core cycles (2.88 in the new frames)
==========================================  ===========================================  ===========================================

As a trial, not kept, the ``frames`` case was generated at 9 taps without its two frames whose last line has a gap (whose held passes leave records past the model's bound at 9 taps, runs/r17_release_1_2.rst) and run with ``psi_core`` at 9 taps. On release 1.2's RTL it stopped at the bench's limit of 20 errors, each a record past the upper bound, in the passes after a frame of fewer than five lines (the two RTLs differ nowhere else). On release 1.3's RTL it passed, with a least latency margin of 0.30 core cycles over the whole run.

How it ran
----------

* 01:31: ``make chip NUM_CORES=8`` in a fresh clone of commit dc017d3 with an empty build folder. Status 0 after 57 minutes.
* 02:29: the clone brought forward to commit e5cd2b4, which adds the interface's corrections and the bench's new frames and changes no input of the layout, then ``make signoff NUM_CORES=8 SIGNOFF_CORES=12``. The partition's recorded run ended ``SIGNOFF PASS`` at 04:48 and the chip's at 05:23, the project checks and the timed memory test beside them passed, and current-density passed after them. Status 0 after 174 minutes.
* 04:48 and 05:24: the release bars, ``make release``'s two commands, each level after its own record, in the same clone: both ``SIGNOFF PASS``.
* 06:00: ``make handoff HANDOFF_RUN=r20`` in the same clone, brought forward to commit dac74ea, which records these figures and changes only documents, pictures and ``runs/signoff.csv``. It passed in 121 seconds: 155 files, 23 read-back sessions, none failed, and a manifest naming dac74ea with the tree clean.

Sign-off of the partition, r20
------------------------------

``signoff run signoff/psi_core.toml -j 12 --record`` in ``make signoff``, on the final partition database of commit dc017d3's layout, from 02:38 to 04:48:

::

  PASS  lock, design, size, structure, bench (16 of 16), equiv, crossings, placement, antenna,
        parasitics, electrical (28 of 28), slack (60 of 60), coverage, corners, grid, clocks,
        constrained, exceptions, sdc, routing, power, macros, gatesim (24 of 24), mutants, ir, rtl,
        lvs (11 of 11)
  PASS  drc          3 of 3 items passed, 7789 s  (the kit's memories as black boxes, density not checked)
  PASS  goals
  figures: synth_cells=49849 cell_area_um2=7.7297e+05 wire_length_um=2.1081e+06 power_mw=35.962
           setup_slack_ns=0.41327 hold_slack_ns=0.080938 timed_endpoints=42940
  SIGNOFF PASS psi_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its 22 figures replaced r19's rows of ``psi_core`` in ``runs/signoff.csv``. The worst setup path now ends at the new repeat's subtraction, from ``u_frame.aligned`` to ``u_frame.period1[7]`` (+0.413 ns). The worst hold is +0.081 ns at the fast corner, on a scan path into ``u_cfg.flag_mbist_refused``, against +0.039 ns in r19. Synthesis gave 601 more cells than r19 (49,849). Coverage is 99.79% of lines and 99.12% of branches, and the mutant item caught 27 of 30 and 19 of 20 with the same four survivors as r19 (16, 17, 24 and 95). The release bars (``signoff run signoff/psi_core.toml -j 6 --release --out build/signoff/release/psi_core``, the partition's half of ``make release``) ran from 04:48 to 05:15 beside the chip's sign-off and ended ``SIGNOFF PASS psi_core: 30 passed``, with ``record`` 24 of 24 against the recorded figures and the DRC without the kit's extra rules (1,071 s).

Sign-off of the chip, r20
-------------------------

``signoff run signoff/psi_chip.toml -j 12 --record`` in ``make signoff``, after the partition's run, on r20's chip database and the partition's views, from 04:48 to 05:23:

::

  PASS  lock, size, structure, equiv, crossings, rtl, antenna, placement, parasitics, slack (36 of 36),
        grid, clocks, constrained, corners, electrical (28 of 28), sdc, exceptions, design, power,
        macros, coverage, bench (16 of 16), gatesim (24 of 24), ir, routing, lvs (22 of 22), mutants
  PASS  drc          3 of 3 items passed, 2117 s
  PASS  levels, goals (4 of 4)
  figures: die_area_um2=6.2001e+06 power_mw=42.141 setup_slack_ns=0.68107 hold_slack_ns=0.32779
  SIGNOFF PASS psi_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

Its 22 figures replaced r19's rows of ``psi_chip`` in ``runs/signoff.csv``. The chip's release bars (``signoff run signoff/psi_chip.toml -j 12 --release --out build/signoff/release/psi_chip``) ran from 05:24 to 05:59 and ended ``SIGNOFF PASS psi_chip: 31 passed``, with ``record`` 24 of 24 and the DRC after 2,058 s.

The chip's mutant item caught 26 of 30 in the draw from all logic and 19 of 20 in the draw from control logic, with 3 more found equivalent and 1 set aside by ``signoff``'s rule, and listed the same five survivors as in r19, which were not analysed in this run and got no new test::

  survivor 2 (all): rtl/psi_clock_gate.v:8: clock inverted at pin CLK of u_core.u_frame.u_cg_count.u_cell
  survivor 10 (all): rtl/psi_quality.v:94: u_core.u_quality.pm1_addr[2] inverted
  survivor 11 (all): rtl/psi_sync.v:13: u_core.u_rx.u_fifo.pointer[1].u_wr_to_rd.stage2_q is never reset
  survivor 20 (all): rtl/psi_clock_mux.v:8: clock stuck at 1 at pin A1 of u_core.u_tx.u_res_clkn_mux.u_cell
  survivor 99 (control): rtl/psi_frame.v:282: 'release_x == 10'd1023' inverted, in the logic of u_core.u_frame.last_slot

Project checks, r20
-------------------

=====================  =================================================================================
check                  r20
=====================  =================================================================================
reset-x                0 of 110 control outputs unknown after reset
scan-shift             8 chains of 681 and 682 flip-flops (spread 0.15%), flush without error
sram-check             least read slack 1.605 ns (``u_hl0``), write slack at least 6.237 ns
utilization            52.5% after placement
flat-timing            setup +0.201 ns slow, +0.916 ns fast; hold +0.197 ns slow, +0.088 ns fast;
                       insertion 3.287 ns slow, skew 0.475 ns slow; result window +0.484 ns slow,
                       +0.916 ns fast
idle-power             5.01% (2.180 mW idle, 43.533 mW under load, typical corner); 5.03% slow
clock-gates            20 gates, no shared buffer, root gates at most 3 levels down, 1 antenna diode
result routes          911.98 um, spread 4.2 um and 2.68 ps (in ``make chip``)
current-density        9.08% of the DC limit at the worst partition segment, 30.20% at the chip's
mbist-timed            pass at both corners: 46,525 instances annotated, none left, no SRAM timing
                       violation; ``mbist`` 62,223 and ``mbist_fault`` 62,933 core cycles, 3,258 to
                       3,676 s a run
long-frame             64,541 records, least latency margin 1.51 core cycles (in ``make ci``)
=====================  =================================================================================

Not run, or open
----------------

* The chip's five surviving mutants above: not analysed, no better test written.
* The partition's four surviving mutants (16, 17, 24 and 95, the same as in r15 to r19) change nothing at the pins in the documented use, by the reasoning in the README. No test was written for them, and no proof of their equivalence was run.
* The new frames can make only the two-line frames miss the bound on release 1.2's RTL, by at most 0.13 core cycles, and depend on the receiver's capture phase as measured with the bench's clocks.
* The bench's bound is the model's span rounded to whole pixel periods, up to 0.58 core cycles looser or tighter than the interface's rule for a pass record (0.40 looser for the new one-line frames).
* For passes held by the least blanking, the model's bound counts the exact span where the interface counts from the actual pass start. At 9 taps the two frames with a gapped last line leave pass records past the model's bound (runs/r17_release_1_2.rst). They were not compared with the interface's rule.
* The kit's density deck was not run on r20's GDS.
