r08: the result domain's test clock and the chip's fill on the drawing grid
===========================================================================

r08 is r07 with changes after routing at both levels and new partition views, taken from what r07's sign-off runs reported. The RTL, the outline, placement, the clock tree and the routing up to the hold ECO are those of r07.

Partition: the test clock of the result domain
----------------------------------------------

r07's whole run of ``signoff`` failed ``clocks`` in ``shift``::

  port_skew/shift/slow_1p08V_125C/core_clk fail 1.7917 ns (at most 1.2), u_tx.res_data_func[0]$_DFF_PN0_/CLK at 4.471, mean 2.679; 12 of 5359 port registers over

In ``shift`` the result domain's twelve flip-flops take ``core_clk`` through the A1 inputs of the three result clock multiplexers (``u_tx.u_res_clk_mux``, ``u_tx.u_res_clkn_mux``, ``u_res_clk_mux_out``). The clock path in ``sta`` showed 21 delay buffers of the tree builder (``delaybuf_50`` to ``delaybuf_70``) between the leaf buffer ``clkbuf_leaf_0_core_clk`` and those inputs. The tree builder had balanced the multiplexer pins as if they were flip-flops, so the multiplexer and the result tree came on top of a fully balanced latency.

The fix is a second step of the routed database's ECO (``flow/psi_core/eco_test_clock.tcl``, after the hold ECO in ``flow/psi_core/post_route.tcl``). It takes the chain off from the multiplexers' end, keeps its first ``PSI_TEST_CLOCK_KEEP`` = 5 buffers, joins the multiplexer inputs to the fifth buffer's net and routes that net again::

  test clock: A1 at 4.175 ns behind 21 delay buffers, 2.031 ns above them
  test clock: 16 delay buffers removed, A1 on delaynet_54_core_clk
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.

A first try removed all 21 buffers. ``signoff --only slack,clocks`` then passed the port skew (0.53 ns, the result domain early) but failed hold in ``shift`` at the fast corner::

  hold/shift/fast_1p32V_m40C: -0.00586 ns (at least 0), u_tx.ready_sample$_DFF_PN0_/Q to u_tx.offer_beat[2]$_DFFE_PN0P_/D; 2 of 16849 endpoints miss

so five buffers stay. The step was applied to r07's saved ``5_2_route.odb`` in a session that loads it as the detailed routing stage does, and the stages after it ran again from there. ``make`` runs the same step in the routing stage's hook.

Partition: the rtl check
------------------------

r07's ``rtl`` check found 30 registers of the CORDIC angle and phase path whose next state differed from the RTL's, all fed by six registers of the RTL that have no partner in the netlist (``u_tilt.fit[0]`` and five bits of the CORDIC angle). Synthesis removes those six as constant after reset. They are listed under ``[[retimed]]`` in ``signoff/psi_core.toml``; what they feed then rests on the check's random runs, and ``signoff --only rtl`` passes.

Chip: fill on the drawing grid
------------------------------

r07's whole run of the chip was stopped after more than two hours in the kit's DRC deck. Its back-end tables had finished, with 2,032,937 markers, almost all of them the project's own metal fill::

  metal3_filler_Offgrid 651940, metal4_filler_Offgrid 580468, metal5_filler_Offgrid 779932, metal1_filler_Offgrid 14760
  metal1_pin_Offgrid 5120, Pad.fR_M2 to Pad.fR_TM2 717 (noted by signoff, not counted)

and the density table one::

  M4Fil.h: window (800,800) - (1600,1600), ratio_percent 24.931, limit_percent 25.000 (min)

The fill took its origins from the free space around the kit's pad and memory cells, whose shapes lie off the 5 nm grid, and from the seal ring's 45 degree corners. ``flow/psi_chip/fill.py`` now keeps every piece 5 nm inside the free space and 10 nm further from its neighbours, moves each placement down onto the grid (30,840 of them), and stops if an array step is off the grid. Over the partition, Metal4 fill keeps 0.42 um between pieces instead of 1 um. The script also stops with an error now where it stopped silently before: KLayout takes ``sys.exit`` with a message as success.

The kit's density deck on the new fill (run by hand on r07's chip) reports no violation: Metal4 55.95% globally (60% at most), Metal1 to Metal5 between 49.4% and 56.6%.

The ``metal1_pin_Offgrid`` markers lie in the kit's memory cells (Metal1 pin shapes of ``RM_IHPSG13_1P_BLDRV`` at 1 nm offsets). The partition's run holds the kit's memories as black boxes, the chip's run checks them inside the partition's GDS.

Results
-------

The partition's whole run of ``signoff`` on r08 took 90 minutes on 6 threads (83 of them in the kit's DRC deck) and ended ``SIGNOFF PASS psi_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record``. It ran with the bench as it was before the same-edge assertion was added; ``signoff --only bench,gatesim`` with the assertion then passed 15 of 15 and 22 of 22.

