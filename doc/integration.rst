Cobh-PSI integration notes
==========================

``psi_core`` holds every unit of Cobh-PSI, the seven SRAMs, the scan chains and the memory test. It is hardened on its own and placed by ``psi_chip``, which adds only the pad ring, the core ring and the wiring between them. The partition's ports carry the names of the chip's pads one to one, with no test port at the boundary (Cobh-PSI interface, Ports).

Views
-----

============  ==================================================================  ========================
view          files                                                               written by
============  ==================================================================  ========================
abstract      ``psi_core.lef``                                                    ``make psi_core-views``
timing model  ``psi_core_slow.lib``, ``psi_core_typ.lib``, ``psi_core_fast.lib``  ``make psi_core-views``
netlist       ``6_final.v``                                                       ``make final``
parasitics    ``6_final.spef``                                                    ``make final``
layout        ``6_final.gds``                                                     ``make final``
constraints   one set for each mode, under ``flow/psi_core/constraints``          committed
============  ==================================================================  ========================

``make final`` takes the partition through OpenROAD-flow-scripts to its routed and filled database, and writes the netlist, the parasitics and the GDS, with the SRAM layouts merged in, to the results of the flow variant that ``PSI_CORE_VARIANT`` names (``base`` unless set). ``make psi_core-views`` then writes the abstract and one timing model for each corner, each corner in an OpenROAD session of its own, from the stage that ``PSI_CORE_ABSTRACT_SOURCE`` names (``6_final`` unless set, while ``make chip-floorplan`` uses the clock-tree stage). It copies them to the views folder, from which the chip's flow reads them through ``CORE_LEF`` and ``CORE_LIBS``. The chip's flow takes the partition's GDS from the same variant through ``CORE_GDS``.

The timing models are written with the flow's own constraints and parasitics. They carry the partition's clock insertion delays and the setup and hold arcs of the pixel inputs. ``write_timing_model`` writes no arc for outputs launched by a clock generated inside the block, so the result port's arcs are measured in a further OpenROAD session for each corner on the same database (``flow/abstract/result_arcs.tcl``, without derates or uncertainty, as the models are written) and written into each model (``flow/abstract/result_arcs.py``, which stops on incomplete measures or a model that has them already):

=================  =========================================================================  =================
pin                arc                                                                        with
=================  =========================================================================  =================
``res_clk``        from the rising ``core_clk`` edge, against the pin's load                  ``test_mode`` = 0
``res_clk``        from ``core_clk`` through the test multiplexer, against the pin's load     ``test_mode`` = 1
``res_data``       from the falling ``res_clk`` edge at the pin, against ``res_clk``'s slew   ``test_mode`` = 0
                   and the pin's load
``res_valid``      as ``res_data``                                                            ``test_mode`` = 0
``res_ready``      setup and hold against the rising ``res_clk`` edge at the pin              ``test_mode`` = 0
=================  =========================================================================  =================

The slews of ``res_clk`` at the seven loads index the tables against ``res_clk``. Below about 0.05 pF its driver gives the same slew and delay at every load, so rows of equal slew are written once, and ``result_arcs.py`` stops where rows of equal slew differ in delay by more than 1 ps, since a Liberty index must increase.

The arcs that ``write_timing_model`` gives ``res_data`` are those of the scan outputs and hold with ``test_mode`` = 1 only. At the chip, ``flow/psi_chip/constraints/psi_chip_views.sdc`` defines ``res_clk_pin`` on the partition's ``res_clk`` pin and checks the outputs against the falling ``res_clk`` edge at the pad that the same edge of ``res_clk_pin`` makes, and ``psi_chip_views_shift.sdc`` states that ``res_valid`` is low in scan. Sign-off reads these with the chip's own constraints, while the flat timing reads the partition's clocks instead (``flow/flat``). The ``res_data`` arcs depend on the slew of ``res_clk`` at the partition's pin, which the top's load sets, so the delay between clock and data at the pins follows the top's routes as it does in the flat timing.

The flow's SPEF is one extraction with the kit's nominal RC rules, and the flat timing over both levels (``make flat-timing``) reads it at both corners with each level's netlist written from its final database. Sign-off extracts each level again for each corner, with maximum RC at the slow corner and minimum RC at the fast one.

Placement and pins
------------------

