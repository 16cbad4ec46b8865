Cobh-PSI production test
========================

``psi_chip`` is tested in two parts. A scan test covers the standard-cell logic of ``psi_core`` through eight scan chains at 25 MHz. A memory test runs March C- over the seven SRAMs at the core clock of 115 MHz, and it is started and read back in-band, by configuration packets on the pixel port and reply records on the result port. Both parts use only the functional pads and ``scan_en`` and ``test_mode``. Pad numbers are those of Cobh-PSI pads, Pad list.

Scan test
---------

Chains
~~~~~~

Every flip-flop of ``psi_core`` is a scan flip-flop, and ``scan_en`` drives the scan enable of each one. The flow stitches eight chains after global placement, in the order of placement. It sorts the flip-flops by height and splits them into eight bands of equal count, so chain 0 takes the southernmost band and chain 7 the northernmost. Within its band a chain runs from west to east in columns 40 um wide, up one column and down the next. No chain ends on the first stage of a synchroniser, whose output may be metastable.

Chain i starts at ``pix_data[i]`` and ends at the ``test_mode`` multiplexer that drives ``res_data[i]``. The seven SRAMs and the latches inside the clock gates are in no chain.

=====  ========================  ========================  ==========
chain  scan in                   scan out                  flip-flops
=====  ========================  ========================  ==========
0      ``pix_data[0]``, pad 25   ``res_data[0]``, pad 38   669
1      ``pix_data[1]``, pad 24   ``res_data[1]``, pad 39   670
2      ``pix_data[2]``, pad 23   ``res_data[2]``, pad 40   670
3      ``pix_data[3]``, pad 22   ``res_data[3]``, pad 41   670
4      ``pix_data[4]``, pad 21   ``res_data[4]``, pad 44   670
5      ``pix_data[5]``, pad 20   ``res_data[5]``, pad 45   670
6      ``pix_data[6]``, pad 19   ``res_data[6]``, pad 46   670
7      ``pix_data[7]``, pad 18   ``res_data[7]``, pad 47   670
=====  ========================  ========================  ==========

The flow writes the length, the ends and the first and last flip-flop of each chain to its chain report (``scan_chains.rpt``) when it stitches the chains. The later steps add no flip-flop to a chain and change no chain's order. The lengths above are those of that report for the routed partition of run r07, 5,359 flip-flops in all, and the project's chain trace on the final database (``make scan-chains``) finds the same. The bands hold equal numbers of flip-flops, so the chains differ in length by at most one flip-flop.

Test mode
~~~~~~~~~

``test_mode`` at 1 puts every flip-flop on the rising edge of ``core_clk`` and under the direct control of ``rst_n``. The clock multiplexers are ``u_pix_clk_mux`` for the pixel clock and ``u_tx.u_res_clk_mux`` and ``u_tx.u_res_clkn_mux`` for the two phases of the result clock. The test enable of every clock gate is ``scan_en`` or ``test_mode``, so the gates stay open in capture as well as in shift.

=========================  =======================================================  =================================
element                    ``test_mode`` = 0                                        ``test_mode`` = 1
=========================  =======================================================  =================================
clock multiplexers         ``pix_clk``, ``res_clk_int`` and its complement          ``core_clk``
clock gates                open while their unit works                              held open
reset synchronisers        release ``rst_n`` after two cycles of their clock        pass ``rst_n`` straight through
soft resets                pulses of 16 core cycles started through ``CONTROL``     held off
``res_data[7:0]``          result bytes                                             last flip-flop of chains 0 to 7
``res_valid``              result beat present                                      0
``res_clk``                forwarded result clock                                   ``core_clk``
=========================  =======================================================  =================================

Shift and capture
~~~~~~~~~~~~~~~~~

Shift and capture both run at 25 MHz, a 40 ns period of ``core_clk``, at which the ``shift`` mode times them. The capture is therefore not at speed. At the pins, the tester drives the pattern inputs and ``scan_en`` between 8.0 ns and 20.0 ns after each rising edge of ``core_clk``, near the middle of the cycle, because the clock reaches the flip-flops about 3 ns after the pin. ``res_data[7:0]`` is strobed in the last 5.0 ns before the next rising edge.