==========================================  =================  =================
figure                                      r07                r08
==========================================  =================  =================
``signoff`` verdict, psi_core               FAIL (4 checks)    PASS
port skew in ``shift``, slow                1.79 ns            0.24 ns (limit 1.2)
worst setup slack, 3 modes x 3 corners      +0.358 ns          +0.359 ns
worst hold slack, 3 modes x 3 corners       +0.035 ns          +0.036 ns
worst hold slack in ``shift``, fast         not read           +0.036 ns
power, typical                              59.7 mW            59.4 mW
least SRAM read slack, slow                 1.63 ns            1.63 ns
scan chains                                 669 and 670        669 and 670
flat setup slack, slow / fast               +0.576 / +0.837    +0.585 / +0.838 ns
flat hold slack, slow / fast                +0.084 / +0.051    +0.084 / +0.051 ns
core clock insertion from the pad, slow     3.076 ns           3.081 ns (limit 3.5)
core clock skew over both levels, slow      0.442 ns           0.445 ns (limit 0.6)
idle standard-cell power                    25.8%              25.49% (limit 15%)
==========================================  =================  =================

In the idle window (typical corner) the clock network takes 10.26 mW (58.8% of 17.46 mW, 1.18 mW of it in the tree builder's 64 delay buffers) and the flip-flops 7.16 mW (41.0%), read with ``report_power`` on the idle window's activity.

Chip: result-port arcs in the partition's views
-----------------------------------------------

With the partition signed off, a first whole run of the chip (on the views as ``write_timing_model`` wrote them) passed LVS inside the partition and ``levels``, and failed where r07's had::

  output_setup/func/slow_1p08V_125C: -16.965 ns (at least 0), u_core/res_data[0] to res_data[0]; 8 of 8 endpoints miss
  clock/func: 1 register clock pins have no clock: u_core/res_clk
  endpoints/func: 1 endpoints are unconstrained: res_valid
  unlisted/func: 1 crossings with no [[crossing]] entry: u_core.res_valid (asynchronous) to res_valid (core_clk)

The views had no arc for ``res_valid``, only the scan path's arcs from ``core_clk`` for ``res_data``, and arcs of ``res_clk`` to itself. ``make psi_core-views`` now measures the result port on the partition's final database in one OpenROAD session for each corner (``flow/abstract/result_arcs.tcl``) and writes the arcs into each view (``flow/abstract/result_arcs.py``): ``res_clk`` from the rising ``core_clk`` edge (5.62 ns at the slow corner into 1 fF), the data outputs from the falling ``res_clk`` edge at the pin, against the clock's slew and their own load, and setup and hold for ``res_ready`` against the rising edge, each under its ``test_mode`` condition, which OpenSTA was seen to honour with case analysis on a small example first. ``flow/psi_chip/constraints/psi_chip_views.sdc`` defines ``res_clk_pin`` on the partition's pin with the same-edge multicycles, and ``psi_chip_views_shift.sdc`` states ``res_valid`` low in scan. ``signoff --only slack,constrained,crossings`` then passed at the chip with a worst setup slack of +0.858 ns.

The same run's DRC, with the partition now a black box, took 21 minutes and found one rule broken outside the partition::

  rule/GFil.j: 6420 of 'Min. GatPoly:filler extension over Activ:filler (end cap) = 0.18' at (1847.10, 2145.00) in psi_chip ...

The project's GatPoly fill bars stood on a grid of their own and met the Activ squares' top and bottom edges. The bars are now drawn in the Activ fill cell, two to a square within its height and 0.2 um beyond its sides; the kit's extra deck on a small example flags a bar that ends on a square's edge and passes the new cell.

The chip was built again around the new views (``make chip``'s stages, with the new fill) and run whole:

::

  SIGNOFF PASS psi_chip: 30 passed; not applicable: frozen, rebuilt, faults, record

==========================================  =================  =================
figure                                      r07                r08
==========================================  =================  =================
``signoff`` verdict, psi_chip               no verdict         PASS
chip DRC, kit's deck with extra rules       not finished       pass, 22 minutes
result pads, output setup, slow / fast      -16.97 ns          +0.858 / +0.949 ns
result pads, output hold, worst             not judged         +0.733 ns
chip power, typical                         65.9 mW            65.5 mW
chip static drop, VDD                       0.26%              0.26%
current density, chip / partition           not judged / 17.2% 49.9% / 16.9%
==========================================  =================  =================

The chip's whole run took 35 minutes on 6 threads. A first whole run on the r07 views (before the result arcs and the fill cell) ended ``SIGNOFF FAIL`` on ``rule/GFil.j`` alone, with the three result-port items open on the pending list, which have since gone from it.
