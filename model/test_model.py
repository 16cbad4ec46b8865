import math
import sys

import psi_model as m

passed = 0
failed = 0


def check(name, got, expected):
    global passed, failed
    if got == expected:
        passed += 1
    else:
        failed += 1
        print("FAIL %s: got %r, expected %r" % (name, got, expected))


def samples(s0, s1, s2, s3):
    return s0 | (s1 << 8) | (s2 << 16) | (s3 << 24)


def packet(op, tag, addr, data):
    return (1 << 34) | (1 << 33) | (op << 28) | (tag << 24) | (addr << 16) | data


# cordic with i = q = 0: z collects every angle, 18177 + 8 >> 4
check("cordic zero", m.cordic(0, 0), (1136, 0))

# pure 90 degrees: s0 = s2, s3 - s1 = 100
check("cordic 90 degrees", m.pixel_phase(samples(100, 50, 100, 150)), (1024, 164))

# 180 degrees is 0 degrees plus half a turn
zero = m.cordic(100, 0)
half = m.cordic(-100, 0)
check("cordic 180 degrees", ((zero[0] + 2048) % 4096, zero[1]), half)

# every vector of length 64 or more within two phase steps of the arctangent, modulation within two of the cordic gain
worst_phase = 0
worst_modulation = 0
for i_value in range(-255, 256, 17):
    for q_value in range(-255, 256, 13):
        if math.hypot(i_value, q_value) < 64:
            continue
        phase, modulation = m.cordic(i_value, q_value)
        reference = math.atan2(q_value, i_value) * 4096 / (2 * math.pi)
        error = (phase - reference + 2048) % 4096 - 2048
        worst_phase = max(worst_phase, abs(error))
        worst_modulation = max(worst_modulation, abs(modulation - 1.64676 * math.hypot(i_value, q_value)))
check("cordic phase error within 2.5", worst_phase <= 2.5, True)
check("cordic modulation error within 2", worst_modulation <= 2, True)

check("wrapped difference across zero", m.wrapped_difference(0, 4095), 1)
check("wrapped difference at half turn", m.wrapped_difference(2048, 0), -2048)

# quality: flat phase scores 0, weak modulation scores 16383
flat = [100] * 1024
modulation = [200] * 1024
modulation[10] = 15
scores = m.quality_line(flat, flat, flat, modulation, 16)
check("quality flat", scores[11], 0)
check("quality weak modulation", scores[10], 16383)

# quality at pixel 0 with the upper row off by 100 at pixel 0: the padded window repeats
# column 0, so its vertical pair counts twice beside one horizontal pair
upper = [0] * 1024
upper[0] = 100
zeros = [0] * 1024
scores = m.quality_line(upper, zeros, zeros, modulation, 16)
check("quality padded left edge", scores[0], 300)

# unwrap of a first line ramping 100 per pixel
ramp = [(100 * x) % 4096 for x in range(1024)]
heights = m.unwrap_line(ramp, [0] * 1024)
check("unwrap first line", [m.signed(h, 18) for h in heights], [100 * x for x in range(1024)])

# unwrap of a later line takes pixel 0 from above and keeps the order
below = m.unwrap_line(ramp, [0] * 1024, (heights, [0] * 1024))
check("unwrap from above", below, heights)

# tilt of a perfect ramp leaves zero, the line mean leaves the ramp about its centre
perfect = [(5000 + 2 * x) & 0x3FFFF for x in range(1024)]
check("tilt perfect ramp", m.tilt_line(perfect, 0), [0] * 1024)
residual = m.tilt_line(perfect, 1)
check("tilt mean only", (residual[0], residual[1023]), (-1023, 1023))

# filter of a constant line is 0 with zero-sum horizontal coefficients
rows = [[300] * 1024 for j in range(5)]
check("filter constant", set(m.filter_line(rows, m.VCOEF_RESET, m.HCOEF_RESET[7], 8)), {0})

# filter of an impulse: 48 * 1024 >> 7 = 384 in the middle row, 64 * 384 >> 8 = 96 at the centre
impulse = [[0] * 1024 for j in range(5)]
impulse[2][500] = 1024
amplitude = m.filter_line(impulse, m.VCOEF_RESET, m.HCOEF_RESET[7], 8)
check("filter impulse", amplitude[497:504], [-24, -48, 24, 96, 24, -48, -24])

# spacing: 101 at 200 then 900 at 208 keeps 208
amplitude = [0] * 1024
amplitude[200] = 101
amplitude[208] = 900
check("peak replaced", m.peak_line(amplitude, 100), ([(208, 900, 1)], [208]))

amplitude = [0] * 1024
amplitude[200] = 900
amplitude[208] = 101
check("peak dropped", m.peak_line(amplitude, 100), ([(200, 900, 1)], [208]))

amplitude = [0] * 1024
amplitude[200] = 900
amplitude[212] = 101
check("peaks 12 apart", m.peak_line(amplitude, 100)[0], [(200, 900, 0), (212, 101, 0)])

