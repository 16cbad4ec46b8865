r10: clean build of the r09 fixes, and the core clock balanced after the tree
============================================================================

Run r10 is ``make signoff`` from a fresh clone of commit bd0e8d6 into an empty build folder (``NUM_CORES=8``, ``SIGNOFF_CORES=6``), the first clean build with the routing stage's setup step and the clock-net split of commit 3248206. Its partition's whole ``signoff`` run was stopped during DRC, once a fault had shown, so that the next run could start; the chip's run and the project checks after it did not run in it.

Partition sign-off, r10 (stopped in DRC)
----------------------------------------

Every check that finished passed except ``electrical``: the setup step held (``slack`` 60 of 60), no clock net exceeded the fanout limit, and ``gatesim`` (24 of 24), ``mutants`` (2 of 2), ``lvs``, ``ir``, ``power``, ``coverage`` and ``rtl`` passed.

::

  FAIL  electrical   25 of 28 items passed, 225 s
        fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_quality.pm1_q[34]$_DFF_P_/Q 311 fF (at most 300)
        fail capacitance/shift/slow_1p08V_125C: 1 pins over; worst u_quality.pm1_q[34]$_DFF_P_/Q 311 fF (at most 300)
        fail capacitance/mbist/slow_1p08V_125C: 1 pins over; worst u_quality.pm1_q[34]$_DFF_P_/Q 311 fF (at most 300)

The capture flip-flop drives a long route from beside the south macro. The routing stage's ECO repaired capacitance on the flow's nominal extraction, about 278 fF here, while sign-off reads the slow corner at 1.12 times the nominal capacitance. Since commit 609fece the ECO repairs capacitance to 15% below each limit (``PSI_ECO_CAP_MARGIN``).

Flat timing, r10
----------------

``flow/flat_timing.tcl`` on r10's routed netlists and the flow's parasitics of both levels, with the rule for gates held closed of commit 8e9afd0:

============================  ============  ============
figure                        slow          fast
============================  ============  ============
setup, ``func`` and ``mbist``  +0.316 ns     +0.893 ns
hold, every mode              +0.122 ns     +0.060 ns
result window                 +0.655 ns     +0.893 ns
core clock insertion delay    3.620 ns      1.561 ns
core clock skew               0.649 ns      0.268 ns
============================  ============  ============

In ``mbist`` the 36 registers of ``u_frame.u_cg_line``, whose gate the memory test's case analysis holds closed, are now counted apart (``FIGURE flat_mbist_slow_gated_off_registers 36``) and no register is left without a clock. The check still failed on insertion delay and skew. With an extra constraint that holds the output of the free-running tree's root buffer ``clkbuf_0_core_clk_regs`` at 0 it failed as it must: 145 registers without a clock in each mode, the 36 gated-off ones still counted apart.

Clock tree trials on r10's placement
------------------------------------

Each trial reran the clock-tree stage of the partition's flow on r10's placement (``3_place.odb``), at 3 or 4 threads. Latencies are from the ``core_clk`` pin to the 5,347 flip-flops at the slow corner with placement parasitics and no derates, memories left out.

=====  =========================================================================  ==========  ==========  =========
trial  change                                                                     earliest    latest      skew
=====  =========================================================================  ==========  ==========  =========
r10    as built (100 um buffer distance, 2-, 4- and 8-drive buffers)              3.057 ns    3.589 ns    0.532 ns
t1     200 um buffer distance                                                     2.772 ns    3.374 ns    0.602 ns
t2     16-drive buffers allowed in the tree                                       3.007 ns    3.661 ns    0.654 ns
t3     both                                                                       2.758 ns    3.365 ns    0.606 ns
t4     t1 and the balance step after the tree (``clock_balance.tcl``)              2.987 ns    3.271 ns    0.284 ns
=====  =========================================================================  ==========  ==========  =========

The longer buffer distance removes about two tree levels; 16-drive cells gain nothing, since each stage's delay is mostly wire. At t1 the gated subtrees' mean latencies lay from 2.96 ns (``u_cg_storage``, ``u_cg_mbist``) to 3.35 ns (``u_cg_slot``), whole delay buffers apart, and inside the quality unit's subtree the flip-flops spread from 2.77 to 3.34 ns: its memory capture flip-flops beside the south macros hang on a 600 um wire of a 4-drive buffer. The balance step acts on each cause in turn. The figures in brackets are from the step run alone in an OpenROAD session on t1's database, with the same measure as the table; t4 is the whole stage with it.

1. each gate's own delay chain loses or gains buffers until its flip-flops' mean latency is nearest the median: ``u_cg_slot`` lost two, ``u_cg_count`` of ``psi_frame``, ``u_cg_peak``, ``u_cg_tilt`` and ``u_cg_request`` one each, and ``u_cg_mbist``, ``u_cg_quality``, ``u_cg_capture`` and ``u_cg_storage`` gained one (latest 3.376 ns, skew 0.571 ns);
2. eight clock buffers above the latest flip-flops whose own stage took more than 0.3 ns became 16-drive (latest 3.271 ns, skew 0.466 ns); a first version that made the leaf buffers 8-drive instead made the latest later, by loading the slow wire above them;
3. the 322 flip-flops more than 0.3 ns earlier than the latest moved behind 94 new 4-drive buffers, one on each clock net that had them, in two passes (skew 0.284 ns). A first version that put the buffers in front of whole leaf buffers raised many flip-flops past the latest (3.544 ns).

Idle power on t4's clock-tree database (``PSI_POWER_STAGE=4_cts``, typical corner, placement parasitics): 2.094 mW idle against 42.787 mW under load, 4.89%, against 5.29% on r09's trial idle3. The flow's hold and setup repair after the tree ended as on r10 (the result domain's paths, repaired by the ECO after routing, are the only misses there).
