r17: release 1.2, the mended RTL laid out again; the partition's sign-off fails one pin's capacitance
===================================================================================================

Run r17 lays out the RTL of commit df741f1, which takes release 1.1's inclusive ``THRESHOLD`` compare into ``rtl/`` and mends seven defects found at the pins of release 1.1, and runs the sign-off of both levels and the project's checks again. The partition fails one item, the capacitance of one memory read-data pin, and the run did not end within the session.

How it ran
----------

* 12:48: ``make chip NUM_CORES=8`` in a fresh clone of commit df741f1 with an empty build folder. It crashed in the partition's detailed-route step (see The crash in the routing ECO). The bench figures in that commit's message were taken with the bench of commit f236076, then uncommitted; df741f1's own bench was not run.
* 13:49: the clone brought to commit 9e84009 (the routing ECO's fix), ``make chip NUM_CORES=8`` again; the changed flow input made the partition build again from synthesis. Status 0 after 66 minutes, beside the debugging runs of the crash.
* 14:55: ``make signoff NUM_CORES=8 SIGNOFF_CORES=12`` in the same clone, at commit 9e84009. The partition's recorded run ended at 18:08 with ``SIGNOFF FAIL``: ``electrical`` failed (below) and the 28 other items passed, its DRC with the kit's extra rules after 9,092 s. The chip's recorded run then started and had not ended when the session did.
* The timed memory test beside it stopped at the Icarus compile at both corners: the bench's new directed phases used three constructs that Verilator takes and Icarus 13 does not. Commit edfdb7b rewrote them with the same function; the bench's twelve runs pass as before in Verilator. The clone was brought to edfdb7b (only ``tb/psi_chip_tb.sv`` changed, before the chip's sign-off run read it) and ``make mbist-timed`` started again at 16:00 on the flow's parasitics, as ``make signoff`` runs it. Its ``mbist_fault`` runs passed at both corners; its ``mbist`` runs had not ended when the session did (Project checks, r17).
* 17:01: the project checks that read only the final databases, netlists and parasitics (reset-x, scan-shift, sram-check, utilization, flat-timing, idle-power and clock-gates) were also run by hand in the clone while the partition's DRC ran, each with status 0; ``make signoff`` runs them again after the chip's sign-off.
* Not run in this session: ``make release`` and ``make handoff`` of release 1.2 (the session's time ran out behind the partition's DRC with the kit's extra rules); the chip's recorded sign-off to its end; current-density, which reads both sign-off runs' IR files.

The defects and their tests
---------------------------

Each defect has a test in the project's bench. Each was run on release 1.1's RTL (commit 2b64548's ``rtl/``, release 1.0's RTL with release 1.1's inclusive compare) and on the mended RTL of df741f1, with the bench and cases of commit f236076. Runs that stop at the bench's error limit before a directed phase were repeated with the limit raised in a copy of the bench that is not kept, so that every phase ran.

=======  =======================================  ================================================================================  ==========
defect   test                                     release 1.1's RTL                                                                 mended RTL
=======  =======================================  ================================================================================  ==========
1, A     ``frames``: last line with a gap of 11   wrong records of line 3, first ``2003010445c1`` where ``20030183218c`` is due,     pass
         and of 8 cycles at pixel 500, frame      in both frames
         end as the next beat
1, B     ``frames``: a line two core cycles       the line is taken, so the next frame's records carry frame 6 where 5 is due       pass
         after the last pass's last slot          (``600000023d3f`` for ``500000023d3f``)
2        ``frames``: 13 frames stepping their     12 records past the upper bound, the first 7.0 ns late; ``config``: records 62     pass
         phase against the core clock, and the    and 63 186 and 396 ns late
         passes of every run
3        ``mbist``: ``CONTROL`` = 0x0006,         259 defect records after the write, for each of the five values                   pass
         0x0046, 0x0026, 0x0066, 0x0007
4, a     ``resets``: receiver and transmitter     the next frame's first records wrong (``200029c31e7c`` where ``30000144fe81``      pass
         reset before pixel 300 of line 4,        is due) and late
         then a frame of six lines
4, b     ``resets``: read of ``STATUS`` after a   no reply within 2,184 ns, for both resets                                          pass
         line cut by a receiver or transmitter
         reset, no pixel after it
5        ``long-frame``: 4,110 lines              record 64250 carries line 4095 where 4091 is due, and from line 4092 on the        pass
                                                  records are wrong
6        ``resets``: ``DROPPED_PIXELS`` after     765 of 779 and 660 of 674 pixels counted; single pixels after ``CONTROL``          pass
         0x0040 before pixel 245 and 0x0050       0x0040 neither taken nor counted
         before pixel 350; single pixels
7        ``stress``: 22 overflows, clear,         ``fifo_overflow`` set again after 11 of the 22                                     pass
         receiver reset
=======  =======================================  ================================================================================  ==========

All twelve bench runs pass on the mended RTL (``signoff`` bench, 16 of 16 items, 15 s on 12 threads), and ``make long-frame`` passes with 64,541 records and a least latency margin of 1.51 core cycles.

The soft-reset check of the bench judged the receiver reset only by a count of reads that got no reply, which could not tell a packet served after the reset's end from one lost. It now holds each read and each single pixel to the reset's extent at the pins (Cobh-PSI production test, Soft resets at the pins). On four copies of ``psi_cfg`` with the receiver or the transmitter reset one core cycle shorter or longer, the ``resets`` run failed each time; the shorter transmitter reset was first missed, since the read at 140 ns after the write fell between the bounds of 16 and 17 core cycles, and the check now computes the served core cycle from the clock edges, after which it failed that copy too.

Pass timing at 9 taps, a trial outside the bench
------------------------------------------------

The built chip has ``FILTER_TAPS`` = 5. As a trial, not kept, the bench ran with ``psi_core`` at 9 taps on cases that the model generated at 9 taps (the config case cannot be generated at 9 taps: its reset-value frame asserts an amplitude of 256 at 5 taps). ``workload``, ``stress``, ``resets``, ``mbist``, ``errors``, ``dense`` and ``slow`` passed with least latency margins of 0.30 to 0.48 core cycles within frames. Within the 13 frames of the frames case the least margin of a pass record was 0.59 core cycles, against 0.30 for the records within those frames (the bench's margin is counted against the model's rounded span). The frames case failed on the passes after the two last lines with a gap: their records left up to 1.0 core cycle (at most 11 ns) past the model's bound, because every pass after the first is held by the 14 cycles of blanking after the pass before, so the rounding of the measured span A adds up pass by pass, where the model adds the exact span. The gating run failed one directed phase whose timing is written for 5 taps ("the read behind the held peak is answered before the pipeline reset"). Neither is mended in this release: at 9 taps a frame whose last line is longer than its period can leave its last records up to about a core cycle past the bound.

The crash in the routing ECO
----------------------------

The first build of df741f1 (``make chip NUM_CORES=8`` from a fresh clone, 12:48) crashed in the detailed-route step with signal 11, right after the routing ECO's hold repair printed "repair added or resized 389 cells". In this build, unlike earlier ones, the ECO took one hold delay cell out of the netlist, with ``odb::dbNet_destroy`` and ``odb::dbInst_destroy``. The flow's step asks the global router whether the design has routes (``grt::have_routes``) before it routes, and a known failure of this OpenROAD build leaves the router with a dangling net when a net is destroyed after that. A replay of the hook from a database written at its start, in a new session, passed the point of the crash. Commit 9e84009 turns such a cell into a ``sg13g2_buf_1`` with the same pins instead; the step then ran through (``hold cell hold9623 made a buffer: setup 0.330 ns, hold 2.449 ns``) on a copy of the first build's global-routed database, and its finished partition met setup by 0.174 ns and hold by 0.067 ns in ``signoff``'s slack item. The run below rebuilt everything from that commit.

Sign-off of the partition, r17
------------------------------

``signoff run signoff/psi_core.toml -j 12 --record`` in ``make signoff``, on the final partition database of commit 9e84009 (items in the order they ended):

::

  PASS  lock, design, size, bench, structure, equiv, crossings, placement, antenna, parasitics
  FAIL  electrical   25 of 28 items passed
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_hl1.u_macro/A_DOUT[30] 65.15 fF (at most 64)
        (the same pin in shift and mbist)
  PASS  slack (60 of 60), corners, coverage, grid, constrained, exceptions, clocks, sdc, macros, routing,
        power, gatesim (24 of 24), mutants, ir, rtl, lvs (11 of 11)
  PASS  drc          3 of 3 items passed, 9092 s  (no marker; the kit's memories as black boxes, density
        not checked)
  PASS  goals
  SIGNOFF FAIL psi_core (not signed off): 28 passed; failed: electrical; not applicable: frozen,
        rebuilt, levels, faults, record (22 figures written to runs/signoff.csv, not compared)

A second run with its own folder, ``signoff run signoff/psi_core.toml --only lock,size,parasitics,slack,electrical,clocks,corners -j 4``, gave the figures ``synth_cells=49248 setup_slack_ns=0.17411 hold_slack_ns=0.06726`` and the same ``electrical`` failure.

The pin ``A_DOUT[30]`` of ``u_hl1`` drives a single load, its capture flip-flop ``u_filter.hl1_q[30]``, which the detailed placer legalized at (1420.3, 219.2) um, about 200 um from the pin at (1494.9, 21.9) um; the capture flip-flops of bits 28, 29 and 31 sit as far. The routing ECO's ``repair_design`` did not buffer the net. The mend, not made in this run, is either to keep capture flip-flops within reach of their pins or to buffer a macro output net whose extracted capacitance is within the ECO's margin of the limit.

Sign-off of the chip, r17
-------------------------

``make signoff`` did not reach the chip's recorded run. A separate run, not recorded, started at 17:35 in the clone on r17's chip database and the partition's views, ``signoff run signoff/psi_chip.toml -j 8 --out build/signoff/psi_chip_early``. Every item that ended passed: lock, design, size, structure, equiv, crossings, rtl, placement, parasitics, electrical (28 of 28), slack (36 of 36), corners, clocks, constrained, exceptions, sdc, power, antenna, grid, routing, coverage, ir, gatesim, lvs (22 of 22) and mutants; ``rebuilt`` and ``frozen`` do not apply. Its DRC was still running when the session ended, so the run gave no verdict.

Project checks, r17
-------------------

Run by hand in the clone, on r17's databases, netlists and parasitics, while the partition's DRC ran (``make signoff`` runs them after the chip's sign-off):

=====================  =================================================================================
check                  r17
=====================  =================================================================================
reset-x                0 of 110 control outputs unknown after reset
scan-shift             8 chains of 681 and 682 flip-flops (spread 0.15%), flush without error
sram-check             least read slack 1.583 ns (``u_pm1``), write slack at least 5.703 ns
utilization            52.3% after placement
flat-timing            setup +0.009 ns slow, +0.940 ns fast; hold +0.155 ns slow, +0.070 ns fast;
                       insertion 3.439 ns slow, skew 0.436 ns slow; result window +0.468 ns slow
idle-power             4.95% (2.240 mW idle, 45.280 mW under load, typical corner); 4.97% slow
clock-gates            20 gates, no shared buffer, root gates at most 3 levels down, 1 antenna diode
result routes          911.98 um, spread 4.2 um and 2.68 ps (in ``make chip``)
long-frame             pass, 64,541 records, least latency margin 1.51 core cycles (CI at edfdb7b)
current-density        not run (it reads the IR files of both whole sign-off runs)
mbist-timed            stopped at the Icarus compile in ``make signoff``; rerun after edfdb7b: ``mbist_fault`` passed at both corners (4,739 s slow, 4,674 s fast, 46,535 instances annotated, none left), ``mbist`` at 950 of about 1,490 us when the session ended, no verdict
=====================  =================================================================================

The flat setup slack of +0.009 ns at the slow corner is the least that the design has had since r08; its path was not read in this run.

Not run, or open
----------------

* The partition's sign-off cannot pass until the capacitance of ``u_hl1`` ``A_DOUT[30]`` is mended; the chip's recorded sign-off did not end, and ``make release`` and ``make handoff`` did not run.
* The timed memory test: no verdict in r17 (above). Its ``mbist`` run, 170,906 core cycles with the five new phases, runs at the gate level for longer than the check's limit of 4 hours; those phases need to leave the runs that the timed test takes, or the limit to grow.
* At ``FILTER_TAPS`` = 9, the records of the passes after a last line longer than its period can leave up to about a core cycle past the bound (trial above).
* Four mutants survive in the bench's mutant run, as in r15 and r16: ``u_rx.u_fifo.pointer[0].u_wr_to_rd.clk`` inverted at the result clock multiplexer's test input, ``u_rst_core.test_rst_n`` stuck at 1 in the test-mode reset multiplexer, ``u_filter.read_delay2`` stuck at 1, and ``rx_active & (rx_count != 0)`` stuck at 0 in ``u_cfg.rx_next``, the receiver reset's part of the union of the soft resets, which by reasoning, not proven, changes no pixel, since the receiver reset also holds the FIFO's pixel side. No better test was written for them.
* The bench figures in the message of commit df741f1 were taken with the bench of f236076, then uncommitted.
