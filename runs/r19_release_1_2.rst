r19: release 1.2 with rows beside the east column's lower pins and the result clock's source path cleared
=========================================================================================================

Run r19 lays out release 1.2's RTL again after two flow mends and signs off both levels with every project check. Run r18, the first build with the wider channel beside ``u_hl1``, passed the capacitance item that r17 failed but missed setup behind a hold delay cell on the result clock's source path. It was stopped during its sign-off, and r19 rebuilt everything with the routing ECO's mend.

How it ran
----------

* 18:46: ``make chip NUM_CORES=8`` in a fresh clone of commit 49d40c3 with an empty build folder (r18). Status 0 after 62 minutes. ``make signoff NUM_CORES=8 SIGNOFF_CORES=12`` followed at 19:48. The partition's ``slack`` item failed (below), and every other item that had ended passed. The run was stopped at 20:14, with its DRC, LVS, IR and the chip's sign-off not ended.
* 20:15: ``make chip NUM_CORES=8`` in a fresh clone of commit 6eba960 with an empty build folder (r19). Status 0 after 55 minutes.
* 21:10: ``make signoff NUM_CORES=8 SIGNOFF_CORES=12`` in the same clone. The partition's recorded run ended ``SIGNOFF PASS`` at 23:02 and the chip's at 23:28, the project checks and the timed memory test beside them passed, and current-density passed after them. Status 0 after 138 minutes.
* 23:02 and 23:28: the release bars, ``make release``'s two commands, each level after its own record, in the same clone: both ``SIGNOFF PASS``.
* 23:57: ``make handoff HANDOFF_RUN=r19`` in the same clone, brought forward to commit b662bde, which records these figures and changes only documents, pictures and ``runs/signoff.csv``. It passed in 88 seconds: 155 files, 23 read-back sessions, none failed, and a manifest naming b662bde with the tree clean.

Capture flip-flops of ``u_hl1``
-------------------------------

In r17 the partition's ``electrical`` item found ``A_DOUT[30]`` of ``u_hl1`` loaded with 65.15 fF at the slow corner, against the macro's 64 fF. ``u_hl1`` is the lowest macro of the east column, with its pins facing west. Its read-data pins ``A_DOUT[16]`` to ``A_DOUT[31]`` lie in the lower 200 um of that edge, which faced a channel of 40 um to ``u_hl0``. Both 20 um halos filled the channel, so no row stood beside those pins, and the detailed placer legalized their capture flip-flops above ``u_hl0``, up to 300 um from the pins. The routing ECO's ``repair_design`` did not buffer the net, whose driver is a macro pin. In a separate session on r17's final database and the flow's parasitics, ``repair_design -cap_margin 15`` found one other capacitance violation and left this net at 58.4 fF, against its target of 54.4 fF, so the mend is in the floorplan.

``u_hl0`` now stands 100 um from the east column, which leaves rows 60 um wide beside ``u_hl1``'s lower pins. Macros stay at least 40 um apart, as the plan asks.

=======================================================  ================  ================
capture flip-flops (final partition database)            r17               r19
=======================================================  ================  ================
``u_hl1`` ``A_DOUT[30]`` to its flip-flop                271 um            50 um
farthest read-data pin from its flip-flop, any macro     302 um            61 um
``hl1_dout[30]`` capacitance, flow's extraction          58.4 fF           9.0 fF
``electrical``, partition                                25 of 28          28 of 28
=======================================================  ================  ================

Setup behind the result clock's divider, r18
--------------------------------------------

r18's partition sign-off failed one pair of items::

  FAIL  slack        58 of 60 items passed
        fail setup/func/slow_1p08V_125C: -0.17234 ns (at least 0), u_tx.ready_sample$_DFF_PN0_/Q to
        u_tx.offer_byte[7]$_DFFE_PP_/D; 6 of 11687 endpoints miss, by 0.7365 ns in all
        (the same in mbist)

