Cobh-PSI interface
==================

Cobh-PSI takes interferogram pixels and configuration packets on the pixel port and sends defect records and register replies on the result port. This document gives what is seen at the pins and in the registers. The processing that turns pixels into records is defined in the Cobh-PSI plan, Processing. The partition ``psi_core`` has the same ports as the chip ``psi_chip``, bit for bit, without the supply pads.

Ports
-----

===================  =====  =====  ==========  ==========================================================
port                 dir    width  clock       function
===================  =====  =====  ==========  ==========================================================
``pix_clk``          in     1                  pixel clock, 100 MHz, forwarded with the pixel data
``pix_data``         in     32     pix_clk     pixel samples or packet word
``pix_valid``        in     1      pix_clk     a beat is present
``pix_packet``       in     1      pix_clk     the beat is a packet word, not a pixel
``res_clk``          out    1                  result clock, core clock divided by two, forwarded
``res_data``         out    8      res_clk     result byte
``res_valid``        out    1      res_clk     a result beat is present
``res_ready``        in     1      res_clk     the receiver accepts beats (ready latency two)
``core_clk``         in     1                  core clock, 115 MHz
``rst_n``            in     1      async       chip reset, active low
``scan_en``          in     1                  scan shift enable, 0 in functional use
``test_mode``        in     1                  test mode, 0 in functional use
===================  =====  =====  ==========  ==========================================================

In test mode ``pix_data[7:0]`` are the scan inputs of chains 0 to 7 and ``res_data[7:0]`` their outputs. The production test use is described in Cobh-PSI production test, Scan.

Pixel port
----------

A beat is sampled at the rising edge of ``pix_clk`` when ``pix_valid`` is 1. Inputs are stable from 5.0 ns before to 1.5 ns after that edge at the pins. With ``pix_packet`` at 0 the beat is a pixel, and with ``pix_packet`` at 1 it is one packet word.

=========================  =====================================
pixel bits                 sample
=========================  =====================================
``pix_data[7:0]``          ``s0``, phase step 0 degrees
``pix_data[15:8]``         ``s1``, phase step 90 degrees
``pix_data[23:16]``        ``s2``, phase step 180 degrees
``pix_data[31:24]``        ``s3``, phase step 270 degrees
=========================  =====================================

Samples are unsigned. A line is 1,024 pixel beats, pixel 0 first. The camera sends a line without gaps of 12 or more ``pix_clk`` cycles between its pixels, and leaves a blanking of at least 12 ``pix_clk`` cycles without pixel beats between lines. ``pix_clk`` may stop in the line blanking once 12 cycles without a pixel beat, and one cycle after the last packet word, have passed. Packet words may be sent at any time, normally in the blanking. A packet word inside a line is served at once and does not count as a pixel.

Line alignment
~~~~~~~~~~~~~~

The receiver counts pixels into lines. After ``rst_n``, any soft reset and the end of a memory test, the receiver is unaligned. It then discards pixels, counting them in ``DROPPED_PIXELS``, until it has seen at least 12 consecutive ``pix_clk`` cycles without a pixel beat. The next pixel is pixel 0 of a line, and that line is the first line of a frame. A pixel that follows a gap of 12 or more cycles while pixels 1 to 1,023 of a line are expected sets ``STATUS.framing`` and is still counted as the next pixel of the line.

Frames
~~~~~~

A frame is the run of lines of one scan. The first line after alignment, after a frame-start command and after a frame end is the first line of a new frame, and ``FRAME_COUNT`` is incremented when it starts. A frame may have any number of lines. The ``line`` field of its records saturates at 4095.

The frame-end command is sent after the last line L. The chip then processes the four remaining passes (Cobh-PSI plan, Frames and passes) with the last line repeated. Pass L + p (p = 1 to 4) starts as long after the first pixel of line L as that pixel came after the first pixel of line L - p, less one core cycle, so that every record leaves at the same delay after its pixel as within a frame, to within the rounding of those times to the core cycle. This holds for line periods below 2^20 core cycles (9.1 ms) and a last line shorter than 2^16 core cycles (570 us) from its first to its last pixel, because the line timer and the line span saturate there. A frame of fewer than five lines uses its first line period for the periods that it lacks, and each pass that repeats it starts one more core cycle early, so that the rounding of that one measured period does not add up over the passes. A pass starts no earlier than 14 core cycles after the line or pass before it has released its last pixel, which is the least blanking of two received lines at 100 MHz. A gap or a pause of ``pix_clk`` that lengthens the last line can therefore hold the passes back. For the records of the last four lines, the bound in Order and latency counts pass L + 1 from the later of one line period after line L's first pixel and five core cycles after the ``pix_clk`` edge that samples the frame end (21 core cycles when the same write holds a soft reset), and a frame end later than one line period starts the first pass at once. The stage may move while the passes run.