The partition is placed unrotated at the centre of the die, with its origin on a 3.36 um grid so that its routing tracks continue those of the top. An 80 um ring channel separates it from the pad cells on every side. The abstract obstructs Metal1 to TopMetal1 over the whole outline, so no signal of the top crosses the partition. The flow's abstract bloats each obstruction 0.63 um beyond the outline, which buries the south pins, so ``make psi_core-views`` cuts the obstructions above Metal1 back to the outline (``flow/psi_core/abstract_fix.tcl``). The outline is that of the partition's flow settings (``DIE_AREA``), derived in Cobh-PSI plan, Floorplan.

=====================  =====  ======  =====  ============================================================================================================================
pins                   edge   layer   pitch  order
=====================  =====  ======  =====  ============================================================================================================================
pixel port             west   Metal3  15 um  from the south, ``pix_data[0]`` to ``pix_data[15]``, ``pix_valid``, ``pix_clk``, ``pix_packet``, ``pix_data[16]`` to ``pix_data[31]``
result port            east   Metal3  8 um   from the south, ``res_ready``, ``res_data[0]`` to ``res_data[3]``, ``res_clk``, ``res_valid``, ``res_data[4]`` to ``res_data[7]``
clock, reset and test  south  Metal2  10 um  from the west, ``core_clk``, ``rst_n``, ``scan_en``, ``test_mode``
=====================  =====  ======  =====  ============================================================================================================================

The pixel pins are centred between ``u_pm1`` and ``u_pm0``, the result pins between ``u_hl3`` and ``u_uw``, and the south pins between ``u_pm1`` and ``u_hl0``. Each row is in the order of its pads, so the routes from the pads need not cross. The pixel pads of the south and north edges are routed around the partition's corners to its west edge.

Keep-outs
---------

* The partition's abstract obstructs Metal1 to TopMetal1 over its whole outline. The top routes no signal over the partition and places no cell in it; its only metal there are the TopMetal2 straps of Supply, with their vias to the partition's TopMetal1 supply pins.
* The 80 um ring channel on every side of the partition holds the core ring, the antenna diodes beside the partition's pins, the top's fill and all routes between pins and pads. Nothing else is placed in it.
* Inside the partition each macro has a halo of 20 um without standard-cell rows (``PSI_MACRO_HALO``), and the macros lie flush with the partition's edges (Cobh-PSI plan, Floorplan). The antenna diodes of the macros' pins stand in the rows just outside the halos. These are the partition's own and need nothing of the top.

Supply
------

The partition's supply pins ``VDD`` and ``VSS`` are its vertical TopMetal1 straps, 2.2 um wide, which run over its full height. Over the logic they come in pairs on a 50.4 um pitch, and over the turned memories of the east column on a 20 um pitch. The top joins them only on TopMetal1. Its horizontal TopMetal2 straps, 16 um wide, cross the partition with one ``VDD`` and one ``VSS`` strap in each pad pitch and a via at every crossing of a pin of the same net. The straps end on the core ring of ``VDD`` and ``VSS`` in the ring channel, 20 um wide on TopMetal1 and TopMetal2, which is joined to the four ``VDD`` and four ``VSS`` pads. The static IR-drop limit is shared between the levels as given in Cobh-PSI plan, Power.

Clocks and port budgets
-----------------------

The clocks are those of Cobh-PSI plan, Clocks and resets. The partition's constraints give them these uncertainties in every mode that has them.

===============  ===============================================  ===================  ==================
clock            source                                           setup uncertainty    hold uncertainty
===============  ===============================================  ===================  ==================
``core_clk``     port ``core_clk``                                0.3 ns               0.05 ns
``pix_clk``      port ``pix_clk``, asynchronous to ``core_clk``   0.3 ns               0.05 ns
``res_clk_int``  divider inside ``psi_tx``                        0.3 ns               0.05 ns
``res_clk``      port ``res_clk``, ``res_clk_int`` inverted       0.05 ns              0.05 ns
===============  ===============================================  ===================  ==================

In ``func`` and ``mbist`` the port budgets count from the clock at the partition's pin, and they are the chip's budgets at its pads.

