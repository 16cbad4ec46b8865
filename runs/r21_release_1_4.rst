r21: release 1.4, antenna diodes at the memories' pins
======================================================

Run r21 lays out release 1.3's RTL again with the flow of commit 32a3458, which protects the nets at the memories' pins against the kit's antenna rule, and runs the sign-off of both levels and every project check, with the new antenna check on both levels' GDS.

The antenna faults
------------------

The kit's antenna rule limits the metal area joined to a gate, summed over the metals from Metal1 up, to 200 times the gate's area where no diffusion protects it, a driver's or a diode's, which protects from the metal that joins it on. ``signoff``'s antenna item and the router's ``check_antennas`` read the routed database, where a memory is its LEF, so neither sees the memory's own metal behind an input. The kit's antenna deck reads the GDS but counts a net as protected once any diffusion joins it, even where only a metal above the one that makes the antenna does. ``make antenna`` (``scripts/check_antenna.sh``) runs a copy of the kit's deck, written at run time, in which a diode or driver protects a gate only from the metal that joins it on, and fails every gate over the limit.

On release 1.3's partition GDS, rebuilt from commit 0b1f392 with its flow (``make final NUM_CORES=8``, 55 minutes), the check failed 18 gates, a pair behind each of nine memory inputs. On each net the pin's side collected metal up to Metal3 (Metal4 at ``u_hl3``) before it joined the driver on a higher metal:

============================  ===========================  ===============================
memory input                  ratio in the GDS (check)     router's ratio plus the memory's own
============================  ===========================  ===============================
``u_hl0`` ``A_BIST_ADDR[7]``  230.2 at Metal3              229.8
``u_hl0`` ``A_BIST_ADDR[5]``  228.1 at Metal3              227.8
``u_hl1`` ``A_BIST_ADDR[7]``  227.6 at Metal3              227.2
``u_pm0`` ``A_BIST_ADDR[0]``  224.8 at Metal3              224.4
``u_hl1`` ``A_BIST_ADDR[5]``  223.4 at Metal3              223.0
``u_uw`` ``A_ADDR[7]``        217.2 at Metal3              216.8
``u_hl3`` ``A_ADDR[4]``       212.8 at Metal4              212.6
``u_uw`` ``A_ADDR[5]``        208.6 at Metal3              208.2
``u_uw`` ``A_ADDR[0]``        202.5 at Metal3              202.2
============================  ===========================  ===============================

The third column is the router's worst cumulative ratio on a metal where the pin is not protected (``check_antennas -verbose`` on the final database) plus the memory's ``ANTENNAMAXAREACAR`` for that pin. It orders the pins as the GDS does and stays within 0.4 of it; the next pin in that order, ``u_hl1`` ``A_DIN[30]`` at 197.8, has no marker in the GDS.

The fix
-------