amplitude = [0] * 1024
amplitude[200] = 900
amplitude[211] = 101
check("peaks 11 apart", m.peak_line(amplitude, 100)[0], [(200, 900, 1)])

amplitude = [0] * 1024
amplitude[200] = 101
check("threshold is inclusive", m.peak_line(amplitude, 101)[0], [(200, 101, 0)])
check("threshold one above", m.peak_line(amplitude, 102)[0], [])

# a peak at exactly THRESHOLD is kept at both ends of the line and below zero too
amplitude = [0] * 1024
amplitude[0] = 300
amplitude[500] = 300
amplitude[1023] = 300
check("threshold at both ends", m.peak_line(amplitude, 300)[0], [(0, 300, 0), (500, 300, 0), (1023, 300, 0)])

amplitude = [-40] * 1024
amplitude[600] = -7
check("negative threshold", m.peak_line(amplitude, -7)[0], [(600, -7, 0)])

# a peak at THRESHOLD 8 pixels before a larger one is suppressed and counted
amplitude = [0] * 1024
amplitude[200] = 300
amplitude[208] = 900
check("threshold peak replaced", m.peak_line(amplitude, 300), ([(208, 900, 1)], [208]))

amplitude = [0] * 1024
amplitude[1023] = 500
amplitude[0] = 400
check("peaks at both ends", m.peak_line(amplitude, 100)[0], [(0, 400, 0), (1023, 500, 0)])

amplitude = [0] * 1024
amplitude[300] = 200
amplitude[301] = 200
check("plateau keeps first", m.peak_line(amplitude, 100)[0], [(300, 200, 0)])

# chain of rising peaks 5 apart: every one replaces, the last is kept with four suppressed
amplitude = [0] * 1024
for i in range(5):
    amplitude[400 + 5 * i] = 200 + 10 * i
check("rising chain", m.peak_line(amplitude, 100)[0], [(420, 240, 4)])

check("defect record", m.defect_word(9, 5000, 1023, 70, -2),
      (1 << 44) | (4095 << 32) | (1023 << 22) | (63 << 16) | 0xFFFE)

# registers after reset, a bad op, an unmapped write, a fifth read
stim = [0] * 20
stim += [packet(2, 1, 0x00, 0)] + [0] * 40
stim += [packet(2, 2, 0x21, 0)] + [0] * 40
stim += [packet(2, 3, 0x2F, 0)] + [0] * 40
stim += [packet(7, 0, 0x00, 0)] + [0] * 40
stim += [packet(1, 0, 0x0A, 5)] + [0] * 40
stim += [packet(1, 0, 0x22, 0x1F0)] + [0] * 40
stim += [packet(2, 4, 0x22, 0)] + [0] * 100
stim += [packet(2, 5, 0x05, 0), packet(2, 6, 0x05, 0), packet(2, 7, 0x05, 0),
         packet(2, 8, 0x05, 0), packet(2, 9, 0x05, 0)] + [0] * 200
stim += [packet(2, 10, 0x02, 0)] + [0] * 40
chip = m.run_model(stim)
replies = [word for word, mask in chip.result_replies()]
check("reply of ID", replies[0], m.reply_word(1, 0x00, 0, 0xC0B5))
check("reply of VCOEF1", replies[1], m.reply_word(2, 0x21, 0, 32))
check("reply of HCOEF7 at 7 taps", replies[2], m.reply_word(3, 0x2F, 1, 0))
check("coefficient sign extension", replies[3], m.reply_word(4, 0x22, 0, 0xFFF0))
check("fifth read refused", len(replies), 9)
status = chip.result_replies()[-1]
check("status flags", status[0] & status[1] & 0xFFFF,
      (1 << m.STATUS_PACKET_ERROR) | (1 << m.STATUS_READ_OVERFLOW))
check("no ambiguity", chip.ambiguities, [])

# a memory-test start in the cycle after a line's last pixel is refused
stim = [0] * 20 + [(1 << 34) | samples(160, 120, 80, 120)] * 1024
stim += [packet(1, 0, 0x01, 4)] + [0] * 400
stim += [packet(2, 11, 0x02, 0)] + [0] * 40
chip = m.run_model(stim)
status = chip.result_replies()[-1]
check("start after the last pixel refused", status[0] & status[1] & 0xF, 1 << m.STATUS_MBIST_REFUSED)
check("no ambiguity after the refused start", chip.ambiguities, [])

# frames of equal pixels, each line's blanking before it and its gap at pixel 500 given, the frame end
# 3 cycles after the last line
EQUAL_PIXEL = (1 << 34) | samples(160, 120, 80, 120)
K = 10.0 / m.CORE_PERIOD_NS


def frame_stim(blanks, gaps=None, end=True):
    stim = [0] * 20
    starts = []
    for line, blank in enumerate(blanks):
        stim += [0] * blank
        starts.append(len(stim))
        gap = (gaps or {}).get(line, 0)
        stim += [EQUAL_PIXEL] * 500 + [0] * gap + [EQUAL_PIXEL] * 524
    if end:
        stim += [0] * 3 + [packet(1, 0, 0x01, 2)]
    return stim, starts