===========================================  =======================  ==========================================================================
ports                                        reference                budget at the partition's pins
===========================================  =======================  ==========================================================================
``pix_data``, ``pix_valid``, ``pix_packet``  rising ``pix_clk``       valid from 5.0 ns before to 1.5 ns after the edge
``res_ready``                                rising ``res_clk``       settles 8.0 ns after the edge and changes no earlier than the edge
``res_data``, ``res_valid``                  falling ``res_clk``      change within 1.5 ns of the falling edge made by the same ``res_clk_int`` edge
``rst_n``                                    none                     at most 8.695 ns to every flip-flop, no hold check
===========================================  =======================  ==========================================================================

In ``shift`` the budgets count from the mean arrival of ``core_clk`` at the partition's registers. The inputs ``pix_data``, ``pix_valid``, ``pix_packet``, ``res_ready`` and ``scan_en`` change between 1.5 ns and 5.0 ns after the rising edge, and the outputs ``res_data``, ``res_valid`` and ``res_clk`` settle within 35 ns of it. Every input is driven by a ``sg13g2_buf_4``, and every result pin carries 0.06 pF, the pad's input and the channel wiring, since the 8 pF board load is on the pads. Timing is derated by 5% early and late on cells and nets.

The timing models carry the partition's insertion delay of ``core_clk`` and ``pix_clk``, to which the top adds its pad and route. The limits on insertion delay and skew over both levels are in Cobh-PSI requirements, Targets.

Reset, modes and case analysis
------------------------------

``rst_n`` reaches the partition's pin from its pad with no synchroniser and no buffer tree of the top's. The partition releases it through one ``psi_reset_sync`` in each clock domain, and its minimum length is in Cobh-PSI interface, Resets. In test mode it reaches every flip-flop's reset directly (Cobh-PSI production test, Resets).

=========  =====================================================  =======================  ==================================================================
mode       partition constraints                                  chip constraints         case analysis
=========  =====================================================  =======================  ==================================================================
``func``   ``psi_core_func.sdc``                                  ``psi_chip_func.sdc``    ``test_mode`` = 0, ``scan_en`` = 0
``shift``  ``psi_core_shift.sdc``                                 ``psi_chip_shift.sdc``   ``test_mode`` = 1, ``scan_en`` free, ``core_clk`` at 40 ns alone
``mbist``  ``psi_core_func.sdc``, then ``psi_core_mbist.sdc``     ``psi_chip_func.sdc``    as ``func``, and the memory test controller's active flag at 1
=========  =====================================================  =======================  ==================================================================

``scan_en`` free in ``shift`` times shift and capture together. At the chip, ``mbist`` is timed with the functional constraints, because the controller's flag is inside the partition. The flow builds the partition with a constraint set of its own (``psi_core_flow.sdc``), in which ``test_mode`` and ``scan_en`` are free so that repair covers the shift paths too. The flow's SDC output and the timing models come from that set, which is not a sign-off mode.

Result port at the chip pins
----------------------------

At the chip, ``res_clk`` is a generated clock on its pad, ``core_clk`` divided by two and inverted. ``res_data`` and ``res_valid`` change within 1.5 ns of its falling edge into 8 pF, and ``res_ready`` settles 8.0 ns after its rising edge. Data and forwarded clock leave the partition on neighbouring pins through the same cell types and reach the board through ``sg13g2_IOPadOut16mA`` pads, the clock's among the data pads. The window at the pads is therefore the window at the partition's pins, less any difference between the top's route and pad for ``res_clk`` and those for each output. The 8 pF board load is beyond the output pad's Liberty limit, so the chip's sign-off configuration holds the pad's outer pin to the range of its delay tables, with the reason.

The pixel inputs take the chip's window at the partition's pins as well. Their pads are all of one type, so a route from a pad that is longer for the data than for ``pix_clk`` comes off the setup slack of the pixel inputs and a shorter one off their hold slack. The top's sign-off judges this through the arcs of the timing models.

What the top provides
---------------------

* The 80 um ring channel on every side of the partition, with the core ring, the rows of fill cells and all signal routes on Metal2 to Metal5.
* An antenna diode (``sg13g2_antennanp``) outside the partition beside each of its input pins, and one beside each pad input that a partition output drives. The pads' views carry no antenna areas, and the flow's abstract of the partition none either, so ``flow/psi_core/abstract_fix.tcl`` gives each partition input the gate area of ``sg13g2_buf_1``, the smallest gate behind any input. The chip's flow places the diodes before global routing.
* Routes of equal length and layers from the partition's pins to the pads of ``res_data[7:0]``, ``res_valid`` and ``res_clk``. The ten pads spread over a far longer stretch of the east edge than the ten pins, so the routes to the outer pads set the length of the rest.
* The TopMetal2 straps across the partition and the core ring described under Supply.