Pixels that arrive before the last pass has released its last pixel, or in the 13 core cycles after, are discarded and counted in ``DROPPED_PIXELS``, so a pixel is taken at the earliest in the 14th core cycle after that release. The receiver then waits for a line gap to align again. The host must therefore leave at least four line periods plus 64 core cycles between the last pixel of a frame and the first pixel of the next one, and more when the passes are held or the frame end is late.

A frame-end command received during a line takes effect when that line is complete. A frame-start command inside a frame ends the frame without its remaining passes, so the records of its last four lines are not produced.

Packets
~~~~~~~

Every packet is one word.

=========  ==========  =============================================
bits       field       meaning
=========  ==========  =============================================
31:28      ``op``      1 write, 2 read, any other value is an error
27:24      ``tag``     returned in the reply of a read
23:16      ``addr``    register address
15:0       ``data``    write data, ignored by a read
=========  ==========  =============================================

Packets are served in arrival order, one per core cycle at most. A packet is served in the core cycle that starts one ``pix_clk`` period plus two to three core cycles after the ``pix_clk`` edge that samples it (27 to 37 ns at 100 MHz). A register follows the beat, command or event that moves it by at most four core cycles from the cycle in which that beat is served: two for the counters, three for ``STATUS.flush_busy`` and ``mbist_busy`` and four for ``mbist_refused`` after the ``CONTROL`` write. A read sampled three or more beats after a beat therefore returns a value that includes it. A write to an address that is not in the register table, or to a read-only register, and a packet with another ``op`` set ``STATUS.packet_error`` and change nothing else. A read of any address is answered by a reply record. At most four reads may be outstanding, where a read is outstanding from the core cycle in which it is served until the last beat of its reply has been transferred, so a read that reaches the pins shortly before the last beat of a reply may still be taken. A fifth read is refused and sets ``STATUS.read_overflow``, and no reply is sent for it. The receiver never stalls.

Registers
---------

Registers are 16 bits wide. Only ``rst_n`` resets them. Bits not listed read 0 and ignore writes.

=========  =======================  ======  ==========  =============================================================================================================================
address    name                     access  reset       function
=========  =======================  ======  ==========  =============================================================================================================================
0x00       ``ID``                   R       0xC0B5      identification
0x01       ``CONTROL``              W       0           command bits, act once per write, read 0
0x02       ``STATUS``               R/W1C   0           status flags, a write of 1 clears a sticky flag
0x03       ``MBIST_FAIL``           R       0           bit i set when macro i failed in the last memory test
0x04       ``MBIST_ADDR``           R       0           first failing word address of the last memory test, bits 8:0, 0 after a test without failure
0x05       ``DROPPED_PIXELS``       R/W     0           pixels discarded, saturating at 0xFFFF, any write clears
0x06       ``DROPPED_RECORDS``      R/W     0           defect records lost to a full record queue or a transmitter reset, saturating, any write clears
0x07       ``SUPPRESSED_PEAKS``     R/W     0           peaks removed by the spacing rule, saturating, any write clears
0x08       ``LINE_COUNT``           R       0           lines of the current frame, counted at each line's last pixel and cleared when the next frame's first line starts, saturating
0x09       ``FRAME_COUNT``          R       0           frames started, wrapping
0x10       ``THRESHOLD``            R/W     0x0100      least amplitude of a defect peak, signed, double-buffered
0x11       ``MOD_MIN``              R/W     0x0010      least modulation of a usable pixel, bits 9:0, double-buffered
0x12       ``AMP_SHIFT``            R/W     0x0008      right shift of the horizontal filter sum, bits 3:0, double-buffered
0x13       ``TILT_MODE``            R/W     0           bit 0: 0 removes the line fit, 1 removes the line mean only, double-buffered
0x20-0x24  ``VCOEF0``-``VCOEF4``    R/W     see below   vertical coefficients, signed, bits 7:0, double-buffered
0x28-0x30  ``HCOEF0``-``HCOEF8``    R/W     see below   horizontal coefficients, signed, bits 9:0, double-buffered
=========  =======================  ======  ==========  =============================================================================================================================

