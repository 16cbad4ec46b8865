Cobh-PSI design review
======================

The plan was reviewed against the requirements before design work, by working concrete cases through it and recomputing its budgets. A second review of the plan added cases D1 to D6. Each finding below was checked against the kit's views and the requirements, and the specification was changed as stated. Severity H means that the chip could not meet a requirement or pass sign-off as planned, M that it could only with a change that the plan did not allow for.

.. list-table::
   :header-rows: 1
   :widths: 5 4 40 35 30

   * - id
     - sev
     - failing case
     - fix
     - covered by
   * - R1
     - H
     - With no frame boundary, the first line after reset reads unwritten words of ``u_pm0``, ``u_pm1`` and ``u_uw``, and the fringe-order loop carries unknown values into every later line. The records of a scan's last four lines wait for the next scan.
     - Frame-start and frame-end commands. A first line reads no stored line, repeats its own row and unwraps from the left from order 0. Frame end runs the four remaining passes with the last line repeated. Reset and the end of a memory test start a new frame.
     - bench run ``frames``, gate-level runs from random memory contents
   * - R2
     - H
     - The reset synchroniser stages and soft-reset bits are scan flip-flops, so a 0 shifted into a synchroniser clears the core during shift.
     - In test mode every asynchronous reset is the ``rst_n`` pad through a multiplexer, and soft resets are held off.
     - scan shift simulation through all chains, sign-off crossings in ``shift``
   * - R3
     - H
     - A receiver soft reset held by a register bit cannot be released, because the packet that clears it passes through the receiver.
     - Soft resets are self-timed pulses of 16 core cycles, timed in ``psi_cfg``.
     - bench runs ``resets`` and ``slow``: each soft reset's extent at the pins against trains of reads and single pixels (Cobh-PSI production test, Soft resets at the pins). For the pipeline and transmitter resets the check fails when a packet served in the first core cycle after the 16 is lost and when one served in the 16 is answered. For the receiver reset it fails when a packet sampled from 3 T + 20 Tc after the write's edge is lost and when one sampled from 2 Tc to 3 T + 19 Tc is answered; a beat sampled in the core cycle between is not tested, because whether it is served depends on where the two clocks' edges fall.
   * - R4
     - H
     - The result output window fails at the slow corner when data and forwarded clock pass different cell types (1.59 ns against 1.5 ns).
     - The forwarded clock is made at the data registers' clock leaf and passes the same multiplexer, buffer and pad types as the data, with matched routing at the top.
     - sign-off timing of ``res_data`` and ``res_valid`` at both corners, flat timing script
   * - R5
     - H
     - The turned east macros have horizontal Metal4 supply pins, parallel to the Metal5 straps, so no via reaches them.
     - Denser vertical TopMetal1 straps of the core grid over the turned macros, with stacked vias down to their Metal4 pins.
     - ``check_power_grid`` in the flow, sign-off grid, macros and ir
   * - R6
     - H
     - Close peaks make records faster than the port sends them, so the third of three close peaks misses the latency bound and a long scratch fills the queue.
     - Kept peaks are at least 12 pixels apart within a line, the rest are counted, and the line blanking is at least 12 beats.
     - bench run ``dense``, latency checked on every record
   * - R7
     - M
     - Replies in the record queue delay a defect record by up to 10 cycles beyond its bound.
     - A separate reply buffer, served only when no defect record waits and no candidate peak is held.
     - bench runs ``config`` and ``workload``, ``latency_margin_cycles``
   * - R8
     - M
     - The latency budget left out the right neighbour of a peak and the result-clock phase.
     - Budget revised in the plan, Latency budget.
     - goal on ``bench_latency_margin_cycles``
   * - R9
     - M
     - Pixels arriving during the memory test reach the pipeline, and functional accesses may follow a change of ``A_BIST_EN`` at once, which the macro's datasheet forbids.
     - Pixels are discarded and counted from an accepted start to the end of the test. ``A_MEN`` and ``A_BIST_MEN`` are low for a cycle on each side of every ``A_BIST_EN`` change. The next line is a first line.
     - bench runs ``mbist`` and ``mbist_fault``, with pixels arriving mid-test
   * - R10
     - M
     - A register write in the blanking reaches the last pixels of the previous line, so their records use neither setting.
     - Registers that act on pixels are double-buffered and loaded by each unit at the first pixel of the next received line.
     - bench run ``config``, writes right after a line's last pixel
   * - R11
     - M
     - The throughput goal passed a design that drops pixels.
     - The stress run offers one pixel per core cycle, the goal is 995 pixels per 1,000 cycles, and a second goal holds dropped pixels at 0.
     - goals ``bench_pixels_per_kcycle`` and ``bench_stress_dropped_pixels``
   * - D1
     - H
     - A weak peak (101 at pixel 200) suppresses a stronger one 8 pixels later (900 at pixel 208) under a first-come spacing rule, so the record reports noise.
     - The candidate is held for 11 pixels and a larger peak replaces it. The hold takes the place of the queue wait in the latency budget, and no reply starts while a candidate is held.
     - model self-test of the 200/208 case, bench run ``dense``
   * - D2
     - H
     - Passes after frame end that run at one pixel per cycle send the last lines' records most of a line early, which breaks position tags taken at a fixed delay.
     - Each such pass starts one measured line period after the previous one and releases its pixels at the last line's pace. The bench checks a lower latency bound as well as the upper one.
     - bench runs ``frames`` and ``workload``, lower bound on every record
   * - D3
     - M
     - Settings written for the next frame during the passes after frame end are loaded by those passes, so the old frame's last lines use the new filter.
     - Shadow settings are loaded only by passes of received lines.
     - bench run ``frames``, settings written during the passes
   * - D4
     - H
     - When a reset or memory test ends in mid-line, a counting receiver splits every later line at the wrong place.
     - After any reset or memory test, pixels are discarded until a gap of at least 12 ``pix_clk`` cycles, and gaps within a line are always shorter.
     - bench runs ``resets`` and ``mbist``, with traffic resuming in mid-line
   * - D5
     - M
     - Soft resets on asynchronous clear pins make untimed paths into logic that keeps running, such as the record queue and the result port.
     - The pipeline and transmitter resets are synchronous in the core and result clocks, and asynchronous clear is kept for ``rst_n``.
     - sign-off timing (the soft resets are timed data paths), bench run ``resets``
   * - D6
     - M
     - With no limit on outstanding reads, a burst of reads must either drop a reply or stall the receive FIFO.
     - At most four reads are outstanding. A fifth is refused with a sticky flag and no reply, and the receiver never stalls.
     - bench run ``errors``