=========================================================================  ==============================  ==============================
pin                                                                        shift                           capture
=========================================================================  ==============================  ==============================
``test_mode``                                                              1                               1
``scan_en``                                                                1                               0
``rst_n``                                                                  1                               1
``core_clk``                                                               one pulse a bit                 one pulse
``pix_clk``                                                                0                               0
``pix_data[7:0]``                                                          scan inputs of chains 0 to 7    pattern
``pix_data[31:8]``, ``pix_valid``, ``pix_packet``, ``res_ready``           pattern                         pattern
``res_data[7:0]``                                                          scan outputs of chains 0 to 7   scan outputs of chains 0 to 7
``res_valid``                                                              0                               0
``res_clk``                                                                follows ``core_clk``            follows ``core_clk``
=========================================================================  ==============================  ==============================

The last flip-flop of every chain is visible on ``res_data`` before the first shift edge, so the unload of one pattern overlaps the load of the next. A load takes as many shift cycles as the longest chain has flip-flops, and a shorter chain takes its padding bits first.

Resets
~~~~~~

In test mode ``rst_n`` is the asynchronous reset of every flip-flop that has one, with no synchroniser between, so it is held at 1 through every shift and capture cycle. A pattern may test the reset network by loading the chains, lowering and raising ``rst_n`` with ``core_clk`` stopped, and unloading the reset values. Its paths are bounded to 8.695 ns but not timed against ``core_clk`` in test mode, so ``rst_n`` changes only while ``core_clk`` is stopped, at least one 40 ns period before the next rising edge. No soft reset can start in test mode, whatever the chains hold.

``test_mode`` changes only while ``rst_n`` is 0. Every flip-flop with a reset is then held by both of its reset sources while the clock and reset multiplexers switch. After the scan test the chip is reset with ``test_mode`` at 0 (Cobh-PSI interface, Resets) before the memory test or functional use.

Memories during scan
~~~~~~~~~~~~~~~~~~~~

The macros are in no chain, but their clocks run in test mode and their inputs come from scan flip-flops. While the chains shift, the macros are therefore read, written and switched between their functional and BIST ports by the shifted data, without the idle cycle that the datasheet asks around a change of ``A_BIST_EN``, and their contents are lost. In capture, the flip-flops beside the macros take ``A_DOUT``, which a pattern generator without a model of the macros must treat as unknown.

Memory test
-----------

Algorithm and duration
~~~~~~~~~~~~~~~~~~~~~~

``psi_mbist`` tests all seven macros in parallel through their BIST ports, at the core clock. It runs March C- with a solid and a column-stripe background over the 512 words of every macro (Cobh-PSI plan, Memory test and scan), 10,240 operations at one a core cycle. Each read is compared with the expected background at the flip-flops that capture the macro's read data in functional use, so the functional read path from ``A_DOUT`` is tested at speed. A wrong bit in any word sets that macro's fail flag for the rest of the test.

The controller takes 4 core cycles before the first operation and 8 after the last to change ``A_BIST_EN`` with both memory enables low. ``STATUS.mbist_busy`` is therefore 1 for 10,252 core cycles, 89.1 us at 115 MHz, within the bounds of Cobh-PSI interface, Memory test.

The test addresses, writes and reads the macros through their BIST ports and takes the read data through the functional read data path. The functional address, data and enable pins of the macros are exercised by neither the memory test nor the scan test, only by functional operation such as lines of pixels through the pixel port.

Procedure
~~~~~~~~~

The memory test runs in functional use, with ``test_mode`` and ``scan_en`` at 0 and ``core_clk`` at 115 MHz. ``pix_clk`` must run as well (at most 100 MHz), because packet words enter the chip through the receiver's pixel clock domain. ``res_ready`` is held at 1, so that every reply leaves at once. The packet and reply formats are those of Cobh-PSI interface, Packets and Reply record.

1. Reset the chip with ``rst_n`` for at least the length given in Cobh-PSI interface, Resets, with both clocks running.
2. Once the reset has been released, send the packet word ``0x10010004`` in one beat with ``pix_valid`` and ``pix_packet`` at 1. It writes ``CONTROL`` with ``mbist_start`` set. No pixel beat is sent between the reset and the start, so the start is accepted.
3. Wait at least 10,400 core cycles, or poll ``STATUS``. Packets are served while the test runs.
4. Send the three read packets of the table below. Each is answered by a six-beat reply record on ``res_data``, in the order of the reads.