Coefficients ``HCOEF`` at and above ``FILTER_TAPS`` do not exist and are handled as unmapped addresses. The reset coefficients are ``VCOEF`` = 8, 32, 48, 32, 8 and ``HCOEF`` = -32, 16, 64, 16, -32 for the built ``FILTER_TAPS`` of 5 (-16, -32, 16, 64, 16, -32, -16 at 7 taps, and the same set with a 0 at each end at 9). A read returns the last value written, sign-extended to 16 bits for signed fields, whether or not a line has loaded it yet.

``CONTROL`` bits:

===  ====================  ========================================================================================================================
bit  name                  action of a 1
===  ====================  ========================================================================================================================
0    ``frame_start``       the next line is the first line of a frame
1    ``frame_end``         the current frame ends and its remaining passes run, ignored when no frame is in progress and while the memory test runs
2    ``mbist_start``       starts the memory test, unless pixels are in flight
4    ``reset_pipeline``    resets the pixel pipeline from ``psi_phase`` to ``psi_peak``
5    ``reset_rx``          resets the receiver, on both sides of its FIFO
6    ``reset_tx``          resets the transmitter, its queues and the result port
===  ====================  ========================================================================================================================

``STATUS`` bits:

===  ====================  =====  ====================================================================================================================================
bit  name                  kind   set when
===  ====================  =====  ====================================================================================================================================
0    ``mbist_busy``        live   the memory test runs
1    ``mbist_done``        W1C    the memory test has ended
2    ``mbist_pass``        live   the last memory test found no fault
3    ``mbist_refused``     W1C    a start was refused because pixels were in flight
4    ``packet_error``      W1C    a packet had a bad ``op`` or wrote a bad address
5    ``read_overflow``     W1C    a fifth outstanding read was refused
6    ``framing``           W1C    a line gap was seen inside a line
7    ``fifo_overflow``     W1C    the receive FIFO was full when a beat arrived
8    ``flush_busy``        live   the passes after a frame end run, and for 13 core cycles after the last
9    ``aligned``           live   the receiver is aligned to lines, set when pixel 0 of a line is taken
10   ``pipeline_busy``     live   pixels or line-end work are in flight, which ends at most one ``pix_clk`` period plus 36 core cycles after the ``pix_clk`` edge that samples a line's last pixel
===  ====================  =====  ====================================================================================================================================

A receiver reset never sets ``fifo_overflow``, and it drops an overflow that is still crossing into the core clock when it starts.

Double-buffered registers
~~~~~~~~~~~~~~~~~~~~~~~~~

A write goes to a shadow copy. Each unit loads the shadow copy when the first pixel of the next line received from the port reaches it, so every pass is processed with one setting. A write received at the pins before the first pixel of a line is used by the pass of that line in every unit. The first pixel takes about 40 core cycles to pass from the pins to the last unit, so a write received in that time may reach the later units of the line that has just started. Settings are therefore written in the line blanking, or after the first 64 core cycles of a line.

Each unit works on its own line of a pass (Cobh-PSI plan, Frames and passes). ``psi_peak`` works on line n - 4 in the pass of received line n, so a ``THRESHOLD`` write in the blanking before received line n applies to the records of line n - 4 and the lines after it. The passes after a frame end load nothing, so the last lines of a frame use the setting of the frame's last received line. A setting for the next frame may therefore be written while those passes run.

Threshold
~~~~~~~~~

A pixel can be a defect peak only when its amplitude ``a(x)`` is at least the line's ``THRESHOLD`` (``a(x) >= THRESHOLD``, signed), which is the rule of release 1.1. Release 1.0 required ``a(x) > THRESHOLD``, so a pixel at exactly ``THRESHOLD`` gave no record and was not counted in ``SUPPRESSED_PEAKS``. In release 1.0 ``THRESHOLD`` = 0x7FFF gave no records at all. In release 1.1 an amplitude saturated at 32767 still passes it, so no value of the register turns detection off. The rest of the peak rule is in the Cobh-PSI plan, Peaks and spacing. Nothing else at the ports or in the registers differs between the releases.

Result port
-----------

