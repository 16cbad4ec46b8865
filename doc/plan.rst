Cobh-PSI plan
=============

Cobh-PSI turns four-step phase-shifted interferogram pixels into defect records for an EUV mask-blank flatness inspector. Each pixel carries four 8-bit samples taken 90 degrees apart. The chip extracts wrapped phase and modulation, scores each pixel, unwraps the phase into an 18-bit height, removes each line's tilt, runs a separable 5-by-``FILTER_TAPS`` matched filter and sends the local peaks at or above a threshold as 48-bit records. It takes one pixel per core cycle at 115 MHz at the slow corner (1.08 V, 125 C) in IHP SG13G2.

This document is the specification. The ports, registers, packets and records are in Cobh-PSI interface, and the targets in Cobh-PSI requirements, Targets.

Levels
------

=========  ============  ==========================================================================
level      module        contents
=========  ============  ==========================================================================
top        ``psi_chip``  64 pads, seal ring, fill, the core power ring and the instance ``u_core``
partition  ``psi_core``  every unit, the seven SRAMs, scan and memory test
=========  ============  ==========================================================================

The partition's ports have the names of the chip's pads, so no test port is added at the boundary. ``psi_core`` is hardened first and abstracted for the top with one timing view for each corner, each written in a session of its own.

Units
-----

===============  ========================================================================================  ====================
unit             function                                                                                  macros
===============  ========================================================================================  ====================
``psi_rx``       pixel port capture in ``pix_clk``, receive FIFO, packet and pixel split in ``core_clk``
``psi_frame``    line alignment, pixel count, frame state, pass sequencing and the passes after frame end
``psi_cfg``      packet decode, registers and shadow copies, soft-reset timers, reply requests
``psi_phase``    CORDIC phase and modulation
``psi_quality``  3x3 window and score, one line behind the input                                           ``u_pm0``, ``u_pm1``
``psi_unwrap``   fringe order and 18-bit height, line sums                                                 ``u_uw``
``psi_tilt``     line fit removal, 16-bit residual
``psi_filter``   vertical 5-tap and horizontal ``FILTER_TAPS``-tap filter, amplitude                       ``u_hl0``-``u_hl3``
``psi_peak``     threshold, local peak, spacing rule, defect record
``psi_tx``       record queue, reply buffer, result clock divider, serialiser, result port
``psi_mbist``    March C- controller, with one ``psi_mbist_collar`` beside each macro                      all seven
===============  ========================================================================================  ====================

The wrappers are ``psi_sram_512x64`` and ``psi_sram_512x32`` (SRAM, ``A_DLY`` and the byte masks tied to 1), ``psi_clock_gate`` (``sg13g2_slgcp_1``), ``psi_clock_mux`` (``sg13g2_mux2_2``), ``psi_clock_buf`` (a kit clock buffer that names a clock pin), ``psi_sync`` (two flip-flops) and ``psi_reset_sync`` (asynchronous assertion, two-flip-flop release).

Size
~~~~

The requirements plan for about 31,000 cells. The RTL is larger: the flow's flat synthesis of runs r20 and r21 has 49,849 cells. At ``FILTER_TAPS`` = 5 the flow's flat synthesis of run r08 has 48,920 cells, of which the sign-off ``size`` check counts 38,245 logic cells, buffers and ties aside. The RTL with the clock gates of run r09 synthesizes to 48,230 cells. The flat netlist gives no split by unit, so the split below comes from a synthesis of the run r09 RTL with the hierarchy kept (``make psi_core-synth PSI_CORE_VARIANT=hier SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0``), which has 42,789 cells in all, buffers included. It buffers less than the flat synthesis, which buffers across the units' boundaries.

==================================  ======  =======
unit                                cells   share
==================================  ======  =======
``psi_filter``                      15,399  36.0%
``psi_phase``                       4,841   11.3%
``psi_quality``                     3,991   9.3%
``psi_rx`` with its FIFO            3,895   9.1%
``psi_unwrap``                      3,577   8.4%
``psi_tilt``                        3,253   7.6%
``psi_tx``                          2,386   5.6%
``psi_frame``                       1,421   3.3%
``psi_cfg``                         1,408   3.3%
``psi_mbist`` and its collars       1,405   3.3%
``psi_peak``                        1,097   2.6%
clock, reset, test and glue cells   116     0.3%
==================================  ======  =======

