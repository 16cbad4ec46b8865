Runs
====

Every run of the partition's flow that reached placement is listed here, newest last. Slack is at the slow corner (1.08 V, 125 C) in ``func``, with estimated parasitics up to the clock tree and extracted ones after routing. Before the clock tree the clocks are ideal, after it propagated. From r06 on, the slack after routing is that of ``signoff`` (every mode, slow and fast corners, extracted, one corner a session), because the flow's own two-corner report mixes the corners in the divided result clock. Overflow is global routing's, and DRC is the detailed router's count. Area is the standard-cell and macro area that the flow reports, with the utilization of the core (1,640 um square up to r05, 1686.24 x 1685.88 um from r06).

=====  ===========  ======================  =========  =========  =========  ========  =====  ====================
run    taps         stage reached           WNS (ns)   TNS (ns)   hold (ns)  overflow  DRC    area (um2)
=====  ===========  ======================  =========  =========  =========  ========  =====  ====================
r01    5, 7, 9      synthesis                                                                 see r01
r02a   7            detailed placement      -4.05      -1,033                                 1,504,195 (56%)
r02b   7            clock tree and repair   -1.73      -32.9      -2.81                       1,584,001 (59%)
r02c   7            detailed placement      -0.20      -1.21                                  1,532,144 (57%)
r03a   5            detailed placement      -0.28      -2.05                                  1,479,310 (55%)
r03b   5            clock tree and repair   -0.01      -0.01      -0.01                       1,561,339 (58%)
r04a   5            detailed placement      -0.28      -2.03                                  1,478,659 (55%)
r04b   5            clock tree and repair   0.00       0.00       >= 0                        not read
r05    5            detailed routing        0.00       0.00       -0.63      0         0      1,577,302 (59%)
r06a   5            detailed routing                                                               see r06
r06    5            GDS, whole sign-off     met        0.00       met        0         0      1,567,240 (55.1%)
r07    5            GDS, whole sign-off     +0.358     0.00       +0.035     0         0      1,574,070 (55.4%)
r08    5            GDS, whole sign-off     +0.359     0.00       +0.036     0         0      1,573,343 (55.3%)
r09    5            GDS, whole sign-off     -0.135     -0.14      +0.063     0         0      1,522,522 (53.6%)
r10    5            GDS, sign-off stopped   met        0.00       met        0         0      see r10
r11    5            GDS, release bars       -0.314     -1.14      +0.070     0         0      see r11
r13    5            GDS, partition slack    -0.134     -0.17      +0.069     0         0      see r11
r14    5            GDS, release            +0.223     0.00       +0.069     0         0      see r14
r15    5            GDS, release, hand-off  +0.223     0.00       +0.069     0         0      see r15
r16    5            ECO, release, hand-off  +0.231     0.00       +0.069     0         0      see r16
r17    5            GDS, sign-off stopped   +0.174     0.00       +0.067     0         0      see r17
r18    5            GDS, sign-off stopped   -0.172     -0.74      met        0                see r19
r19    5            GDS, release, hand-off  +0.365     0.00       +0.039     0         0      see r19
r20    5            GDS, release, hand-off  +0.413     0.00       +0.081     0         0      see r20
r21    5            GDS, release, hand-off  +0.393     0.00       +0.088     0         0      see r21
=====  ===========  ======================  =========  =========  =========  ========  =====  ====================

Records:

* r01_filter_taps.rst: the cell count at each accepted filter length.
* r02_long_paths.rst: the first placement and the RTL changes that took its worst path from -4.05 ns to -0.20 ns.
* r03_five_taps.rst: the partition at five taps through the clock tree.
* r04_sram_capture.rst: the SRAM read-data flip-flops placed beside the pin edges.
* r05_first_route.rst: the first routing of the partition, clean, with hold misses on the east macros' data inputs.
* r06_outline_freeze.rst: the frozen outline at 52%, the memories clocked early and the hold ECO after routing.
* r07_clean_route.rst: the ECO without in-session extraction, with capacitance and antenna repair, and the chip around the partition.
* r08_test_clock.rst: the result domain's test clock taken off its delay chain by ECO, the partition's views with result-port arcs, the chip's fill on the drawing grid, and both levels signed off.
* r09_idle_power.rst: clock gates on the event-driven registers, a tree of smaller buffers with its delay chains behind the gates, idle power from 25.49% to 5.21%, and the first clean ``make signoff``, whose partition missed setup on one path and the fanout limit on one clock buffer.
* r10_clock_balance.rst: the clean build of r09's fixes, whose partition missed the capacitance limit at one memory capture flip-flop, and the clock-tree trials on its placement that led to the balance step after the tree.
* r11_balanced_tree.rst: the balanced tree through a whole build, insertion delay 3.298 ns and skew 0.425 ns over both levels, the timed memory test passing at both corners, and the partition's misses on one setup path and one macro pin's slew.
* r14_release.rst: the first clean ``make signoff`` of the routing ECO of trial e4 with both levels signed off, recorded and under the release bars, every project check passing, and the hand-off after a fix to the views' clock-slew indices.
* r15_release.rst: release 1.0, ``make signoff``, ``make release`` and ``make handoff`` in one go from a fresh clone of commit 8370ba6, each passing, with r14's figures; the kit's density deck on the whole chip by hand.
* r16_release_1_1.rst: release 1.1, ``THRESHOLD`` made inclusive by an ECO of 68 cells on release 1.0's routed partition, signed off at both levels against release 1.0's databases, with its project checks and hand-off.
* r17_release_1_2.rst: release 1.2's first layout of the mended RTL, the bench test of each defect on release 1.1's RTL, the crash in the routing ECO, the partition failing one memory read-data pin's capacitance, and a trial of the pass timing at 9 taps.
* r19_release_1_2.rst: release 1.2 signed off at both levels: a wider channel beside ``u_hl1``'s lower pins for its capture flip-flops (r17's capacitance miss), the result clock's source path cleared of a hold delay cell (r18's setup miss), the memory-test phases with a frame end moved to the ``frames`` run, and ``make signoff``, ``make release`` and ``make handoff`` from a fresh clone.
* r20_release_1_3.rst: release 1.3, the passes after frames of one to four lines with each repeated period one core cycle shorter, the bench's short frames that fail on release 1.2's RTL, a trial at 9 taps, and ``make signoff``, ``make release`` and ``make handoff`` from a fresh clone.
* r21_release_1_4.rst: release 1.4, release 1.3's RTL laid out with an antenna diode at each memory pin and a buffer at each memory input still near the antenna limit after routing, the new antenna check failing release 1.3's partition GDS at nine memory inputs and passing both levels of r21, and ``make signoff``, ``make release`` and ``make handoff`` from a fresh clone.