==============  ===========  ================================================================================
register        read packet  passing die
==============  ===========  ================================================================================
``STATUS``      0x21020000   bits 3 to 0 read 0110 (``mbist_refused`` 0, ``mbist_pass`` 1, ``mbist_done`` 1, ``mbist_busy`` 0)
``MBIST_FAIL``  0x22030000   0x0000
``MBIST_ADDR``  0x23040000   not compared
==============  ===========  ================================================================================

The read packets carry the tags 1, 2 and 3. The other bits of ``STATUS`` depend on the traffic at the pixel port and are not compared. A die fails the memory test when ``STATUS`` bits 3 to 0 or ``MBIST_FAIL`` differ from the table.

After the test the receiver is unaligned and the next line is the first line of a frame, so functional use may follow without a reset. To repeat the test, ``STATUS.mbist_done`` is first cleared by the packet word ``0x10020002``.

Fail bits
~~~~~~~~~

``MBIST_FAIL`` has one bit for each macro.

===  ============  ===================================  ===============  ===========================
bit  instance      macro                                unit             place in ``psi_core``
===  ============  ===================================  ===============  ===========================
0    ``u_pm0``     ``RM_IHPSG13_1P_512x64_c2_bm_bist``  ``psi_quality``  north edge, west
1    ``u_pm1``     ``RM_IHPSG13_1P_512x64_c2_bm_bist``  ``psi_quality``  south edge, west
2    ``u_uw``      ``RM_IHPSG13_1P_512x64_c2_bm_bist``  ``psi_unwrap``   north edge, east
3    ``u_hl0``     ``RM_IHPSG13_1P_512x32_c2_bm_bist``  ``psi_filter``   south edge, east
4    ``u_hl1``     ``RM_IHPSG13_1P_512x32_c2_bm_bist``  ``psi_filter``   east edge, south
5    ``u_hl2``     ``RM_IHPSG13_1P_512x32_c2_bm_bist``  ``psi_filter``   east edge, middle
6    ``u_hl3``     ``RM_IHPSG13_1P_512x32_c2_bm_bist``  ``psi_filter``   east edge, north
===  ============  ===================================  ===============  ===========================

``MBIST_ADDR`` holds the word address of the first failing read in time in any macro. All macros step through the same addresses together, so that address belongs to at least one of the macros whose bits are set, and the first failure of another macro later in the test leaves no address.

Timed memory test
~~~~~~~~~~~~~~~~~

``make mbist-timed`` (``scripts/mbist_timed.sh``) runs the bench's ``mbist`` and ``mbist_fault`` runs on the routed netlists of both levels in Icarus Verilog, with the delays of the slow and of the fast corner annotated from SDF, ``core_clk`` at 8.695 ns. The test is started and its result read back in-band through reply records, by the procedure above. ``make signoff`` runs it beside the sign-off runs.

* OpenSTA writes one SDF for each corner from the final databases of both levels, their netlists and the flow's extracted parasitics (those of the flat timing), pads included; the slow corner's late delays and the fast corner's early ones are annotated.
* The SRAM simulation model carries the macro's clock-to-output as a module path and its setup, hold and pulse width as timing checks, with the Liberty's conditions, so that the SDF of each corner annotates them.
* Icarus 13 ignores ``$setuphold`` and the SDF's timing checks. The SRAM macros' setup and hold are therefore checked by the bench's own monitor in each macro model (``tb/psi_sram_checks.sv``), with the largest setup and hold of each input group of each macro type in that corner's SDF (``flow/sdf/sram_limits.py``). A change of an input inside the window of a clock edge at which the check's condition holds is a violation. The standard cells' setup and hold are not evaluated in this run; static timing covers them at the same corners (``make flat-timing`` and sign-off).
* The check fails when an instance with a module path is left without annotation, when the simulator reports an SDF error or warning, when a timing check or the SRAM monitor reports a violation, when a run does not finish in its time limit, or when the fault run does not report the faulty macros (``MBIST_FAIL`` 0x7F and ``MBIST_ADDR`` 347). It prints the annotated instance count and the core cycles of each run.