Hand-off views
--------------

``make handoff`` collects the views and reports of both levels into ``build/handoff`` from the databases that the whole sign-off runs of ``psi_core`` and ``psi_chip`` read. The run is named by ``HANDOFF_RUN``, and every input is taken from a make variable, so a flow variant or another sign-off folder can be handed off without a change to the scripts. Before anything is written, the final databases of both levels, the chip's GDS and the partition's views are compared with the checksums that each sign-off report recorded for its inputs. A file that sign-off did not read, or that has changed since, stops the hand-off, as does any missing input.

The chip's GDS is ``6_final.gds`` of the chip's flow, which carries the seal ring and the fill and is the file that the chip's sign-off configuration names. The parasitics are those that sign-off extracted for each corner. The constraints are the mode files that each level's sign-off configuration lists, joined in its order. Each set first sets ``::clock_tree_built``, so that the clocks are propagated, as they must be on the routed database.

=========  ====================  ===========  ===========
corner     Liberty of the kit    parasitics   file suffix
=========  ====================  ===========  ===========
slow       ``slow_1p08V_125C``   maximum RC   ``_slow``
typical    ``typ_1p20V_25C``     nominal RC   ``_typ``
fast       ``fast_1p32V_m40C``   minimum RC   ``_fast``
=========  ====================  ===========  ===========

The kit characterises the SRAM macros at -55 C for the fast corner, so the fast partition is linked with their ``fast_1p32V_m55C`` views.

Chip
~~~~

============================  ========================================================================
file                          content
============================  ========================================================================
``psi_chip.gds``              layout of the whole die with the partition, pads, seal ring and fill
``psi_chip.v``                netlist without supply pins, for timing
``psi_chip_pg.v``             netlist with supply pins, for layout versus schematic and power-aware use
``psi_chip_<corner>.spef``    parasitics of the top's wiring
``psi_chip_<mode>.sdc``       constraints of ``func``, ``shift`` and ``mbist``
``psi_chip.lef``              abstract of the die, with its pins on the bond pads
``psi_chip_<corner>.lib``     timing model of the die's pins
============================  ========================================================================

``psi_chip.v`` instantiates the partition as the module ``psi_core``, whose netlist is the partition's own. The netlist leaves out fill, pad fillers and corner cells, which carry no function, and also the supply pads and the bond pads, which have no signal to time. It keeps the antenna diodes, because the extracted parasitics run through their pins. ``psi_chip_pg.v`` keeps the supply pads and the bond pads as well. The chip's constraints time the partition through its views (``psi_chip_views.sdc``), so they are read with the partition's abstract and timing models and not with its netlist. Timing across both netlists follows the flat timing (``make flat-timing``), which reads the partition's own clocks.

The abstract and the timing models are written from the chip's final database, one OpenROAD session for each corner, with the corner's parasitics and the functional constraints (``write_abstract_lef`` and ``write_timing_model``). They serve a board or system that places the die as one block. They carry the functional arcs only, with ``test_mode`` and ``scan_en`` at 0, and include the delays of the pads, with load tables that reach beyond the 8 pF board load.

Partition
~~~~~~~~~

============================  ========================================================================
file                          content
============================  ========================================================================
``psi_core.lef``              abstract, as the chip's flow reads it (Views)
``psi_core_<corner>.lib``     timing model with the result port's arcs (Views)
``psi_core.v``                netlist without supply pins
``psi_core_pg.v``             netlist with supply pins
``psi_core_<corner>.spef``    parasitics
``psi_core_<mode>.sdc``       constraints of ``func``, ``shift`` and ``mbist``
============================  ========================================================================

The partition's layout is part of the chip's GDS and is not handed off alone. Its netlists are written from the final database and leave out only the fill cells, so the antenna diodes that the flow's own ``6_final.v`` omits are present.

Reports
~~~~~~~

============================  ===================================================================================
file or folder                content
============================  ===================================================================================
``reports/timing``            sign-off's setup, hold and electrical reports of each level by mode and corner,
                              the flat timing's reports and a table of the worst setup and hold slack
                              (``summary.tsv``)
``reports/ir``                static IR drop of both rails at both levels, and the current density of every
                              supply segment against the kit's DC limits