def pass_starts(stim):
    chip = m.run_model(stim)
    return [round(t, 3) for t in chip.flush[0].flush_starts], chip


# pass schedule: pass L + p starts the time from line L - p to line L after line L
stim, starts = frame_stim([0, 16, 26, 36, 46])
last = starts[-1]
check("pass schedule", pass_starts(stim)[0], [last + last - starts[4 - p] for p in range(1, 5)])

stim, starts = frame_stim([0, 26])
check("pass schedule of two lines", pass_starts(stim)[0], [starts[1] + 1050 * p for p in range(1, 5)])

stim, starts = frame_stim([0])
check("pass schedule of one line", pass_starts(stim)[0],
      [round(starts[0] + (1023 + 16 / K) * p, 3) for p in range(1, 5)])

# a last line longer than its period: every pass waits 14 core cycles after the slots before it
stim, starts = frame_stim([0, 12], {1: 11})
check("least blanking", pass_starts(stim)[0], [round(starts[1] + (1034 + 14 / K) * p, 3) for p in range(1, 5)])
check("no ambiguity of the held passes", pass_starts(stim)[1].ambiguities, [])

# a line 2 core cycles after the last pass has released pixel 1023 is discarded and counted, and one
# that follows the realignment is the first line of the next frame
stim, starts = frame_stim([0, 20])
passes_end = m.run_model(stim).flush[1]
stim += [0] * (math.ceil(passes_end + 2 / K) - len(stim)) + [EQUAL_PIXEL] * 1024 + [0] * 20
stim += [EQUAL_PIXEL] * 1024 + [0] * 40
stim += [packet(2, 1, 0x05, 0), 0, packet(2, 2, 0x09, 0)] + [0] * 100
chip = m.run_model(stim)
check("line after the passes discarded", [w & 0xFFFF for w, mask in chip.result_replies()], [1024, 2])
check("no ambiguity after the passes", chip.ambiguities, [])

stim, starts = frame_stim([0, 20])
passes_end = m.run_model(stim).flush[1]
stim += [0] * (round(passes_end + 14 / K) - len(stim)) + [EQUAL_PIXEL] * 1024 + [0] * 100
check("line at the end of the passes is ambiguous", len(m.run_model(stim).ambiguities) > 0, True)

# THRESHOLD 0 gives each line of equal pixels one record, at pixel 0. A receiver or transmitter reset
# before pixel 10 of line 5 resets the pipeline too, so the record of line 1 is lost, and the frame
# end finds no frame.
for bits in (0x20, 0x40):
    stim, starts = frame_stim([0, 20, 20, 20, 20, 20], end=False)
    cut = starts[5] + 10
    stim = [packet(1, 0, 0x10, 0)] + stim[:cut] + [packet(1, 0, 0x01, bits)] + stim[cut:]
    stim += [0] * 60 + [packet(1, 0, 0x01, 2)] + [0] * 6000
    stim += [packet(2, 3, 0x05, 0), 0, packet(2, 4, 0x02, 0)] + [0] * 100
    chip = m.run_model(stim)
    check("records before a cut by CONTROL %02x" % bits, [r.word for r in chip.result_records()],
          [m.defect_word(1, 0, 0, 0, 0)])
    check("no passes after a cut by CONTROL %02x" % bits, chip.result_replies()[1][0] >> 8 & 1, 0)
    check("no ambiguity around a cut by CONTROL %02x" % bits, chip.ambiguities, [])

# pixels during a transmitter reset in the blanking are discarded and counted
stim = [0] * 20 + [packet(1, 0, 0x01, 0x40)] + [0] * 5 + [EQUAL_PIXEL] * 30 + [0] * 40
stim += [packet(2, 5, 0x05, 0)] + [0] * 100
reply = m.run_model(stim).result_replies()[0]
check("pixels during a transmitter reset", (reply[0] & 0xFFFF, reply[1] & 0xFFFF), (30, 0xFFFF))

# a memory-test start with the frame end in one write ends the frame without its passes
stim, starts = frame_stim([0, 20, 20], end=False)
stim += [0] * 400 + [packet(1, 0, 0x01, 6)] + [0] * 100 + [packet(2, 6, 0x02, 0)] + [0] * 100
chip = m.run_model(stim)
status = chip.result_replies()[0]
check("memory test and frame end", (status[0] >> 8 & 1, status[0] & 1, chip.flush), (0, 1, None))

# a pixel 0 right behind a soft reset may still start a line
stim = frame_stim([0, 20], end=False)[0] + [0] * 20 + [packet(1, 0, 0x01, 0x10)] + [EQUAL_PIXEL] * 1024 + [0] * 100
check("pixel 0 behind a reset is ambiguous", len(m.run_model(stim).ambiguities) > 0, True)

print("%d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)