``res_clk`` is the core clock divided by two. ``res_data`` and ``res_valid`` change within 1.5 ns of the falling edge of ``res_clk`` at the pins, into 8 pF. A beat is transferred at every rising edge of ``res_clk`` at which ``res_valid`` is 1. ``res_ready`` is driven by the receiver and settles 8.0 ns after a rising edge of ``res_clk``. Let R(m) be the value driven after rising edge m. The chip sets ``res_valid`` for edge n only if R(n - 2) was 1, so the receiver must be able to take two beats after it lowers ``res_ready``.

A record is six beats, bits 47:40 first. The beats of one record may be separated by cycles without ``res_valid`` while ``res_ready`` is low, and records are never interleaved.

Defect record
~~~~~~~~~~~~~

=======  ==================  =========================================================================
bits     field               content
=======  ==================  =========================================================================
47       type                0
46:44    ``frame``           ``FRAME_COUNT`` of the frame, bits 2:0
43:32    ``line``            line of the centre pixel, 0 for the first line of the frame, saturating at 4095
31:22    ``pixel``           pixel of the centre pixel, 0 to 1023
21:16    ``suppressed``      peaks suppressed in this line after the previous record of the line was kept, saturating at 63
15:0     ``amplitude``       filter amplitude, signed
=======  ==================  =========================================================================

Reply record
~~~~~~~~~~~~

=======  ==================  =========================================================================
bits     field               content
=======  ==================  =========================================================================
47       type                1
46:44                        0
43:40    ``tag``             the read packet's tag
39:32    ``addr``            the read packet's address
31:17                        0
16       ``bad_address``     1 when the address is not in the register table
15:0     ``data``            the register's value, 0 for a bad address
=======  ==================  =========================================================================

Order and latency
~~~~~~~~~~~~~~~~~

Defect records leave in the order of their lines and, within a line, of their pixels. Replies leave in the order of their reads. A reply is started only when no defect record waits and ``psi_peak`` holds no candidate peak, so a reply and a defect record ready at once leave the defect record first. Apart from this the order of replies relative to defect records is free.

Without back-pressure, and with pixels at 100 MHz and no gaps within lines, the last beat of a defect record is transferred within four line periods plus 64 core cycles after the rising ``pix_clk`` edge that sampled its centre pixel, and no earlier than four line periods plus 32 core cycles. A line period is the time between the first pixels of two successive lines. A record of line c at pixel x is made as pixel x + k of line c + 4 arrives, k = 14 + (``FILTER_TAPS`` - 1) / 2 (16 at the built 5 taps). Besides the 11 pixels of the peak hold, the record waits for its right neighbour, the horizontal look-ahead and two more pixel-paced stages. At a slower pixel clock or with gaps within lines it leaves later than this bound by the time from the first pixel of line c + 4 to its pixel x + k, less the time from the first pixel of line c to its pixel x, less k times 10 ns. A pass after a frame end counts as a line c + 4 whose first pixel comes when the pass starts, held or not, and whose pixels are spread evenly over the span of line L. A slower pixel clock is allowed. Record queue and reply buffer sizes are in the Cobh-PSI plan, Result path. With back-pressure, a defect record that finds the queue full is dropped and counted in ``DROPPED_RECORDS``. Replies are never dropped.

Resets
------

==================  ================================  ======================================================================  ==============================
reset               started by                        clears                                                                  length
==================  ================================  ======================================================================  ==============================
chip reset          ``rst_n`` low                     every flip-flop and register                                            at least 50 ns low
receiver reset      ``CONTROL.reset_rx``              receive FIFO on both sides, alignment, pixel and gap counters           16 core cycles, self-timed
pipeline reset      ``CONTROL.reset_pipeline``        ``psi_phase`` to ``psi_peak``, frame state, passes after a frame end    16 core cycles, self-timed
transmitter reset   ``CONTROL.reset_tx``              record queue, reply buffer, outstanding reads, serialiser, result port  16 core cycles, self-timed
==================  ================================  ======================================================================  ==============================

``rst_n`` is asserted asynchronously and released in each clock domain by its own synchroniser, two cycles of that domain's clock after ``rst_n`` rises. The 50 ns minimum covers five cycles of the slowest clock that it clears, ``pix_clk``. A soft reset is a pulse of 16 core cycles timed by a counter in ``psi_cfg``, which is not reset by it. The pipeline and transmitter resets act synchronously in the core clock. The receiver reset reaches the ``pix_clk`` side of the FIFO through that domain's reset synchroniser, which releases that side two ``pix_clk`` cycles after the 16 core cycles end. Soft resets may overlap and are held off in test mode.