``u_tx.ready_sample`` is clocked by the result clock, which comes from ``u_tx.divider``. The clock tree stage's hold repair had put a delay cell (``hold9930``, ``sg13g2_dlygate4sd3_1``) on the divider's output, ahead of the fanout buffers that lead to the result clock's buffer. It added 0.62 ns to the source latency of every result-domain register, and so to the launch of this path::

  12.0533 v u_tx.divider$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
  12.6731 v hold9930/X (sg13g2_dlygate4sd3_1)
  13.6000 v u_tx.u_res_clk_buf.u_cell/X (sg13g2_buf_4)
  14.1558 ^ u_tx.ready_sample$_DFF_PN0_/CLK (sg13g2_sdfrbpq_2)

The routing ECO turns hold delay cells into buffers only where its own setup slack is short. A cell on a clock's source path shows no such slack, so it stayed. The ECO now walks back from each generated clock's source pin through buffers to the divider and turns each delay cell there into a buffer, provided the data paths through it keep the hold margin of 0.1 ns after losing the cell's fastest delay. On r18's final database, in the flow's OpenROAD, the data hold through ``hold9930`` went from 0.387 to 0.191 ns at the fast corner. In r19 the ECO printed::

  delay cell hold9930 on the source path of clock res_clk_int
  hold cell hold9930 made a buffer: setup 4.837224 ns, hold 0.393085 ns, its fastest delay 0.235 ns

and the path met setup by 0.365 ns at sign-off.

The timed memory test's ``mbist`` run
-------------------------------------

In r17 the bench's ``mbist`` run carried the five memory-test starts with a frame end, 170,906 core cycles, which at the gate level runs longer than the timed memory test's limit of 4 hours a run. Those phases now run in ``frames``, and ``mbist`` is back to 62,223 cycles. On release 1.1's RTL (commit 2b64548's ``rtl/``) the ``frames`` run with the ``mbist`` case (``+test=frames +case=mbist``, in a copy whose run list held only that run) failed each of the five phases, with 344 defect records after the write for 0x0006 and 259 for each of the others. The ``frames`` case itself fails earlier on that RTL, at its latency checks.

Sign-off of the partition, r19
------------------------------

``signoff run signoff/psi_core.toml -j 12 --record`` in ``make signoff``, on the final partition database of commit 6eba960, from 21:10 to 23:02:

::

  PASS  lock, design, size, structure, bench (16 of 16), equiv, crossings, placement, antenna,
        parasitics, electrical (28 of 28), slack (60 of 60), coverage, corners, grid, clocks,
        constrained, exceptions, sdc, routing, macros, power, gatesim (24 of 24), mutants, ir, rtl,
        lvs (11 of 11)
  PASS  drc          3 of 3 items passed, 6192 s  (the kit's memories as black boxes, density not checked)
  PASS  goals
  figures: synth_cells=49248 cell_area_um2=7.625e+05 wire_length_um=2.0869e+06 power_mw=35.317
           setup_slack_ns=0.36497 hold_slack_ns=0.038791 timed_endpoints=42939
  SIGNOFF PASS psi_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its 22 figures replaced r17's rows of ``psi_core`` in ``runs/signoff.csv``. The worst setup path is the one that r18 missed, from ``u_tx.ready_sample`` to ``u_tx.offer_byte[7]`` (+0.365 ns). The worst hold is +0.039 ns at the fast corner, from ``u_unwrap.uw_din[56]`` to the data input of ``u_uw``, against +0.067 ns in r17. The release bars (``signoff run signoff/psi_core.toml -j 6 --release --out build/signoff/release/psi_core``, the partition's half of ``make release``) ran from 23:02 to 23:23 beside the chip's sign-off and ended ``SIGNOFF PASS psi_core: 30 passed``, with ``record`` 24 of 24 against the recorded figures and the DRC without the kit's extra rules (833 s), as a release of more than 10,000 cells runs it.

Sign-off of the chip, r19
-------------------------

``signoff run signoff/psi_chip.toml -j 12 --record`` in ``make signoff``, after the partition's run, on r19's chip database and the partition's views, from 23:02 to 23:28:

