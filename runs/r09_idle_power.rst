r09: idle power, clock gating and a clean ``make signoff``
=========================================================

r09 answers run r08's one open target, idle power at 25.49% of full load against the specification's 15%, and is the first run built by one ``make signoff`` from a fresh clone with an empty build folder, with no stage patched by hand.

Idle power at r08
-----------------

r08's idle window (the ``workload`` run's, typical corner, routed partition with its extracted parasitics) split as follows, from ``report_power`` on the window's activity and per instance::

  idle 17.46 mW, full load 68.50 mW (25.49%)
  clock network 10.26 mW (58.8%): 1,446 tree buffers 8.41 mW, all 16-drive, 64 delay buffers 1.18 mW
  flip-flops 7.16 mW (41.0%): psi_rx 3.06 mW, psi_tx 1.71 mW, psi_cfg 1.24 mW, psi_frame 1.14 mW
  logic 0.04 mW

The root gates worked: no buffer behind a closed gate switched. What switched was the tree of the 1,511 free-running flip-flops of ``psi_rx``, ``psi_tx``, ``psi_cfg`` and ``psi_frame``, those flip-flops' clock pins, and the chains of delay buffers that the tree builder put at the root. Of the 64 delay buffers, 57 switched in idle: 14 in front of the free-running tree, chains in front of the root gates of ``psi_peak``, ``psi_tilt``, ``psi_unwrap`` and ``psi_mbist``, and 21 on the result clock multiplexers' test inputs, all 16-drive cells.

Attempts
--------

Each attempt was judged at the clock tree, with ``scripts/idle_power.sh`` on the clock-tree database (``PSI_POWER_STAGE=4_cts``, wires estimated from placement), in trial variants of the flow. The split is ``report_power``'s on the same idle activity at the typical corner, in one session a corner, which reads a little lower than the check's two-corner session.

=========  ================================================  ==========  ===========  =========  ==========  =======  ======
attempt    change                                            idle (mW)   load (mW)    ratio      clock (mW)  flops    logic
=========  ================================================  ==========  ===========  =========  ==========  =======  ======
r08        routed, for reference                             17.46       68.50        25.49%     10.26       7.16     0.04
idle1      13 clock gates in the RTL, 2- to 8-drive tree     5.52        48.59        11.35%     4.16        0.94     0.06
idle2      as idle1, 4-drive root and delay buffers          2.54        43.89        5.78%      1.21        0.93     0.05
idle3      as idle2, delay chains moved behind their gates   2.32        43.78        5.29%      1.00        0.93     0.05
=========  ================================================  ==========  ===========  =========  ==========  =======  ======

The load figures at the clock tree have no routed wires and are not comparable with r08's routed 68.50 mW. The ratio is judged again on the routed partition below.