Review of the gating plan
-------------------------

The gating plan (Cobh-PSI plan, Clock gating) was reviewed once more on its own, from the specification alone, by working concrete cases through it: a register write in the first cycle after reset, a readback while the pipeline is idle, a record in flight when a gate closes, scan and the memory test through each gate, a soft reset with a gate closed, a frame-end pass, the timing of the enables and the saturating counters. Findings G1 to G9 changed the text of the plan; the RTL already behaved as the corrected text says. Each has a part of the bench run ``gating`` (Cobh-PSI production test, Clock-gating run), which failed on a copy of the RTL with the fault put in on purpose. Severity H means a fault if built as the text read, M a gap in the text.

.. list-table::
   :header-rows: 1
   :widths: 5 4 40 35 30

   * - id
     - sev
     - failing case
     - fix
     - covered by
   * - G1
     - H
     - A line stops while ``psi_peak`` holds a candidate, its root gate closes, and a pipeline reset never reaches the closed unit, so the held candidate blocks every reply.
     - The plan states that the pipeline soft reset is in every root enable, and that "no gated register has a soft reset" holds only for the new gates.
     - part ``held peak``
   * - G2
     - H
     - The memory test runs with ``test_mode`` and ``scan_en`` at 0, so root gates enabled only by pixel work never clock ``psi_mbist``, the macros or the capture flip-flops.
     - The plan states that the memory test holds open the gates of ``psi_mbist`` and of the units that own macros until its result registers are written.
     - part ``memory test first``, runs ``mbist`` and ``mbist_fault``
   * - G3
     - H
     - A root gate that opens one edge after the first slot of a line loses pixel 0 and misses the shadow load, so the line runs with the old settings.
     - The plan states that each root enable includes the valid of the slots arriving from the unit before.
     - part ``long blanking``
   * - G4
     - M
     - If the serialiser's gate opened only when a beat can move, a transmitter reset during back-pressure would leave a half-sent record whose tail leaves later.
     - The plan states that ``u_cg_serial`` opens at every edge where ``res_clk`` falls, so the 16-cycle reset meets eight of its edges, and lists it among what switches in idle.
     - part ``transmitter stall``
   * - G5
     - M
     - If the timer that starts each frame-end pass were behind ``u_cg_release``, it would stop between passes and the next pass would never start.
     - The plan names the free-running line timer as the pass timer.
     - part ``long blanking``
   * - G6
     - M
     - A one-cycle pulse or valid flag behind a gate stays set once the gate closes (endless slots, counters counting every cycle).
     - The plan lists the slot valid and the event pulses among the free-running flip-flops.
     - part ``idle after the passes``
   * - G7
     - M
     - A write sampled while the pixel side's reset synchroniser still holds must be ignored, and one sampled after must land in the register bank through its gate.
     - None needed; the case is kept as a test.
     - parts ``reset release`` and ``reset hold``
   * - G8
     - M
     - The enables of the gates near the root meet the gate's clock earlier than the flip-flops' clock, and the chain moved behind a gate makes that clock earlier still.
     - The plan states that the gate cell's Liberty carries setup and hold on its enable, so sign-off times every enable in every mode and corner.
     - sign-off ``slack`` at both levels
   * - G9
     - M
     - With ``test_mode`` in every test enable, the gates are open in capture and the enable logic is not tested by scan.
     - Stated in the plan as a limit of scan coverage.
     - none (a known limit)