::

  PASS  lock, size, structure, equiv, crossings, rtl, antenna, placement, parasitics, slack (36 of 36),
        grid, clocks, constrained, corners, electrical (28 of 28), sdc, exceptions, design, power,
        macros, coverage, bench (16 of 16), gatesim (24 of 24), ir, routing, lvs (22 of 22), mutants
  PASS  drc          3 of 3 items passed, 1590 s
  PASS  levels, goals (4 of 4)
  figures: die_area_um2=6.2001e+06 power_mw=41.493 setup_slack_ns=0.63088 hold_slack_ns=0.11235
  SIGNOFF PASS psi_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

Its 22 figures replaced the chip's rows of release 1.0 (run r14's record) in ``runs/signoff.csv``. The chip's release bars (``signoff run signoff/psi_chip.toml -j 12 --release --out build/signoff/release/psi_chip``) ran from 23:28 to 23:52 and ended ``SIGNOFF PASS psi_chip: 31 passed``, with ``record`` 24 of 24 and the DRC after 1,428 s.

The chip's mutant item draws its own mutants from the whole chip. It caught 26 of 30 in the draw from all logic and 19 of 20 in the draw from control logic, with 3 more found equivalent and 1 set aside by ``signoff``'s rule, and listed five survivors, which were not analysed in this run and got no new test::

  survivor 2 (all): rtl/psi_clock_gate.v:8: clock inverted at pin CLK of u_core.u_frame.u_cg_count.u_cell
  survivor 10 (all): rtl/psi_quality.v:94: u_core.u_quality.pm1_addr[2] inverted
  survivor 11 (all): rtl/psi_sync.v:13: u_core.u_rx.u_fifo.pointer[1].u_wr_to_rd.stage2_q is never reset
  survivor 20 (all): rtl/psi_clock_mux.v:8: clock stuck at 1 at pin A1 of u_core.u_tx.u_res_clkn_mux.u_cell
  survivor 99 (control): rtl/psi_frame.v:281: 'release_x == 10'd1023' inverted, in the logic of u_core.u_frame.last_slot

Project checks, r19
-------------------

=====================  =================================================================================
check                  r19
=====================  =================================================================================
reset-x                0 of 110 control outputs unknown after reset
scan-shift             8 chains of 681 and 682 flip-flops (spread 0.15%), flush without error
sram-check             least read slack 1.605 ns (``u_pm0``), write slack at least 6.030 ns
utilization            52.3% after placement
flat-timing            setup +0.177 ns slow, +0.969 ns fast; hold +0.031 ns slow, +0.052 ns fast;
                       insertion 3.197 ns slow, skew 0.427 ns slow; result window +0.466 ns slow,
                       +0.969 ns fast
idle-power             4.77% (2.031 mW idle, 42.606 mW under load, typical corner); 4.80% slow
clock-gates            20 gates, no shared buffer, root gates at most 3 levels down, 2 antenna diodes
result routes          911.98 um, spread 4.2 um and 2.68 ps (in ``make chip``)
current-density        7.86% of the DC limit at the worst partition segment, 29.65% at the chip's
mbist-timed            pass at both corners: 45,687 instances annotated, none left, no SRAM timing
                       violation; ``mbist`` 62,223 and ``mbist_fault`` 62,933 core cycles, 2,993 to
                       3,358 s a run
=====================  =================================================================================

Not run, or open
----------------

* The chip's five surviving mutants above: not analysed, no better test written.
* The partition's four surviving mutants (the same as in r15 to r17) change nothing at the pins in the documented use, by the reasoning in the README, with monitors on copies of the RTL for two of them. No test was written for them, and no proof of their equivalence was run.
* At ``FILTER_TAPS`` = 9, the records of the passes after a last line longer than its period can leave up to about a core cycle past the bound (runs/r17_release_1_2.rst). The built chip has 5 taps.
* The worst hold slack of the partition fell from +0.067 ns in r17 to +0.039 ns, at the data inputs of ``u_uw``; the flat hold slack at the slow corner is +0.031 ns. Both meet the limit, with the 50 ps hold uncertainty inside them.
* The kit's density deck was not run on r19's GDS (r15's run by hand is the last).
