r07: a clean routed partition and the chip around it
====================================================

r07 took the fixes that r06's sign-off called for into the same RTL and outline.

* The hold ECO writes a copy of the routed database and extracts it in an OpenROAD session of its own (``flow/psi_core/eco_extract.tcl``), so the routing session keeps the router's minimum-area patches.
* Before the hold cells, the ECO runs ``repair_design`` on the extracted parasitics, and after its own routing it repairs antennas and routes again, up to three rounds.
* ``CAP_MARGIN = 20`` for the flow's design repair, and ``CTS_BUF_DISTANCE`` back to 100 um.

::

  memory clock u_cg_filter.u_cell: 7 delay buffers removed, memories at 2.302 ns, median flip-flop at 2.755 ns
  [INFO RSZ-0035] Found 18 fanout violations.
  [INFO RSZ-0038] Inserted 39 buffers in 18 nets.
  hold repair: 202 endpoints, 25 left for lack of setup slack
  [INFO ANT-0002] Found 5 net violations.
  [INFO ANT-0002] Found 0 net violations.

The flow took 35 minutes on 8 threads, 21 of them in detailed routing with the ECO.

A first GDS of r07 lost its vias. The flow variant's folders were renamed from ``r07`` to ``base`` after the run, and the merge that ``make final`` then ran again read a ``klayout.lyt`` whose technology LEF path still named ``r07`` ("Invalid via name: Via1_YY", sign-off ``lvs``: 598,439 shapes of the database missing from the GDS). The GDS was merged again with the path corrected, and the chip's GDS after it. Flow variants are not renamed any more.

The chip was built around the views of r07 (``make chip``): a die of 2,490 um, the result port routed with equal lengths (911 to 916 um, 2.7 ps of spread in wire delay), seal ring and fill.

Results
-------

==========================================  =================  =================
figure                                      r06                r07
==========================================  =================  =================
utilization after placement                 52.0%              52.0%
utilization after routing                   55.1%              55.4%
``signoff`` antenna                         5 nets             pass
``signoff`` routing markers                 9,692              0
``signoff`` capacitance and fanout          6 pins over        pass
``signoff`` slack, 3 modes x 3 corners      pass               pass
least SRAM read slack, slow                 1.50 ns            1.63 ns
flat setup slack, slow / fast               not run            +0.576 / +0.837 ns
flat hold slack, slow / fast                not run            +0.084 / +0.051 ns
core clock insertion from the pad, slow     not run            3.076 ns (limit 3.5)
core clock skew over both levels, slow      not run            0.442 ns (limit 0.6)
result window at the chip pins, slow/fast   not run            +0.576 / +0.837 ns
idle standard-cell power                    25.7%              25.8% (limit 15%)
==========================================  =================  =================

The whole ``signoff`` run of the partition took 95 minutes on 6 threads, most of it in the kit's DRC deck, and passed every check but ``clocks`` (port skew of the result registers in ``shift``, 1.79 ns against 1.2 ns), ``rtl`` (30 registers of the CORDIC angle path unmatched), ``gatesim`` (the SRAM model's false failure after reset, fixed since and passing 22 of 22 with ``--only gatesim``) and ``record`` (no recorded row yet). Its worst setup slack is +0.358 ns (``func``, slow) and its worst hold slack +0.035 ns (fast), with 59.7 mW at the typical corner and 0.065% of static drop.

The chip's whole run fails where the partition's timing views cannot model the forwarded result clock, and waits on the partition for LVS inside it. Its DRC had not finished after two hours. The items stand in ``signoff/pending``.
