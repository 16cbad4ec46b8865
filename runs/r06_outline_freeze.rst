r06: the frozen outline, memories clocked early and a hold ECO after routing
============================================================================

The RTL was frozen after r05, and the partition's outline was set from its placed area in r04: 709,472 um2 of standard cells after placement repair and 769,187 um2 of memories give 52.0% of a core of 1686.24 x 1685.88 um, in whole sites and rows. Three other changes went into the same run.

* The tree builder balances each gated clock's memory branch against its register branch with a chain of delay buffers, so in r05 the memories were clocked 0.27 ns after the flip-flops that write them. ``flow/psi_core/macro_clock.tcl`` now takes buffers off each chain after the tree until the memories lead the median flip-flop behind the same gate by up to 0.4 ns. It removed 7, 6 and 5 buffers and left leads of 0.35, 0.42 and 0.27 ns, where the chains ran out.
* ``CTS_BUF_DISTANCE`` went from 100 to 200 um. On the r05 placement this moved the flip-flops' latency range from 2.58 to 3.17 ns to 2.34 to 2.88 ns (placement parasitics).
* ``flow/psi_core/eco_hold.tcl`` runs after detailed routing and antenna repair. It extracts the routed database, puts delay cells in front of every endpoint with less than 0.1 ns of hold slack where setup can pay for them, and routes only the nets of the new cells again.

The first attempt stopped in the ECO on a property name (``min_slack`` for ``slack_min``) after 20 minutes of routing, and was run again with the fix.

::

  memory clock u_cg_filter.u_cell: 7 delay buffers removed, memories at 2.128 ns, median flip-flop at 2.477 ns
  worst slack min -0.575
  hold repair: 190 endpoints, 24 left for lack of setup slack
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 5 net violations.

The 24 endpoints left are all in the result clock's domain, where the flow's two-corner session gives ``res_clk_int`` the slow corner's latency at the fast corner too. Timed one corner at a time, by ``signoff``, they hold.

Results
-------

The whole ``signoff run signoff/psi_core.toml`` was run on this database.

==========================================  ================================================
figure                                      r06
==========================================  ================================================
utilization after placement                 52.0% (1,478,690 um2)
global routing overflow                     0
detailed routing violations (router)        0
setup and hold, 3 modes x 3 corners         all met (``slack`` 60 of 60)
least SRAM read slack, slow, extracted      1.50 ns (``u_pm0``), was 0.90 ns after the tree in r04
scan chains                                 669 and 670 flip-flops, spread 0.15%
idle standard-cell power                    25.7% of full load (limit 15%)
==========================================  ================================================

``signoff`` failed on these items:

* ``antenna``: 5 nets, two of them nets that the ECO added. The ECO routed without repairing antennas.
* ``routing``: 9,681 minimum-area markers on Metal2 to Metal4 and 11 Metal2 spacing markers. The ECO ran ``extract_parasitics`` in the routing session, which drops the router's patches from the database (sign-off's note: "extract_parasitics drops them, so write the database and the DEF before it").
* ``electrical``: five pins over the 300 fF capacitance limit (``_68355_/Y`` at 363 fF) on extracted parasitics, and ``clkbuf_0_mbist_clk`` driving 32 loads against the fanout limit of 8. The second came with ``CTS_BUF_DISTANCE = 200``, which built the memory test clock's root with one buffer for 32 branches (4 at 100 um).
* ``clocks``: in ``shift`` the twelve result-domain flip-flops are clocked 1.70 ns after the mean through the result clock multiplexers' test inputs (limit 1.2 ns).
* ``gatesim``: the ``resets`` run from the all-ones start, where the SRAM model's port-change rule fires at the first functional access after reset. ``A_BIST_EN`` was cleared by the asynchronous reset while the memory clocks were gated off, so the last clock edge that the model saw had the power-up value.
* ``rtl``: 30 registers of the CORDIC angle path in ``psi_phase`` (``ph_phase``, ``rotation[8].stage.z_q``) were not matched to the netlist, and 8 were undecided. ``equiv`` between the synthesized and the final netlists passed, and every bench run passes on both netlists.

Fixes for r07: the extraction of the ECO runs in a session of its own on a copy of the database, the ECO repairs capacitance with ``repair_design`` before the hold cells and repairs antennas after its routing, ``CAP_MARGIN = 20`` for the flow's own repair, and ``CTS_BUF_DISTANCE`` back to 100 um. The port skew in ``shift``, the all-ones reset run, the unmatched registers and the idle power need changes that were not made here.