``reports/power``             idle against full-load power of the standard cells, and the workload's power at
                              sign-off
``reports/drc``               each DRC deck's markers by rule, with sign-off's verdict and count
``reports/lvs``               sign-off's layout versus schematic result
``reports/test``              the scan chains in shift order and Cobh-PSI production test
``reports/pads``              Cobh-PSI pads, Cobh-PSI bond diagram and its drawing
``reports/read_back.txt``     the result of reading back each view
============================  ===================================================================================

The current density is taken from a log of ``make current-density`` kept in ``build/current_density`` where one exists, and is otherwise computed by the same check on the sign-off runs' IR files. The reports are copied as the checks wrote them, and a failing figure among them is printed as a note and handed off unchanged. The DRC markers are listed as each deck wrote them, while sign-off counts only those outside the black boxes that its notes name.

Read-back
~~~~~~~~~

Every view is read back once, and the hand-off fails on any warning or error that is not accepted below, or on a session that ends early.

============================  ==================================================================================
view                          read back with
============================  ==================================================================================
LEF                           ``read_lef`` in OpenROAD after the kit's technology LEF
Liberty                       ``read_liberty`` in OpenSTA, one session a file
GDS                           KLayout, one top cell ``psi_chip`` that holds the seal ring, the fill and
                              ``psi_core``
netlist without supply pins   linked in OpenSTA to the cell and SRAM Liberty (``psi_core``), or in OpenROAD to
                              the cell, pad and partition views (``psi_chip``)
netlist with supply pins      linked in OpenROAD to the LEF views alone, since the cell Liberty has no supply
                              pins
constraints                   ``read_sdc`` of each mode on the linked netlist, one session a mode
parasitics                    ``read_spef`` of each corner on the linked netlist, one session a corner
============================  ==================================================================================

Three kinds of warning are accepted. OpenSTA warns at each timing group whose related pin is an output, and the result port's arcs are timed against ``res_clk`` where it leaves the block, so that warning is accepted only where the related pin is ``res_clk``. The kit's bond pad has no timing view. A netlist with supply pins that is linked to the LEF views alone finds no Liberty cell for any master.

A driver without parasitics is accepted only where no wire is drawn. These are the open outputs of ``psi_core`` (657, all of them outputs of the clock tree's dummy loads) and the chip ports whose bond pads lie on their pad cells' pins (50 in ``psi_chip``). A driver with loads and no parasitics fails the hand-off.

Manifest
~~~~~~~~

``MANIFEST.tsv`` lists every file of the hand-off with its size in bytes, its SHA-256 checksum, the run name, the commit of the checkout and whether the checkout had changes or untracked files. It is written last, and only when every step and every read-back has passed, so a folder without it is not a hand-off. ``make handoff`` prints ``FIGURE handoff_files`` with the number of files, and the read-back result of each view.

What the views leave out
------------------------

* The timing models of the partition are written from the flow's constraint set, with ``test_mode`` and ``scan_en`` free, and carry no power tables. Power is in the hand-off's power reports, not in the views.
* The chip's timing models carry the functional arcs only, with ``test_mode`` and ``scan_en`` at 0.
* The abstracts carry no antenna areas of their own; the partition's inputs carry the gate area of ``sg13g2_buf_1`` (What the top provides), and the top adds the diodes.
* The flow's ``6_final.v`` of the partition omits the antenna diodes; the hand-off's netlists include them, and leave out only fill.
* The memories are the kit's macros, black boxes to sign-off's LVS and DRC, and their layouts are merged from the kit into the partition's GDS.

Known limits
------------

* Scan capture does not test the enable logic of any clock gate, and neither scan nor the memory test exercises the macros' functional address, data and enable pins (Cobh-PSI production test).
* The flow's parasitics are one nominal extraction. The flat timing reads them at both corners; sign-off extracts each corner again with the kit's nominal rules scaled by 1.12 and 0.88, since the kit has no corner rules.
* The timed memory test evaluates the SRAM macros' setup and hold from the SDF by its own monitor, because Icarus 13 ignores ``$setuphold`` and the SDF's timing checks. The standard cells' setup and hold in that run are left to static timing at the same corners (Cobh-PSI production test, Timed memory test).
* The open items of both levels, if any, stand in the sign-off pending list (``signoff/pending``) with their best figure and cause. The figures of the release are in the README's table of targets.