* ``flow/psi_core/macro_diodes.tcl`` places an ``sg13g2_antennanp`` beside each memory input, in the rows just outside the 20 um halo, and beside each gate that a memory output drives: 1,796 diodes, 1,476 at memory inputs (21 to 56 um from their pins, centre to centre, in r21's final database) and 320 at gates (3 to 29 um); the router's antenna repair added 270 more of its own. They go in before global routing. After the global route stage's repairs 37 diodes, and after the routing ECO's hold repair 85, were on the other side of a new buffer and went back onto their pin's net; the flow stops if any pin is left without its diode.
* A trial of that flow alone (commit 8663aec, outside the build, from the clock-tree database of the rebuilt release 1.3) left one net in the GDS over the limit: ``u_hl2`` ``A_BIST_DIN[11]``, 208.0 at Metal2. The pin lay on the route from its fanout buffer to two buffers 190 um south, 199 um of Metal2 along the halo that joined the diode and the driver only through Metal3 (router's ratio 198.3, the memory's own 9.4).
* ``flow/psi_core/eco_antenna.tcl``, after the routing ECO, computes that sum for each memory input and gives each one above 80% of the limit (``PSI_MEMORY_ANTENNA_SHARE``) a buffer beside its diode, which then drives only the pin and the diode, and routes the nets again. In r21 it buffered ``u_hl2`` ``A_BIST_DIN[11]`` (103.9%); afterwards the worst memory input was ``u_pm0`` ``A_BIST_ADDR[5]`` at 69.9% and the next at 54.9%.

With the diodes, nets into the memories carry up to ten loads where five are diodes. ``signoff``'s fanout item leaves antenna diodes aside, as it did for the router's own diodes before.

How it ran
----------

* 00:43: ``make chip NUM_CORES=8`` in a fresh clone of commit 32a3458 with an empty build folder. Status 0 after 57 minutes.
* 01:32 and 01:43: ``make antenna`` at commit 32a3458, with absolute output folders, on the partition's and the chip's final GDS, beside the build; both passed, the chip's on the GDS of ``make chip``, which ``make signoff`` wrote again.
* 01:49: ``make signoff NUM_CORES=8 SIGNOFF_CORES=12`` in the same clone. Both recorded sign-off runs ended ``SIGNOFF PASS``, the timed memory test and the other project checks passed, and two project checks failed on faults of the checks themselves: ``antenna`` could not write its report, since KLayout read the relative report path from the layout's folder and still ended with status 0, and ``sram-check`` took the diode beside each memory capture flip-flop for a load other than a flip-flop. The target failed after 146 minutes for those two.
* 02:36: the clone brought forward to commit 6f387a5 (the antenna check's paths) and 1c87bb4 (the SRAM path check's diodes), which change no input of the layout; ``make antenna`` and ``make sram-check`` run again by hand on the same databases: both passed.
* 03:44: the partition's release bars (``signoff run signoff/psi_core.toml -j 6 --release --out build/signoff/release/psi_core``) beside the chip's sign-off: ``SIGNOFF PASS psi_core: 30 passed``, ``record`` 24 of 24, after 26 minutes.
* 04:17: the chip's release bars (``signoff run signoff/psi_chip.toml -j 12 --release --out build/signoff/release/psi_chip``): ``SIGNOFF PASS psi_chip: 31 passed``, ``record`` 24 of 24, DRC 1,868 s, after 31 minutes.
* 04:17: ``make handoff HANDOFF_RUN=r21`` in the same clone, brought forward to commit 3b766ce, which records r21's figures in ``runs/signoff.csv`` and changes only that file and the pictures: passed in 112 seconds, 155 files, 23 read-back sessions, none failed, and a manifest naming 3b766ce with the tree clean.

Sign-off of the partition, r21
------------------------------

``signoff run signoff/psi_core.toml -j 12 --record`` in ``make signoff``, on r21's final partition database, from 01:57 to 03:42:

::

  PASS  lock, design, size, structure, bench (16 of 16), equiv, crossings, parasitics, placement,
        electrical (28 of 28), slack (60 of 60), antenna, corners, coverage, constrained, clocks,
        exceptions, sdc, grid, routing, macros, power, gatesim (24 of 24), mutants, ir, rtl,
        lvs (11 of 11)
  PASS  drc          3 of 3 items passed, 6299 s  (the kit's memories as black boxes, density not checked)
  PASS  goals
  figures: synth_cells=49849 cell_area_um2=7.8352e+05 wire_length_um=2.1228e+06 power_mw=35.98
           setup_slack_ns=0.39273 hold_slack_ns=0.087613 timed_endpoints=42940
  SIGNOFF PASS psi_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its 22 figures replaced r20's rows of ``psi_core`` in ``runs/signoff.csv``. The cell area grew by 10,550 um2 over r20 (the 1,796 diodes take 9,776 um2 of it). The worst setup path is r20's, from ``u_frame.aligned`` to ``u_frame.period1[7]`` (+0.393 ns against +0.413 ns). The worst hold is +0.088 ns at the fast corner, on a scan path into ``u_peak.previous_x[6]``. The electrical items count the diodes as capacitance and not as fanout; the worst fanout is 5, at two fanout buffers of the memories' test data, whose nets also carry the diodes of the memory pins that they drive. The worst slew is at ``u_pm0``'s ``A_ADDR[5]``, 0.518 ns against 0.595 ns at the slow corner. Coverage is 99.79% of lines and 99.12% of branches, and the mutant item caught 27 of 30 and 19 of 20 with r20's four survivors (16, 17, 24 and 95).

Sign-off of the chip, r21
-------------------------

``signoff run signoff/psi_chip.toml -j 12 --record`` in ``make signoff``, after the partition's run, on r21's chip database and the partition's views, from 03:42 to 04:14:

::

  PASS  lock, size, structure, equiv, crossings, rtl, parasitics, slack (36 of 36),
        electrical (28 of 28), corners, antenna, placement, clocks, constrained, grid, sdc,
        exceptions, bench (16 of 16), macros, design, power, gatesim (24 of 24), ir, coverage,
        routing, lvs (22 of 22), mutants
  PASS  drc          3 of 3 items passed, 1941 s
  PASS  levels, goals (4 of 4)
  figures: die_area_um2=6.2001e+06 power_mw=42.158 setup_slack_ns=0.82542 hold_slack_ns=0.32313
  SIGNOFF PASS psi_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

Its 22 figures replaced r20's rows of ``psi_chip`` in ``runs/signoff.csv``. The chip's mutant item caught 26 of 30 in the draw from all logic and 19 of 20 in the draw from control logic, with 3 more found equivalent and 1 set aside by ``signoff``'s rule, and listed r20's five survivors (2, 10, 11, 20 and 99), which were not analysed in this run and got no new test.

Project checks, r21
-------------------

=====================  =================================================================================
check                  r21
=====================  =================================================================================
reset-x                0 of 110 control outputs unknown after reset
scan-shift             8 chains of 681 and 682 flip-flops (spread 0.15%), flush without error
sram-check             least read slack 1.557 ns (``u_hl0``), write slack at least 6.261 ns
utilization            52.5% after placement
flat-timing            setup +0.359 ns slow, +0.919 ns fast; hold +0.201 ns slow, +0.094 ns fast;
                       insertion 3.291 ns slow, 1.397 ns fast; skew 0.450 ns slow, 0.164 ns fast;
                       result window +0.523 ns slow, +0.919 ns fast
idle-power             5.01% (2.183 mW idle, 43.551 mW under load, typical corner); 5.04% slow
clock-gates            20 gates, no shared buffer, root gates at most 3 levels down, 15 antenna diodes
                       on clock nets (the memories' clock inputs now have theirs)
antenna                no gate over the limit: partition 848 s, chip 1,604 s (commit 6f387a5)
result routes          911.98 um, spread 4.2 um and 2.68 ps (in ``make chip``)
current-density        9.26% of the DC limit at the worst partition segment, 30.23% at the chip's
mbist-timed            pass at both corners: 46,624 instances annotated, none left, no SRAM timing
                       violation; ``mbist`` 62,223 and ``mbist_fault`` 62,933 core cycles, 2,787 to
                       3,140 s a run
long-frame             RTL unchanged; passed in ``make ci``
=====================  =================================================================================

Not run, or open
----------------

* The antenna check judges the limit of 200 at every gate. The flow's own step in front of it, ``eco_antenna.tcl``, estimates each memory input's ratio from the router's check and the memory's LEF; on release 1.3's layout this estimate stayed within 0.4 of the GDS at the nine failing inputs, and it is checked only for memory inputs. Gates that a memory output drives rely on their diodes and on the router's own antenna repair, and the GDS check found none over the limit.
* The chip's five surviving mutants and the partition's four (16, 17, 24 and 95): as in r20, not analysed or reasoned only, no better test written.
* The open items of the bench and the model listed in runs/r20_release_1_3.rst stand, since release 1.4's RTL and bench are release 1.3's.
* The kit's density deck was not run on r21's GDS.