idle1. The RTL puts thirteen ``psi_clock_gate`` instances in front of the registers of the four units that load only on an event (the plan's gating section lists them with their enables). The tree builder takes ``sg13g2_buf_2``, ``_4`` and ``_8`` with 4-drive leaves instead of its own choice of 16-drive cells everywhere, since a leaf drives at most 8 flip-flops over a short span. Flip-flop power fell from 7.16 to 0.94 mW. But the delay buffers rose to 150, still 16-drive, and took 2.72 mW of the 5.15 mW: the tree builder makes its delay buffers of the root buffer's cell, and it balanced each new shallow gated subtree against the deep root-gated ones with a chain in front of the gate, where it runs in idle.

idle2. The root buffer, and with it every delay buffer, is a 4-drive cell (``-root_buf sg13g2_buf_4``). The clock network fell from 4.16 to 1.21 mW.

idle3. The cause of the chains in front of the gates is the depth difference between a small gated subtree and a large one, which the tree builder can only balance above the gate. A step after the tree (``flow/psi_core/gate_delay.tcl``, in the clock-tree hook after the memories' branches are trimmed) connects each gate's clock pin above its chain and gives the gate as many buffers of the same cell of its own between its output and its subtree. The latency of the flip-flops behind it stays, and the delay is quiet while the gate is closed. On idle3 it moved 43 chain buffers and added 100 behind 13 gates. What still switches in idle is the chain in front of the free-running tree (the remaining free-running flip-flops are shallow against the gated subtrees), the chains on the result clock multiplexers' test inputs until the routing stage's ECO takes most of them off, the free-running flip-flops and the serialiser at half rate.

Timing at the clock tree was as r08's at the same stage (the result port and the scan paths into the result registers read worst before routing in both), and the equivalence, rtl, structure and crossings checks of ``signoff`` passed on idle3's clock-tree database.

The routed partition
--------------------

On r09's routed partition (``make idle-power`` on the final database with its extracted parasitics, typical corner) the idle window takes 2.245 mW and full load 43.081 mW, 5.21%, within the 15% target. Full load fell from r08's 68.50 mW as well, mostly because the tree's buffers are smaller and the event-gated registers are clocked less often under load too. The idle figure itself fell from 17.46 to 2.245 mW.

``make clock-gates`` splits the same windows by gate on the clock-tree database of the trial variant idle3: the twenty gates and their subtrees take 0.12 mW in idle, and the free-running part 2.14 mW, of which 1.27 mW is its tree, 0.36 mW the 63 delay buffers that remain in front of it and 0.87 mW its 185 flip-flops. No buffer is shared between a gate's subtree and the free-running tree, every root gate is four branching levels below ``core_clk``, and 96.55% of the clock sinks are behind a gate.

The clean build
---------------

r09 is ``make signoff`` from a fresh clone of commit d4dfa85 into an empty build folder under the cache, with ``NUM_CORES=8`` for the flow and ``SIGNOFF_CORES=6`` for ``signoff``, on the 15-core machine while other work shared it. No stage was patched by hand. Its wall times, from the time-stamped log of the run:

=======================================  ==========  ==============================================
step                                     wall time   notes
=======================================  ==========  ==============================================
partition synthesis to detailed place    5 min       synthesis 34 s, placement and resizing 3.4 min
partition clock tree                     3.6 min     with the memories' branches and the gate delay
partition global routing                 4.1 min     no overflow
partition detailed routing and ECO       26.5 min    hold ECO, test-clock ECO
partition fill, GDS and final report     4.6 min
partition views, three corners           4 min       one session a corner, with result-port arcs
chip, floorplan to GDS and picture       5 min
``signoff`` of ``psi_core``, whole       115 min     DRC deck with extra rules most of it
``signoff`` of ``psi_chip``, whole       29 min      DRC deck with extra rules most of it
project checks                           5 min       flat timing and idle power most of it
=======================================  ==========  ==============================================

Sign-off of r09
---------------

``signoff run signoff/psi_core.toml -j 6 --record`` ended ``SIGNOFF FAIL``, with 26 checks passed, two failed and six not applicable, in 115 minutes, all but 20 of them in the kit's DRC deck with its extra rules while the timed memory test's simulations shared the machine. Lock is not applicable in a clone that stands alone, because ``signoff`` finds the locked limits to compare only beside the project's own checkout, where ``--only lock`` passes at the same commit. The two misses::

  setup/func/slow_1p08V_125C: -0.13533 ns (at least 0), u_tx.ready_sample$_DFF_PN0_/Q to u_tx.offer_byte[2]$_DFFE_PP_/D; 1 of 11504 endpoints miss
  setup/mbist/slow_1p08V_125C: the same path
  fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_u_tx.reply_clk/X 16 (at most 8), in every mode and corner

Everything else passed: hold +0.063 ns (``shift``, fast corner), fast-corner setup +1.306 ns, clocks, DRC with no marker outside the kit's memories, LVS, the grid and its static drop of 0.045% (0.54 mV), routing with no router violation, power 35.73 mW on the workload at the typical corner (r08: 59.4 mW), gate-level simulation 22 of 22, coverage (99.7% lines, 97.5% branches), mutants (27 of 30, 19 of 20), equivalence, rtl, structure, crossings and the die-area goal (2,842,798 um2 against at most 2,842,800). Utilization after routing is 53.6%, with 48,223 cells synthesized and 37,714 logic cells.

``signoff run signoff/psi_chip.toml -j 6 --record`` ended ``SIGNOFF FAIL`` on ``levels`` alone (``build/signoff/psi_core/report.json says FAIL``), with the other 28 checks passed and five not applicable, in 29 minutes: output setup +0.792 ns and hold +0.228 ns at the slow corner, DRC and LVS clean, static drop 0.156% (1.87 mV) at 41.9 mW with the partition's power, die area 6,200,100 um2 against at most 6,200,101.

The project checks after the two runs gave: reset-x 0 of 110 control outputs unknown, scan chains of 669 and 670 flip-flops (spread 0.15%) with a clean flush, SRAM paths with at least 1.636 ns of read slack, utilization 51.9% after placement, idle power 5.21% and current density at most 12.3% of the DC limit in the partition and 30.0% in the chip. ``make signoff`` ended with exit status 2 after 12,141 s (3 h 22 min). Flat timing failed::

  flat timing at the slow corner FAILED: core_clk insertion delay above 3.5 ns, core_clk skew above 0.6 ns, 36 registers without a clock in mbist
  FIGURE core_clk_insertion_ns_slow 3.613
  FIGURE core_clk_skew_ns_slow 0.645
  FIGURE flat_func_slow_setup_wns 0.140
  FIGURE result_window_slow_ns 0.644

The insertion delay rose 0.53 ns over r08's 3.081 ns, and the skew 0.20 ns over 0.445 ns. The 4-drive root makes the chain of delay buffers in front of the free-running tree (15 of them) and the trunks above the gates slower per stage than r08's 16-drive ones. The 36 registers are ``u_frame.u_cg_line``'s, whose enable the memory test's case analysis holds at 0, so the check counts a gate that the mode keeps closed as a missing clock. Its rule has to tell the two apart. Neither miss has a fix yet.

The setup miss is a path from ``ready_sample`` in the result domain to the serialiser, behind a hold delay cell of the flow's own hold repair and four single-drive fanout buffers. The serialiser is clocked through ``u_cg_serial`` now, which moved its latency, and the routed session read +0.141 ns on it with nominal parasitics and no derates where sign-off reads -0.135 ns. The fanout miss is the reply buffer's gated subtree: over its tight group of 116 flip-flops the tree builder folded its H-tree into one buffer driving 16.

Both have a fix in the flow (commit 3248206), which r09 did not yet have:

* The routed session's hold ECO first makes every 1- and 2-drive buffer on a register path below 0.3 ns of setup slack a 4-drive one, and routes it again with the hold repair's cells. Applied to r09's saved routed database in a copy (variant eco) in a session that loads it as the routing stage does, with the later stages run again from there, it upsized 14 buffers on two paths and ``signoff --only slack,clocks,electrical,corners,parasitics`` passed slack (60 of 60 items, setup +0.101 ns, hold +0.063 ns) and clocks. Electrical still failed there, on the fanout miss, which the second fix addresses before routing.
* A step after the clock tree (``flow/psi_core/clock_fanout.tcl``) splits every clock net above 8 loads into groups behind new buffers of the driver's cell. On a clock-tree trial of the flow (variant idle4) it split the one such net and left no net above 8 loads.

Neither fix has been through a clean build and a whole sign-off run yet.

Bench and mutants
-----------------

The bench gained two sets of tests after r09 started, so r09's whole runs used the bench of commit d4dfa85, with the ``same_edge_result`` assertion. The bench now has twelve runs, the most that ``signoff`` takes. The run ``gating`` covers the review of the gating plan (Cobh-PSI design review, findings G1 to G9) and the stimulus that the mutant survivors called for: a frame whose settings change during its frame-end passes, saturation of the residual, the vertical sum and the amplitude, fringe-order wrap and dirt from line 0. ``stress``, ``resets`` and ``mbist_fault`` gained phases after their existing ones. ``mbist_fault`` also puts a coupled-cell fault into each of the six other macros, so its expected ``MBIST_FAIL`` is now 0x7F. Every survivor of the mutants check at seeds 1, 2 and 3 was read on the gated RTL. With the new tests, ``signoff --only lock,design,bench,coverage,mutants``:

====  ==============  ==============  ==============================================================
seed  all (26 of 30)  control (14/20)  survivors left
====  ==============  ==============  ==============================================================
1     28, pass        18, pass        FIFO full flag beyond the legal pixel rate, a clock gate held
                                      open (power only), a flag that clears in the first reset clock,
                                      soft resets in test mode
2     26, pass        17, pass        five held-open or redundant terms and lost resets that clear in
                                      the first reset clock, ``qa_flush`` loaded with an equal value
3     25, fail        20, pass        a lost reset that clears in the first clock, two test-mode-only
                                      faults, a write in passes whose results no unit reads, and the
                                      saturation of ``LINE_COUNT`` after 65,535 lines
====  ==============  ==============  ==============================================================

Seed 3 stays below the bar of 26: no test within the bench's budget reaches its five survivors, and the design is not changed to remove one. The default draw, which sign-off uses, passes.