Results of run r21 (``make signoff`` from a fresh clone of commit 32a3458):

==========  ================  ===================  ==============  ==============
corner      run               annotated instances  core cycles     result
==========  ================  ===================  ==============  ==============
slow        ``mbist``         46,624, none left    62,223          pass
slow        ``mbist_fault``   46,624, none left    62,933          pass
fast        ``mbist``         46,624, none left    62,223          pass
fast        ``mbist_fault``   46,624, none left    62,933          pass
==========  ================  ===================  ==============  ==============

No SRAM timing violation was reported in any run. Each run took 46 to 52 minutes on one thread, four runs side by side beside the sign-off runs. Run r20 (commit dc017d3, before the antenna diodes at the memories' pins) gave the same cycle counts with 46,525 instances annotated, in 54 to 61 minutes a run. Run r19 (commit 6eba960) gave the same cycle counts with 45,687 instances annotated. Run r15 (commit 8370ba6) gave the same cycle counts with 44,826 instances annotated, in 40 to 47 minutes a run. Run r14 (commit f03054d) gave r15's figures. Run r11 (commit 0105ff5's bench on the netlists of commit 07cd322) gave the same cycle counts with 44,827 instances annotated. The check was seen to fail on bad inputs, each a ``mbist`` run at the slow corner on r11's netlists: with the hold limits of the data inputs at three times the SDF's (``PSI_MBIST_TIMED_SRAM_LIMITS``), the monitor reported ``DIN`` of ``u_uw`` changing 1.17 ns after a clock edge and the run failed after 20 violations; with ``core_clk`` at 3.5 ns (``PSI_MBIST_TIMED_PERIOD_NS``) the monitor reported ``MEN`` setup violations and the bench failed. The bench and run r10's netlist compiled without SDF, where the inputs change at the clock edge, also ended with 20 violations at the first memory accesses. Before the bench's unknown check took each signal apart, every timed run failed at the first result clock edge, because Icarus 13 finds a concatenation of known wires unknown.

In run r17 the ``mbist`` run also carried the five memory-test starts with a frame end, 170,906 core cycles. At the gate level it simulated about 4 us a minute, which would have run past the check's limit of 4 hours a run, and the session ended before it did, so r17 has no verdict of this test. Those phases now run in ``frames`` (Functional testbench).

Functional testbench
--------------------

The self-checking bench ``psi_chip_tb`` drives ``psi_chip`` through its pads and judges only what leaves the pads: defect records, reply records, their order and latency, and the result port's timing. It runs on the RTL and on the netlists. Each run takes its pixel and packet stream from a case in ``tests/cases``, which ``model/gen_cases.py`` writes together with the records and replies that the reference model expects. Some runs add phases of their own after the case, whose expected outcome follows from Cobh-PSI interface alone.

================  ==========================================================================================
run               stimulus and checks
================  ==========================================================================================
``workload``      three frames of eight lines at 100 MHz with settings changed between frames and inside one,
                  records and replies against the model, the latency bounds, and the power windows
``gating``        frames at the limits of the arithmetic: a steep tilt that wraps the fringe order past 32 and
                  saturates residuals, line-mean removal seen through negative taps, the largest vertical taps
                  without a shift so that the vertical sum and the amplitude saturate, dirt from line 0 on,
                  and a frame of 66 lines with every setting changed while its passes run. Then a chip reset
                  and the cases of Cobh-PSI plan, Clock gating, in which a clock gate could miss an event or
                  keep a stale state, with checks beyond the model's (see Clock-gating run)
``stress``        two frames of ten lines at one pixel per core cycle, the throughput and no dropped pixel,
                  then two pipeline resets in a stream of pixels at that rate: one inside a line after a
                  line gap, one in the blanking with pixels that follow a line gap while the reset runs. Every
                  pixel after the ``CONTROL`` write must be counted in ``DROPPED_PIXELS``, and none may set
                  ``STATUS.framing``. Then a burst of 64 packet words at 200 MHz overfills the receive FIFO,
                  which must set ``STATUS.fifo_overflow``. Last, 22 rounds of a burst of 40 to 61 packet words
                  at 250 MHz, a W1C clear of ``fifo_overflow`` and a receiver reset with no beat during or
                  after it: ``fifo_overflow`` must read 1, then 0, and 0 again after the reset
``resets``        every soft reset in the blanking and inside lines, a frame end after a receiver reset that
                  cut a line, which must start no passes, all three soft resets at once, and the chip reset
                  inside a frame from a random start, a receiver and a transmitter reset inside the fifth line
                  of a frame of random lines, each followed by a frame that must not see the cut pass, then the
                  chip reset at 12 points of a packet's crossing. Each soft reset against reads and single
                  pixels at the pins (see Soft resets at the pins). ``DROPPED_PIXELS`` after a transmitter
                  reset before pixel 245 of a line, and with the pipeline reset before pixel 350, must count
                  every pixel that follows the write. A read of ``STATUS`` after a line cut by a receiver or a
                  transmitter reset, with no pixel after it, must be answered within one ``pix_clk`` period
                  plus 19 core cycles of its edge. Last, ``test_mode`` is raised and lowered while ``rst_n`` is
                  0: ``res_clk`` must follow ``core_clk`` and ``res_valid`` stay 0, and a read after the reset
                  is answered
``config``        every register read, written and read back, unmapped and read-only writes, the ignored data
                  field of a read, and settings written at line boundaries
``frames``        frame end inside a line, frame start during the passes, a line sent too early, a frame ended
                  by a frame start, and a frame of one line. Then 13 frames of five lines 9,494 cycles apart,
                  whose lines step their phase against the core clock, so that the measured periods round both
                  ways, two frames whose last line has a gap of 11 and of 8 cycles at pixel 500 with the frame
                  end as the next beat after its last pixel, so the first pass waits for the blanking, and a
                  line whose first pixel comes two core cycles after the last pass has released its last
                  pixel, then a frame start and a frame of three lines. Then 20 frames of one to four lines
                  of random pixels, 12 of them of two lines, with line blankings of 12 to 40 cycles and the
                  frame end 0 to 3 cycles after the last pixel. Their passes repeat the first line period,
                  or for one line its span plus 16 core cycles. Each frame starts where that period rounds
                  up when counted in core cycles, on either phase of the result clock, and every record of
                  its passes is held to its latency bound. The phase at which the receiver takes a beat one
                  core cycle later was measured on the RTL with the bench's clocks, so a change in how the
                  bench starts its clocks moves these frames off their phases. Then ``CONTROL`` = 0x0006,
                  0x0046, 0x0026, 0x0066 and 0x0007 after a frame of five lines: the memory test must run
                  and pass, and no defect record may leave from the write to four line periods after the
                  test
``dense``         peaks closer than the spacing, rising and falling chains, defects at both ends of lines, and
                  dirt where the quality scores choose the fringe order
``errors``        bad op codes, read-only and unmapped writes, a fifth outstanding read, packets inside lines
                  and a gap inside a line
``backpressure``  the workload case with ``res_ready`` patterns, records lost only to a full queue and counted
                  in ``DROPPED_RECORDS``
``mbist``         the memory test, its refusal with pixels in flight, a start during the test, and
                  ``STATUS.mbist_busy`` within 10,240 and 10,400 core cycles with and without soft resets
``mbist_fault``   bit 30 of words 347 and 421 of ``u_hl2`` stuck at 0, and in each of the other six macros a
                  coupled cell: a 0 written to bit 12 of word 101 clears that bit of word 100, which only a
                  read of what word 100 stores can find. ``MBIST_FAIL`` must read 0x7F, with bit 5 from the
                  stuck cells, and ``MBIST_ADDR`` 347, the first failing read of the ascending elements, since
                  the coupled cells fail only in the fifth element
``slow``          a 25 ns pixel clock, a memory-test start after a line with a late last pixel, and one pixel
                  in eight cycles, then the receiver and transmitter resets against reads and the receiver
                  reset against single pixels at that clock
================  ==========================================================================================

Soft resets at the pins
~~~~~~~~~~~~~~~~~~~~~~~

Cobh-PSI interface, Resets, states each soft reset's extent from the ``pix_clk`` edge that samples its ``CONTROL`` write. The bench judges every beat against it. With T the ``pix_clk`` period and Tc the core clock period:

=====================  =====================================================  =====================================================
reset                  refused                                                served
=====================  =====================================================  =====================================================
receiver               every beat sampled from 2 Tc to 3 T + 19 Tc after      every beat sampled from 3 T + 20 Tc on
                       the write (ignored)
pipeline, transmitter  every beat served in the 16 core cycles after the      every beat served in a later core cycle
                       write's, where a beat is served in the core cycle
                       that starts T + 2 Tc to T + 3 Tc after its edge
=====================  =====================================================  =====================================================

The pipeline reset refuses pixels only (discarded and counted), the transmitter reset pixels (discarded and counted) and reads (no reply). Each soft reset and all three at once meet a train of reads of ``ID`` in 28 rounds: in the first 12 a read follows every 12 beats from a different first beat, so that every beat from 1 to 72 after the write is tried, and in the other 16, each with the write sampled in another sixteenth of the core clock period, reads at beats 1 and 2 and at every beat within two ``pix_clk`` periods of the reset's end. For the pipeline and transmitter resets the bench computes the core cycle in which each read is served from the clock edges, so the check has no undecided beat: it fails when a read served in the first core cycle after the 16 is lost and when one served in the 16 is answered. For the receiver reset a beat sampled between 3 T + 19 Tc and 3 T + 20 Tc may be ignored or served, depending on where the core clock edges fall against the ``pix_clk`` synchroniser's; the bench places no beat there at 25 ns, and at 10 ns the beat 200 ns after the write is left open. Single pixels after each soft reset, after a line gap and at eight phases of the core clock, are judged in the same windows through ``STATUS.aligned`` and ``DROPPED_PIXELS``.

On copies of ``psi_cfg``, not kept, with the receiver or the transmitter reset one core cycle shorter or longer, the ``resets`` run failed all four times, the shorter transmitter reset through the exact check of the served core cycle.

Clock-gating run
~~~~~~~~~~~~~~~~

A clock gate that opens one edge late, stays closed through a soft reset or closes while a one-cycle flag is still set shows at the pins only as a wrong register value, a missing or extra record, or a reply that never leaves. The run ``gating`` sets up each such case of Cobh-PSI plan, Clock gating, and judges only what leaves the result port. Its stimulus is the case ``tests/cases/gating``, which ``model/gen_cases.py`` writes with the records and replies that the reference model expects, as for the other runs. The parts below follow the frames at the limits of the arithmetic, from the chip reset that clears their settings on. The bench adds the checks that the model leaves open, and it runs two phases of its own after the case. The whole run simulates 2.7 ms, which takes about 2 s on the RTL.

=====================  ==============================================================  ==============================================================
part                   stimulus                                                        checks beyond the model's records and replies
=====================  ==============================================================  ==============================================================
reset release          a chip reset, then a write of ``THRESHOLD`` sampled at the      the read returns the written value
                       third ``pix_clk`` edge after ``rst_n`` rises, and a read of it
saturating counter     70,000 pixels to the unaligned receiver, a write of             ``DROPPED_PIXELS`` reads 0xFFFF, 0 after the write and 10
                       ``DROPPED_PIXELS``, then 10 pixels during and after a pipeline  after the pixels
                       reset
memory test first      a chip reset, then ``CONTROL.mbist_start`` as the first         ``STATUS``, ``MBIST_FAIL`` and ``MBIST_ADDR`` 12,650 core
                       packet, with no pixel since the reset                           cycles after the start, and the same values again 73,000 core
                                                                                       cycles later
long blanking          a frame of eight lines with a line period of 3.05 A, where A    no record of line 1 and the pixel-0 records of lines 0 and 2,
                       is the line's active span. ``THRESHOLD`` = 0x7FFF is written    the latency bounds of the records of lines 4 to 7 from the
                       1,000 cycles into the blanking before line 5, and 0x0100 with   frame-end passes, and ``STATUS.flush_busy`` and ``LINE_COUNT``
                       a new centre tap before line 6. Line 1 has defects at pixels 0  read during the passes and after
                       and 500.
idle after the passes  the last line of that frame ends with a peak at pixel 1022      no defect record in the 10,400 core cycles after the passes,
                       that the spacing rule suppresses, then four registers are read  ``STATUS.pipeline_busy`` at 0, and equal values of
                       twice, 5,000 core cycles apart                                  ``SUPPRESSED_PEAKS``, ``LINE_COUNT`` and ``DROPPED_RECORDS``
                                                                                       in both reads
held peak              a line stopped at pixel 605 while ``psi_peak`` holds the peak   the reply leaves after the reset's packet and within 200 core
                       of line 1 at pixel 600, a read of ``ID`` 200 core cycles        cycles of it, and no record of line 1, pixel 600 ever leaves
                       later, a pipeline reset, and a new frame of six lines
transmitter stall      bench phase: a reply cut after its third beat by ``res_ready``  no beat while ``res_ready`` is 0, then exactly the six beats
                       at 0, a transmitter reset, ``res_ready`` back 60 core cycles    of the ``ID`` reply, and ``DROPPED_RECORDS`` unchanged
                       later and a read of ``ID``
reset hold             bench phase: a chip reset, a write of ``THRESHOLD`` sampled at  ``THRESHOLD`` reads 0x0100 after the write at the second edge,
                       the second ``pix_clk`` edge after ``rst_n`` rises and a read,   which the synchroniser still holds, and the written value
                       then the same with the write at the third edge                  after the write at the third edge
=====================  ==============================================================  ==============================================================

Each part fails on a copy of the RTL with one fault put in on purpose. The copies are not kept.

=====================  ====================================================================================================
part                   fault
=====================  ====================================================================================================
reset release          ``u_cg_bank`` of ``psi_cfg`` never enabled
saturating counter     ``u_cg_count`` of ``psi_cfg`` not enabled by a write of a counter
memory test first      the root gates of ``psi_quality``, ``psi_unwrap`` and ``psi_filter`` not held open by the memory
                       test
long blanking          the line timer of ``psi_frame`` stopped between frame-end passes, and, in a second copy, the root
                       gate of ``psi_peak`` enabled one edge after the first slot of a pass
idle after the passes  the root gate of ``psi_peak`` closed with its record and suppression flags still set
held peak              the root gate of ``psi_peak`` held open neither by a candidate nor by the pipeline reset
transmitter stall      ``u_cg_serial`` of ``psi_tx`` enabled only when a beat can move
reset hold             the pixel port's valid register released by the core clock's reset synchroniser
=====================  ====================================================================================================

Long-frame run
~~~~~~~~~~~~~~

A frame may have more lines than the record's line field can number, and every line must still give its own records, with the line field held at 4095. The run ``long_frame`` sends one frame of 4,110 lines, about 4.9 million core cycles, which is too long for the sign-off runs. ``make long-frame`` runs it alone through ``scripts/long_frame.sh``, which checks the case against the model, builds the bench with Verilator as sign-off does and fails on a build error, a failed check or a time-out. It takes about 90 s, of which the run is 50 s.

The frame repeats seven lines in turn, with the reset filter settings, ``THRESHOLD`` 2000, 12 idle cycles between lines and the frame end as a packet word before pixel 1000 of the last line. Six of the lines hold random pixels with a common pixel 0. The seventh has no fringe contrast (every sample 128), so the line after it takes every fringe order from its left neighbour, and from line 6 on the records of a line depend only on its place in the cycle. Seven lines do not fit the rotation of two macros in ``psi_quality`` or four in ``psi_filter``, so a macro in a wrong role holds a different line and changes the records.

``model/gen_long_frame.py`` writes the case ``tests/cases/long_frame``: the seven lines (``lines.hex``), the shape of the frame (``frame.hex``) and the model's records of a frame of 36 lines (``expect.hex``), which has the length of the long frame modulo seven. The bench gives each of the first 32 and the last four lines of the long frame the records of the short frame's line in the same place, and every other line those of the short frame's lines 25 to 31 at the same place in the cycle, with the line field set to the line's own number up to 4095. The generator refuses the case unless the model's records of a frame of 106 lines are exactly those that this mapping gives, and with ``--full`` it compares the whole frame of 4,110 lines as well, which takes about a minute.

The bench checks every record in order against that list, including the records of the passes after the frame end, and holds each to its latency bound. After the passes it reads ``LINE_COUNT`` (4110), ``DROPPED_PIXELS`` (0) and ``DROPPED_RECORDS`` (0). The first wrong record of each line fails the run, so the report reaches the later lines.

=================  ============================================================================================
RTL                result
=================  ============================================================================================
release 1.1        fails at the first record of line 4091, which carries line 4095, and from line 4092 on the
                   records are wrong
current            passes with all 64,541 records, least latency margin 1.51 core cycles
=================  ============================================================================================

Threshold peaks
~~~~~~~~~~~~~~~

With ``+threshold_peaks`` the ``config`` run also reads the case's list of target peaks (``peaks.hex``). Each target has its frame, line and pixel, its level against the line's ``THRESHOLD`` (below, one below, at or above) and whether it must leave a record. The bench judges a target as the records around it arrive, and reports a missing or extra record by its target (for example "peak at THRESHOLD at frame 3 line 5 pixel 0 left no record") before the record stream fails to match. The generator refuses a case in which a target below ``THRESHOLD`` gives a record. The parts below follow the rest of the config case. The whole run simulates 0.93 ms, which takes under a second on the RTL.

===============  ==================================================================  ======================================================
part             stimulus                                                            checks beyond the model's records and replies
===============  ==================================================================  ======================================================
threshold frame  17 lines of defects. Line c is detected with the value written      a record for each kept target at ``THRESHOLD``, none
                 before received line c + 4, the amplitude of its target or one      one below, and the suppressed targets counted
                 more, and 0x7FFF where it has none. Targets lie at pixels 0, 1023
                 and 520, each at and one below, and at pixels 400 and 709 within
                 11 pixels of a larger peak. Lines 5, 6, 11 and 12 also get a write
                 at pixel 300 of the received line that loads their value, with a
                 value that would turn the outcome around
uniform writes   12 lines of equal pixels, so every amplitude is 0 and each line     records at pixel 0 of lines 0, 1, 3, 5 and 7 to 11
                 has one peak, at pixel 0. Lines 0 to 6 are detected at 0x8000,      only, and ``THRESHOLD`` reads 0x0001 after the passes
                 0xFFFF, 0x0001, 0x0000, 0x0001, 0x0000 and 0x7FFF. The 0x0000 of
                 line 3 is written at pixel 300 of received line 6, whose line 2
                 must keep 0x0001, and the values of lines 4 and 5 are the packet
                 word just ahead of pixel 0. Lines 7 to 11 use 0x0000 from the last
                 received line, lines 8 to 11 through the frame-end passes, which
                 must not load the 0x0001 written at pixel 500 of that line
pipeline reset   equal pixels at ``THRESHOLD`` 0 with a pipeline reset at pixel 300  the record of line 0 before the reset, records of
                 of received line 4, then a frame of two lines with no write         lines 0 and 1 of the next frame and none from its
                                                                                     passes of lines -4 to -1, and ``THRESHOLD`` reads 0
                                                                                     after the reset
saturated frame  ``AMP_SHIFT`` 0 and ``THRESHOLD`` 0x7FFF, and a frame of three      one record per line, at pixel 299 with amplitude
                 lines whose defect saturates the amplitude at 32767 over pixels     0x7FFF
                 299 to 301 of each line
reset value      a chip reset, then with no write a frame of five lines whose line   one record, at pixel 100 with ``suppressed`` 1,
                 2 has peaks of exactly 256 at pixels 100 and 108, and of 255 at     ``SUPPRESSED_PEAKS`` 1 and ``THRESHOLD`` 0x0100
                 pixel 700
===============  ==================================================================  ======================================================

Each part fails on the RTL of release 1.0, which took a peak only above ``THRESHOLD``. The parts were also run one at a time, as cases of their own, on copies of ``psi_peak`` with one fault each, which are not kept. Writes in the first 64 core cycles of a line are not tested, because their outcome is left open.

====================================  ======================================================================
fault in ``psi_peak``                 parts that fail
====================================  ======================================================================
release 1.0 RTL                       every part, and the runs ``dense`` and ``gating``
``>`` in ``above_new`` only           threshold frame, uniform writes and pipeline reset
``>`` in ``above_line`` only          every part
unsigned compare in ``above_new``     uniform writes (lines 0 and 1) and reset value
unsigned compare in ``above_line``    threshold frame, saturated frame and reset value
====================================  ======================================================================