The review also worked through a readback of counters and coefficients while the pipeline is idle, a record held in the queue through back-pressure, a receiver reset while the receiving gates are closed, the pixel side's gates, ``in_data`` holding its last valid beat, glitches of the reset term and the saturating counters, and found them handled as written. The saturating counter is part ``saturating counter`` of the run ``gating``.

Review of the inclusive threshold compare
-----------------------------------------

The inclusive threshold compare of release 1.1 (Cobh-PSI plan, Peaks and spacing) was reviewed once more from the specification and the change alone, without the RTL, the bench or the model, by working concrete cases through it: a ``THRESHOLD`` write in the blanking, just before a line's first pixel and inside a line, the frame-end passes, frames of equal pixels (every amplitude 0) at ``THRESHOLD`` 0x8000, 0xFFFF, 0, 1 and 0x7FFF, saturated amplitudes, equal peaks within the spacing, the reset value and the soft resets. Each finding was then checked against the reference model and the RTL of that release, and the text was changed to say what they do. The tests are parts of the config run (Cobh-PSI production test, Threshold peaks). Each part failed on the release 1.0 RTL and passes on the current one. Severity M means that a bench written from the text could expect the wrong outcome, L that a case needed a test or a note.

.. list-table::
   :header-rows: 1
   :widths: 5 4 40 35 30

   * - id
     - sev
     - failing case
     - fix
     - covered by
   * - E1
     - M
     - A ``THRESHOLD`` write in the blanking before received line n. The table of requests said that the next line received uses it, which reads as the records of line n, while ``psi_peak`` loads it in the pass that carries line n - 4.
     - Cobh-PSI interface, Double-buffered registers, states that the write applies to the records of line n - 4 and later lines, and the table speaks of passes. The model and the RTL already worked so.
     - config, threshold frame (each target's value is written before received line c + 4) and uniform writes (lines 2 and 3)
   * - E2
     - M
     - A write received just before a line's first pixel. The 64-cycle window of the table did not say whether it covers a write before the pixel.
     - The window is stated as the first 64 core cycles after the first pixel at the pins, and a write received before the first pixel is used by the pass of that line in every unit. Packet and pixel pass the receive FIFO in order, and the register is written two core cycles after the packet leaves it.
     - config, uniform writes: lines 4 and 5 take values written as the packet word just ahead of pixel 0. The window itself has no test, because its outcome is left open and the model refuses such a stream.
   * - E3
     - M
     - ``THRESHOLD`` = 0x7FFF gave no records in release 1.0. In release 1.1 a saturated amplitude of 32767 passes it, so the register no longer turns detection off.
     - Stated in Cobh-PSI interface, Threshold. The gating run's part ``long blanking`` still expects no record of line 1 at 0x7FFF. Its defects stay below 32767, and the gating run passes that check.
     - config, saturated frame, and gating, part ``long blanking``
   * - E4
     - M
     - Equal peaks at pixels 100 and 105. "Suppressed since the previous kept peak" can count the drop at 105 in the record of 100 or in no record.
     - The model and the RTL count in pixel order after the previous record of the line was kept, so the record is (c, 100, T, 1). Cobh-PSI plan, Peaks and spacing, and the record table say so, and "the largest peak within 11 pixels after it" became "no peak within 11 pixels after it is larger".
     - run ``dense`` (records whose ``suppressed`` counts a peak dropped after their pixel) and config, reset value (equal peaks of 256 at pixels 100 and 108)
   * - E5
     - M
     - The plan's first paragraph, Peaks and spacing and the register table still gave the release 1.0 rule.
     - None needed. The release 1.1 sources had already changed all three.
     - the tests of E6
   * - E6
     - L
     - Stimulus from scenes almost never gives a peak at exactly ``THRESHOLD``, so ``>`` put back into ``above_new`` or ``above_line`` survives.
     - Targeted peaks at and one below ``THRESHOLD``, and uniform lines at 0x8000, 0xFFFF, 0x0000, 0x0001 and 0x7FFF, with the value changed from 1 to 0 and back between passes. Peaks at pixels 1 and 1022 were not added, because the compare depends on the pixel only through pixel 0's select.
     - config, threshold frame and uniform writes, which fail with each compare put back to ``>`` or made unsigned
   * - E7
     - L
     - A peak at ``THRESHOLD`` never replaces or drops a larger one, so every record of release 1.0 is a record of release 1.1, apart from ``suppressed``.
     - None needed.
     - not tested: no run compares the records of both compares on the same frames.
   * - E8
     - L
     - A frame of equal pixels at ``THRESHOLD`` = 0 gives a record at pixel 0 of every line in release 1.1 and none in release 1.0.
     - A note in Cobh-PSI plan, Peaks and spacing, which also excludes an amplitude of -32768.
     - config, uniform writes
   * - E9
     - L
     - After ``rst_n`` with no write, an amplitude of exactly 256 is a peak.
     - None needed.
     - config, reset value (peaks of 256 and 255 after a chip reset)
   * - E10
     - L
     - The frame-end passes use the value of the last received line, and passes that carry lines below 0 keep nothing.
     - None needed. Cobh-PSI interface, Double-buffered registers, and the plan, Frames and passes, already say so.
     - config, uniform writes (lines 7 to 11, and a write inside the last line that the passes must not load) and pipeline reset (a frame of two lines)
   * - E11
     - L
     - ``THRESHOLD`` through a pipeline reset in mid-frame, and its load by the next frame.
     - None needed.
     - config, pipeline reset, and runs ``resets`` and ``slow`` for the soft resets at the pins

The review also worked through equal neighbours and plateaus at ``THRESHOLD`` (only the first pixel of a plateau is a peak), pixel 0 at -32768 and pixel 1023, at-threshold peaks within the spacing, the record rate, queue depth and latency, the read-back of 0x8000, the pixels discarded during the frame-end passes, the memory test and the resets, and the record format, and found them handled as written. The plateau is part of the saturated frame of the config run.