The estimate was low mainly in the filter, where each horizontal tap costs about 1,650 cells against about 1,000 planned (run r01), in the CORDIC of ``psi_phase``, in the quality window and in the receive FIFO, whose 16 words of 34 bits are flip-flops.

Frames and passes
-----------------

The pipeline works in passes. Every line received from the port starts a pass, and pass n carries the pixels of line n of the frame. A pass is a run of 1,024 pixel slots, pixel 0 first, and each unit works on the line that its position in the pipeline gives it.

==================  =============================  ==============================================
unit                line in pass n                 rows used
==================  =============================  ==============================================
``psi_phase``       n                              the received pixels
``psi_quality``     n - 1                          lines n - 2, n - 1 and n
``psi_unwrap``      n - 1                          line n - 1 and the unwrapped line n - 2
``psi_tilt``        n - 2                          the unwrapped line n - 2 read back from ``u_uw``
``psi_filter``      n - 4                          residual lines n - 6 to n - 2
``psi_peak``        n - 4
==================  =============================  ==============================================

So the record of a pixel in line c is produced in pass c + 4. Lines outside the frame are replaced by the nearest line of the frame. Line 0 is its own upper neighbour in the quality window and stands for lines -1 and -2 in the vertical filter, and its fringe orders are taken from the left, starting at order 0 at pixel 0. No stored line of an earlier frame or of power-up is read.

After the frame-end command the passes L + 1 to L + 4 follow the last line L with no received pixels. Their slots carry the positions only, and every row beyond line L is replaced by line L. ``psi_frame`` keeps the last four line periods, each the number of core cycles between the first pixels of two successive lines, and the passes replay them newest first: pass L + 1 starts one period of line L after the first pixel of line L, and each later pass one period of the line before after the pass before it, so pass L + p starts as long after line L as line L came after line L - p. The frame end advances the timer by one core cycle, so every pass starts one cycle earlier than that, which keeps the rounding of the measured times to the core cycle from making a pass record later than the latest within a frame. A frame of two to four lines uses its first period for the periods that it lacks, and a frame of one line the time from its first to its last pixel plus 16 cycles. A pass that repeats such a period waits it less one core cycle. Distinct periods telescope, so their roundings cancel, but a period rounded to the core cycle and waited k times would carry its rounding k times. Within such a pass pixel i is released at cycle floor(i * A / 1023) after the pass start, where A is the number of core cycles from the first to the last pixel of line L. A pass starts no earlier than 14 core cycles after the last slot of the line or pass before it, the least blanking of two received lines at 100 MHz, which ``psi_tilt`` needs to load its fit and ``psi_filter`` to emit its last pixels; after the last pass pixels are discarded for the same 14 cycles. The records of the last four lines therefore leave at the delay that they would have had within the frame, for line periods below 2^20 core cycles (9.1 ms) and a last line shorter than 2^16 core cycles (570 us) from its first to its last pixel, where the line timer and the line span saturate. When the blanking holds a pass back, as after a last line with a gap or a pause of ``pix_clk``, every later pass starts 14 cycles after the one before has ended, so the rounding of A adds up over the passes. Line numbers in the slots are 13 bits. From line 8188 on they run through 8188 to 8191 in turn, so the macros of ``psi_quality`` and ``psi_filter``, whose roles follow the low bits of the line, keep alternating, and the record's line field saturates at 4095. A receiver or transmitter reset that cuts a line also resets the pipeline, which drops the cut pass together with the candidate that ``psi_peak`` holds. Shadow settings are loaded only by passes of received lines.

Processing
----------

All arithmetic is two's complement. ``x >>> k`` is an arithmetic right shift (floor), and ``satN`` clamps to the signed N-bit range.

Phase and modulation
~~~~~~~~~~~~~~~~~~~~