At the pins a soft reset is counted from the ``pix_clk`` edge that samples its ``CONTROL`` write. The pipeline and transmitter resets act on every beat served in the 16 core cycles after the write, which at 100 MHz is every beat sampled from the next edge up to 130 ns later and none sampled 150 ns or more later. The receiver reset ignores every beat sampled from the second edge up to the second edge after one ``pix_clk`` period plus 19 core cycles (190 ns at 100 MHz), and serves every beat from the third edge after one period plus 20 core cycles (210 ns). A beat sampled between the two (200 ns at 100 MHz) is ignored or served depending on where the core clock's edges fall. A packet word sampled at the edge right after the write may still be served. A packet sent after a soft reset has ended in this sense is served.

While the logic behind a port is in reset, the port accepts no transfer. During a receiver reset pixel beats and packet words are ignored. During a pipeline or transmitter reset every pixel beat is discarded and counted in ``DROPPED_PIXELS``. During a transmitter reset ``res_valid`` is 0, records that arrive at the record queue are discarded and counted in ``DROPPED_RECORDS``, records already queued or on the port when it starts are lost without a count, and reads are answered with no reply. A receiver or transmitter reset that cuts a line ends its frame without the remaining passes. It also starts a pipeline reset of the same 16 core cycles, so records of the cut pass, and of the pass before it, that have not reached the record queue are lost. The soft resets do not stop a memory test that runs. Registers keep their values through every soft reset. Every reset leaves the receiver unaligned.

Memory test
-----------

A write of ``CONTROL.mbist_start`` starts the March C- test of all seven macros (Cobh-PSI plan, Memory test and scan) when no pixel is in flight, that is when ``STATUS.pipeline_busy`` and ``STATUS.flush_busy`` are 0 and no pixel of a line has been received since the last complete line. Otherwise the start is refused, ``STATUS.mbist_refused`` is set and nothing else changes. From an accepted start until the test ends, pixels are discarded and counted, frame-end commands are ignored, and packets are served, so ``STATUS`` may be polled. The test takes 10,240 operations and a few cycles of setup: ``STATUS.mbist_busy`` is 1 for at least 10,240 and at most 10,400 core cycles after the accepted start. A start written together with soft resets is accepted when they end, 16 core cycles later. At its end ``STATUS.mbist_done`` is set, ``mbist_pass``, ``MBIST_FAIL`` and ``MBIST_ADDR`` are updated, the receiver is unaligned and the next line is the first line of a frame. A start written while the test runs is ignored.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - write and read of one register in one blanking
     - served in arrival order, so a read after the write returns the new value
   * - write of a double-buffered register while a line is in flight
     - the pass in flight keeps the old setting in every unit, and the pass of the next line received from the port uses the new one
   * - two writes of one register before a line
     - the later value is used
   * - write of a setting received at the pins in the first 64 core cycles after a line's first pixel
     - the pass of that line may use the old or the new setting in each unit
   * - memory-test start while pixels are in flight
     - refused, ``STATUS.mbist_refused``
   * - memory-test start during the memory test
     - ignored
   * - frame-end command during the memory test, also in the ``CONTROL`` write of an accepted start
     - ignored, because the test ends the frame
   * - receiver or transmitter reset during a line
     - the pipeline is reset with it, and the frame ends without its remaining passes
   * - frame-end command during a line
     - takes effect when the line is complete
   * - frame-start command during the passes after a frame end
     - the passes finish, and the next line is a first line
   * - packet word in the middle of a line
     - served at once, and the line continues
   * - pixels during the passes after a frame end
     - discarded and counted, and the receiver becomes unaligned
   * - defect record and reply ready at once
     - defect record first
   * - fifth outstanding read
     - refused with ``STATUS.read_overflow`` and no reply
   * - ``CONTROL`` with several bits set
     - soft resets first, then ``mbist_start``, then ``frame_end``, then ``frame_start``
   * - write of 1 to a W1C flag in the cycle that sets it
     - the flag stays set
   * - W1C write and an event that sets the same flag within a few core cycles of each other at the pins
     - either order