``I = s0 - s2`` and ``Q = s3 - s1`` (9 bits). The CORDIC works on 16-bit ``x`` and ``y`` with 4 fractional bits and a 16-bit angle ``z`` in units of 2 pi / 65536, taken modulo 65536.

* Start. If ``I < 0`` then ``x = -I << 4``, ``y = -Q << 4``, ``z = 32768``, else ``x = I << 4``, ``y = Q << 4``, ``z = 0``.
* Iterations i = 0 to 11. If ``y >= 0`` then ``x += y >>> i``, ``y -= x >>> i``, ``z += A[i]``, else ``x -= y >>> i``, ``y += x >>> i``, ``z -= A[i]``, where both updates use the values from before the iteration.
* ``A`` = 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, that is round(atan(2^-i) * 65536 / (2 pi)).
* Phase ``p = ((z + 8) >> 4) mod 4096`` (12 bits). Modulation ``m = min(1023, x >> 4)`` (10 bits).

Quality score
~~~~~~~~~~~~~

The wrapped difference is ``wd(a, b) = ((a - b + 2048) mod 4096) - 2048``. For the centre pixel (c, x) the window takes rows c - 1, c and c + 1 and columns x - 1, x and x + 1, each clamped to the frame and to pixels 0 to 1023. ``G`` is the sum of ``|wd|`` over the six horizontal pairs (each row, columns x - 1 to x and x to x + 1) and the six vertical pairs (each column, rows c - 1 to c and c to c + 1), at most 24,576. The score is ``q = 16383`` when the centre modulation is below ``MOD_MIN``, else ``q = min(16383, G)``. A lower score is better.

Unwrapping
~~~~~~~~~~

The step from a reference phase is ``step(p, r) = -1`` if ``p - r > 2048``, ``+1`` if ``p - r < -2048``, else 0. The fringe order ``o`` is 6 bits, modulo 64, and the height is ``H = {o, p}`` (18 bits, signed). For line c with phases ``p(x)`` and scores ``q(x)``, and the unwrapped line c - 1 with heights ``H'(x)``, orders ``o'(x) = H'(x)[17:12]``, phases ``p'(x) = H'(x)[11:0]`` and scores ``q'(x)``:

* first line of the frame: ``o(0) = 0`` and ``o(x) = o(x-1) + step(p(x), p(x-1))``;
* other lines, pixel 0: ``o(0) = o'(0) + step(p(0), p'(0))``;
* other lines, pixel x > 0: if ``q(x-1) <= q'(x)`` then ``o(x) = o(x-1) + step(p(x), p(x-1))``, else ``o(x) = o'(x) + step(p(x), p'(x))``.

``u_uw`` keeps ``H`` and ``q`` of the line for the next one.

Tilt removal
~~~~~~~~~~~~

For a line with signed heights ``h(x)``: ``S0 = sum h(x)``, ``S1 = sum x * h(x)``, ``N = 2 * S1 - 1023 * S0`` and the slope ``B = (3 * N) >>> 13``, which is the least-squares slope with 16 fractional bits (1023 * 1024 * 1025 / 12 times 2 is 2^16 / 3 * 2^13 to within one part in a million). The fit with 17 fractional bits is ``F(x) = (S0 << 7) + B * (2x - 1023)`` when ``TILT_MODE`` is 0 and ``F(x) = S0 << 7`` when it is 1. The residual is ``r(x) = sat16(h(x) - ((F(x) + 65536) >>> 17))``.

Matched filter
~~~~~~~~~~~~~~

For centre line c, ``v(x) = sum over j = 0..4 of VCOEF[j] * r[c - 2 + j](x)`` with rows clamped to the frame, and ``v16(x) = sat16((v(x) + 64) >>> 7)``. With ``h = (FILTER_TAPS - 1) / 2``, ``f(x) = sum over i of HCOEF[i] * v16(x - h + i)`` with columns clamped to 0 to 1023, and the amplitude is ``a(x) = sat16(f(x) >>> AMP_SHIFT)``.

Peaks and spacing
~~~~~~~~~~~~~~~~~

Pixel x is a peak when ``a(x) >= THRESHOLD``, ``a(x) > a(x-1)`` and ``a(x) >= a(x+1)``, with ``a(-1) = a(1024) = -32768``. Because ``a(-1)`` is -32768, pixel 0 of a line whose amplitude is flat (``a(0) = a(1)``, such as 0 on a frame of equal pixels) is a peak whenever ``a(0)`` reaches ``THRESHOLD`` and is above -32768. A ``THRESHOLD`` of 0 or below therefore gives a record at pixel 0 of every such line. Peaks are taken in pixel order within a line. The first becomes the candidate. A later peak within 11 pixels of the candidate replaces it if its amplitude is larger, and is dropped otherwise. Either way one peak is suppressed and counted. The candidate is kept once 11 further pixels have passed without a replacement, or when the line ends. A kept peak becomes a defect record. Its ``suppressed`` field counts the peaks suppressed in the line, in pixel order, after the previous record of the line was kept. It therefore includes the peaks that were dropped while its own peak was the candidate, also those after its pixel (peaks of equal amplitude at pixels 100 and 105 give one record at pixel 100 with ``suppressed`` = 1). Kept peaks of one line are at least 12 pixels apart, and no peak within 11 pixels after a kept peak is larger. The spacing bounds the record rate at one per 12 pixels, which the result port sustains, and the hold takes the place of a queue wait in the latency budget.

Pipeline
--------

Each macro word holds two pixels, pixel 2a in bits 31:0 (or 15:0) and pixel 2a + 1 in bits 63:32 (or 31:16). ``u_pm0`` and ``u_pm1`` hold the phase (bits 11:0) and modulation (bits 21:12) of lines n - 1 and n - 2, swapping roles each pass. ``u_uw`` holds the height (bits 17:0) and score (bits 31:18) of the previous unwrapped line. ``u_hl0`` to ``u_hl3`` hold residual lines n - 6 to n - 3, rotating. At one pixel per cycle each macro is read on one cycle and written on the next, and a word is written a few words after its read, once both its pixels have passed the units between. Unused bits are written as 0.

The fringe-order update is the only one-cycle recurrence. The steps from the left and upper neighbours, the upper order plus its step and the score comparison are computed a cycle ahead, so the loop is a register, an add of -1, 0 or +1 and a 2:1 select.

The line sums need no multiplier: with the running sum ``T(x) = h(0) + ... + h(x)``, ``S1 = 1023 * T(1023) - (T(0) + ... + T(1022))``.

Latency budget
~~~~~~~~~~~~~~

A defect record must leave within four line periods plus 64 core cycles of its centre pixel. Four line periods are structural (the quality window, the tilt known at the end of a line, the lower half of the vertical filter). The rest is budgeted at a 100 MHz pixel clock.

==========================================================================  ============
part                                                                        core cycles
==========================================================================  ============
hold of 11 pixels, the right neighbour and the horizontal look-ahead h      17.3 (h = 3)
pins to the peak decision, through FIFO, pipeline and ``u_uw`` read-back    at most 28
start of the record at a result-clock edge                                  2
serialisation of six beats                                                  12
last launch to the pin edge                                                 1.5
margin                                                                      3.2
==========================================================================  ============

A record never waits behind another, because kept peaks are at least 12 pixels apart and a record takes 12 core cycles. A reply starts only while no record waits and no candidate is held, and ends within the 11-pixel hold of a new candidate. At ``FILTER_TAPS`` = 9 the look-ahead costs 1.2 cycles of the margin.

Result path
~~~~~~~~~~~

The record queue holds four records, the one being sent included, and the reply buffer four replies, which is also the limit on outstanding reads. Without back-pressure the queue never holds more than one record.

Clocks and resets
-----------------

=================  =====================================================  ==========
clock              source                                                 period
=================  =====================================================  ==========
``core_clk``       pad ``core_clk``                                       8.695 ns, 40 ns in scan shift
``pix_clk``        pad ``pix_clk``, asynchronous to ``core_clk``          10.0 ns
``res_clk_int``    divide-by-2 of ``core_clk``, on the ``psi_clock_buf``  17.39 ns
                   after the divider flip-flop
``res_clk``        generated clock on output port ``res_clk``             17.39 ns
=================  =====================================================  ==========

The result data registers launch on the rising edge of ``res_clk_int``. The forwarded clock is its complement, made by an inverter at the data registers' clock leaf and passed through the same cell types as the data: the test-mode multiplexer, the port buffer and a 16 mA pad among the data pads. The ``res_ready`` register samples on the falling edge of ``res_clk_int`` through an inverted clock, and the next rising edge launches the beat for edge n + 2. The output window is checked against the falling ``res_clk`` edge that the same ``res_clk_int`` edge produces (a multicycle of 0 for setup and -1 for hold), because the forwarded clock is the complement of ``res_clk_int`` taken at the data registers' own clock leaf, so data and clock always leave on one edge. The bench's ``same_edge_result`` assertion holds this in simulation: ``res_data`` and ``res_valid`` may change only within a quarter core period of a falling ``res_clk`` edge. In test mode ``psi_clock_mux`` instances replace ``pix_clk`` and both phases of ``res_clk_int`` by ``core_clk``, so every flip-flop is clocked on the rising edge of one clock during scan.

``rst_n`` is released through one ``psi_reset_sync`` in each clock domain. The soft resets are synchronous in the core and result clock domains. The receiver reset reaches the ``pix_clk`` side through that domain's ``psi_reset_sync``. In test mode every asynchronous reset is taken from ``rst_n`` through a multiplexer and the soft resets are held off, so no scan flip-flop can reset others during shift.

Clock gating
~~~~~~~~~~~~

Each unit from ``psi_phase`` to ``psi_peak``, and ``psi_mbist``, sits behind a root ``psi_clock_gate`` near the clock root. A unit's gate is enabled by the valid of the slots arriving from the unit before it, by its own busy (slots, records or line-end work in flight, and a few cycles after), and by the pipeline soft reset, so that the synchronous soft reset reaches a closed unit. The memory test holds open the gates of the units that own macros (``psi_quality``, ``psi_unwrap``, ``psi_filter``) for as long as it runs, and the gate of ``psi_mbist`` from the accepted start until its done or refused pulse has fallen, so the result registers of the memory test, which are in ``psi_mbist``, are written with the gate open. Inside ``psi_rx``, ``psi_frame``, ``psi_cfg`` and ``psi_tx`` the registers that change only on an event sit behind gates of their own, enabled by that event.

==================  =========================  ===================================================  ==========
unit                gate                       enable                                               registers
==================  =========================  ===================================================  ==========
``psi_rx``          ``u_cg_capture``           ``pix_valid`` at the pin (``pix_clk`` domain)        32
``psi_async_fifo``  ``u_cg_storage``           a write into the FIFO (``pix_clk`` domain)           544
``psi_rx``          ``u_cg_word``              a word leaves the FIFO                               64
``psi_cfg``         ``u_cg_request``           a packet arrives                                     31
``psi_cfg``         ``u_cg_bank``              a write to a shadow or coefficient register, reset   121
``psi_cfg``         ``u_cg_count``             an event or a write of a drop or suppression count,  48
                                               reset
``psi_frame``       ``u_cg_slot``              a slot is issued                                     60
``psi_frame``       ``u_cg_line``              the first or last pixel of a line                    36
``psi_frame``       ``u_cg_release``           a frame-end pass is being released                   27
``psi_frame``       ``u_cg_count``             a new frame or the end of a line, reset              44
``psi_tx``          ``u_cg_record``            a record is queued                                   188
``psi_tx``          ``u_cg_reply``             a reply is queued                                    116
``psi_tx``          ``u_cg_serial``            the core clock edges at which ``res_clk`` falls,     19
                                               reset
==================  =========================  ===================================================  ==========

Every enable is the condition under which the registers behind the gate load in the RTL, so no register takes a different value, except ``in_data`` of ``psi_rx``, which now holds its last valid beat instead of following ``pix_data``. The FIFO stores ``in_data`` only on the beat after a valid one, so no stored word differs. A gate over flip-flops with a reset is also open while that reset is asserted. The reset is asynchronous, so this changes nothing in silicon, but a simulation that starts with the reset already low clocks the reset values in too. Of the new gates only ``u_cg_serial`` has registers with a soft reset, the serialiser state that the transmitter reset clears, and its enable is the unconditional half-rate one, so the 16-cycle reset meets eight of its edges. The other soft resets clear only free-running registers, such as the FIFO pointers and the queue pointers, and the values behind the gates are qualified by those.

These flip-flops stay free-running, about 200 of them:

* the synchronisers of both FIFO pointers, the overflow toggle and the reset synchronisers, which must sample on every edge;
* the FIFO's binary and Gray pointers, the pixel port's valid, packet and gap-counter registers, and the received packet and pixel valid flags, which change on most beats;
* the registered decode of a packet in ``psi_cfg`` (one-cycle write and read pulses), the sticky status flags, the soft reset timers and the pending commands, which would need an enable as wide as their own logic;
* in ``psi_frame`` the alignment, pixel index, frame state, the slot valid and the one-cycle event pulses, and the line timer, which counts on every cycle until it saturates after 2^20 cycles, measures the line period and starts each frame-end pass;
* in ``psi_tx`` the divider that makes ``res_clk_int``, the queue pointers, the room and drop flags, and the result and ready registers on the result clock.

The test enable of every gate is ``scan_en`` or ``test_mode``, so in shift and capture every gated register is clocked on each edge, as behind the root gates. The memory test needs none of the new gates open: they guard no macro, and the registers behind them load on the same events during the memory test as outside it, such as the control write that starts it and the read that returns its result.

The tree builder balances a shallow gated subtree against the deeper ones with a chain of delay buffers in front of the gate. After the tree is built, the flow moves each such chain behind its gate, so the delay is quiet while the gate is closed (``gate_delay.tcl``), splits each clock net above the fanout limit of 8 (``clock_fanout.tcl``) and then balances the tree again (``clock_balance.tcl``). The tree builder's balance, in steps of whole delay buffers, left the gated subtrees' mean latencies up to 0.39 ns apart, and the memory capture flip-flops beside the south macros hang on long wires of 4-drive buffers. The balance step adds or removes buffers of each gate's own chain until its flip-flops' mean latency is nearest the median, makes a clock buffer above the latest flip-flops 16-drive where its own stage is slower than 0.3 ns, and puts the flip-flops of a clock net that are more than 0.3 ns earlier than the latest behind one more 4-drive buffer. The added buffers are behind the gates, where they are quiet in idle. With the pixel clock running and no valid pixels, the only switching is in the free-running flip-flops listed above, the serialiser behind ``u_cg_serial`` at half rate, the result clock and the clock tree above the gates.

Each enable reaches its gate from flip-flops of the same clock, or for ``u_cg_capture`` from the pixel port, and the gate cell's Liberty carries setup and hold on ``GATE``, so sign-off times every enable against the gate's own clock in every mode and corner. Because the test enable includes ``test_mode``, the gates are open in capture too, so capture does not test the enable logic of any gate. Stuck-at faults there are not covered by scan.

Modes
~~~~~

=========  ========================================  ======================================================
mode       clocks                                    case analysis
=========  ========================================  ======================================================
``func``   all four                                  ``test_mode`` = 0, ``scan_en`` = 0, memory test off
``shift``  ``core_clk`` at 40 ns                     ``test_mode`` = 1, ``scan_en`` free
``mbist``  as ``func``                               ``test_mode`` = 0, ``scan_en`` = 0, memory test on
=========  ========================================  ======================================================

Memory test and scan
--------------------

``psi_mbist`` runs March C- on all seven macros in parallel through their BIST ports, once with a solid background (every bit equal) and once with a column-stripe background (even bits equal to the written value, odd bits its complement). The elements are up(w0), up(r0, w1), up(r1, w0), down(r0, w1), down(r1, w0), up(r0), 10 operations per word, 10,240 in all, one a cycle. Macro i is ``u_pm0``, ``u_pm1``, ``u_uw``, ``u_hl0``, ``u_hl1``, ``u_hl2``, ``u_hl3`` for i = 0 to 6. Each collar drives ``A_BIST_DIN`` from the two pattern nets, takes its address and operation from a narrow bus, and compares the read data from the functional capture flip-flops into one fail flag, so no extra load sits on ``A_DOUT``. ``A_MEN`` and ``A_BIST_MEN`` are low for two cycles on each side of every change of ``A_BIST_EN``. The first failing address is that of the first read in time that fails in any macro.

Every flip-flop is a scan flip-flop. Eight chains, balanced within 5% of each other and ordered by placement, take their inputs from ``pix_data[7:0]`` and drive ``res_data[7:0]`` through the ``test_mode`` multiplexers. No chain ends on the first stage of a synchroniser.

Floorplan
---------

The outline of the partition was fixed at RTL freeze from the measured area. After placement, with scan flip-flops and the flow's buffering, the standard cells of the frozen RTL take 709,472 um2 and the seven macros 769,187 um2 (four of 784.48 by 191.34 um, three of 416.64 by 191.34 um). At 52% utilization that needs 2.84 mm2, and the core is 1686.24 by 1685.88 um, a whole number of 0.48 um sites and 3.78 um rows. The clock tree, hold repair and the ECO after routing take the utilization to about 55%. Data flows from west to east.

* North edge, west to east: ``u_pm0`` and ``u_uw``, pins facing south.
* South edge, west to east: ``u_pm1`` and ``u_hl0``, pins facing north.
* East edge, south to north: ``u_hl1``, ``u_hl2`` and ``u_hl3``, turned with their pins facing west.
* Receiver, CORDIC and quality unit at the west centre, unwrapper below ``u_uw``, tilt, filter and peak units in the east centre and the transmitter at the north-east.
* Macros are flush with the core edge and at least 40 um apart, with a 20 um halo. ``u_hl0`` stands 100 um from the east column, so that rows 60 um wide lie beside the lower pins of ``u_hl1``, which face that channel.
* The capture flip-flops of each macro's read data sit in the row just outside its halo, opposite their pins, because ``A_DOUT`` arrives about 6.5 ns into the 8.695 ns cycle at the slow corner.
* An antenna diode (``sg13g2_antennanp``) stands beside each macro input, in the rows just outside the halo, and beside each gate that a macro output drives, on the same net (1,796 in all). A macro's own metal behind an input adds up to 35% of the kit's antenna ratio (its LEF's ``ANTENNAMAXAREACAR``), which the router's antenna check leaves out, and a route can join a macro pin to its driver only on a metal above the pin's own. The flow places the diodes before global routing, puts each back onto its pin's net after every repair that puts a buffer in front of a pin, and stops if a pin is left without one. After the routing ECO, a macro input whose routed ratio by the router's check plus the macro's own exceeds 80% of the limit on a metal where no diode or driver protects it gets a buffer beside its diode that drives only the pin and the diode. ``make antenna`` judges the GDS of both levels.

The north row needs a core at least 2 x 784.48 + 40 = 1,609 um wide. The pixel port's pins are on the west edge in pad order, the result port's on the east edge between ``u_hl3`` and ``u_uw``, and ``core_clk``, ``rst_n``, ``scan_en`` and ``test_mode`` on the south edge.

The die is the partition plus an 80 um ring channel and the pad ring (180 um pads, 70 um bond pads, 70 um to the seal ring) on each side, rounded up so that the partition sits on the 3.36 um track grid and the pads stay centred, 2,490 um square.

Power
~~~~~

The partition's grid has Metal1 followpins, horizontal Metal5 straps across the core that cross the Metal4 supply pins of the four unturned macros, and vertical TopMetal1 straps that are its supply pins. Over the turned east column the TopMetal1 straps are denser (20 um pitch, with straps over the ``VDD!`` stripes by the pin edge), and a macro grid adds stacked vias from them down to the macros' horizontal Metal4 pins. A separate macro grid with straps of its own would cut the core grid's straps over the column, and the partition has no higher layer to join them again. The top has a core ring on TopMetal1 and TopMetal2 joined to the four ``VDD`` and four ``VSS`` pads, and TopMetal2 straps onto the partition's TopMetal1 pins. Signals use Metal1 to Metal5. The static IR-drop limit of 3% is shared as 2.0% in the partition and 1.0% at the top.
