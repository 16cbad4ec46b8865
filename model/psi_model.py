import math

LINE_PIXELS = 1024
LAST_PIXEL = LINE_PIXELS - 1
ALIGN_GAP = 12
SPACING = 11
CORE_PERIOD_NS = 8.695
PASS_BLANKING = 14
ONE_LINE_PERIOD = 16

# core cycles from the pins' edge of the last slot that a peak decision needs to the decision's
# record or count, measured on the RTL, and from the pins' edge of a CONTROL write to its soft reset
DECISION_DELAY = 30
LINE_END_DELAY = 36
RESET_REACH = 5.5
RECORD_SEND = 16
SOFT_RESET_CYCLES = 16
TIMING_MARGIN = 4
FLUSH_MARGIN = 6
FRAME_END_LEAD = 7

CORDIC_ANGLES = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5)
VCOEF_RESET = (8, 32, 48, 32, 8)
HCOEF_RESET = {
    5: (-32, 16, 64, 16, -32),
    7: (-16, -32, 16, 64, 16, -32, -16),
    9: (0, -16, -32, 16, 64, 16, -32, -16, 0),
}

ADDR_ID = 0x00
ADDR_CONTROL = 0x01
ADDR_STATUS = 0x02
ADDR_MBIST_FAIL = 0x03
ADDR_MBIST_ADDR = 0x04
ADDR_DROPPED_PIXELS = 0x05
ADDR_DROPPED_RECORDS = 0x06
ADDR_SUPPRESSED_PEAKS = 0x07
ADDR_LINE_COUNT = 0x08
ADDR_FRAME_COUNT = 0x09
ADDR_THRESHOLD = 0x10
ADDR_MOD_MIN = 0x11
ADDR_AMP_SHIFT = 0x12
ADDR_TILT_MODE = 0x13
ADDR_VCOEF = 0x20
ADDR_HCOEF = 0x28
ID_VALUE = 0xC0B5

OP_WRITE = 1
OP_READ = 2

CONTROL_FRAME_START = 0x01
CONTROL_FRAME_END = 0x02
CONTROL_MBIST_START = 0x04
CONTROL_RESET_PIPELINE = 0x10
CONTROL_RESET_RX = 0x20
CONTROL_RESET_TX = 0x40

STATUS_MBIST_BUSY = 0
STATUS_MBIST_DONE = 1
STATUS_MBIST_PASS = 2
STATUS_MBIST_REFUSED = 3
STATUS_PACKET_ERROR = 4
STATUS_READ_OVERFLOW = 5
STATUS_FRAMING = 6
STATUS_FIFO_OVERFLOW = 7
STATUS_FLUSH_BUSY = 8
STATUS_ALIGNED = 9
STATUS_PIPELINE_BUSY = 10
STICKY_BITS = (STATUS_MBIST_DONE, STATUS_MBIST_REFUSED, STATUS_PACKET_ERROR,
               STATUS_READ_OVERFLOW, STATUS_FRAMING, STATUS_FIFO_OVERFLOW)

MBIST_OPERATIONS = 10240
MBIST_SETUP_MAX = 160


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def clamp(value, low, high):
    return max(low, min(high, value))


def default_hcoef(taps):
    return HCOEF_RESET[taps]


def cordic(i_value, q_value):
    if i_value < 0:
        x = -i_value << 4
        y = -q_value << 4
        z = 32768
    else:
        x = i_value << 4
        y = q_value << 4
        z = 0
    for i, angle in enumerate(CORDIC_ANGLES):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + angle
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - angle
        assert -32768 <= x < 32768 and -32768 <= y < 32768
    z &= 0xFFFF
    phase = ((z + 8) >> 4) & 0xFFF
    modulation = min(1023, x >> 4)
    return phase, modulation


_cordic_cache = {}


def pixel_phase(word):
    s0 = word & 0xFF
    s1 = (word >> 8) & 0xFF
    s2 = (word >> 16) & 0xFF
    s3 = (word >> 24) & 0xFF
    key = (s0 - s2, s3 - s1)
    result = _cordic_cache.get(key)
    if result is None:
        result = cordic(*key)
        _cordic_cache[key] = result
    return result


def wrapped_difference(a, b):
    return ((a - b + 2048) % 4096) - 2048


def quality_line(above, centre, below, modulation, mod_min):
    rows = (above, centre, below)
    scores = []
    for x in range(LINE_PIXELS):
        left = max(x - 1, 0)
        right = min(x + 1, LAST_PIXEL)
        gradient = 0
        for row in rows:
            gradient += abs(wrapped_difference(row[x], row[left]))
            gradient += abs(wrapped_difference(row[right], row[x]))
        for column in (left, x, right):
            gradient += abs(wrapped_difference(centre[column], above[column]))
            gradient += abs(wrapped_difference(below[column], centre[column]))
        if modulation[x] < mod_min:
            scores.append(16383)
        else:
            scores.append(min(16383, gradient))
    return scores


def step(p, r):
    if p - r > 2048:
        return -1
    if p - r < -2048:
        return 1
    return 0


def unwrap_line(phase, score, previous=None):
    orders = [0] * LINE_PIXELS
    if previous is None:
        for x in range(1, LINE_PIXELS):
            orders[x] = (orders[x - 1] + step(phase[x], phase[x - 1])) & 63
    else:
        upper_height, upper_score = previous
        upper_order = [h >> 12 for h in upper_height]
        upper_phase = [h & 0xFFF for h in upper_height]
        orders[0] = (upper_order[0] + step(phase[0], upper_phase[0])) & 63
        for x in range(1, LINE_PIXELS):
            if score[x - 1] <= upper_score[x]:
                order = orders[x - 1] + step(phase[x], phase[x - 1])
            else:
                order = upper_order[x] + step(phase[x], upper_phase[x])
            orders[x] = order & 63
    return [(orders[x] << 12) | phase[x] for x in range(LINE_PIXELS)]


def tilt_line(heights, tilt_mode):
    values = [signed(h, 18) for h in heights]
    sum0 = sum(values)
    sum1 = sum(x * h for x, h in enumerate(values))
    numerator = 2 * sum1 - 1023 * sum0
    slope = (3 * numerator) >> 13
    residual = []
    for x, h in enumerate(values):
        fit = sum0 << 7
        if tilt_mode == 0:
            fit += slope * (2 * x - 1023)
        residual.append(saturate(h - ((fit + 65536) >> 17), 16))
    return residual


def filter_line(rows, vcoef, hcoef, amp_shift):
    vertical = []
    for x in range(LINE_PIXELS):
        total = 0
        for j in range(5):
            total += vcoef[j] * rows[j][x]
        vertical.append(saturate((total + 64) >> 7, 16))
    half = (len(hcoef) - 1) // 2
    amplitude = []
    for x in range(LINE_PIXELS):
        total = 0
        for i, coefficient in enumerate(hcoef):
            total += coefficient * vertical[clamp(x - half + i, 0, LAST_PIXEL)]
        amplitude.append(saturate(total >> amp_shift, 16))
    return amplitude


def peak_line(amplitude, threshold):
    kept = []
    suppressions = []
    candidate = None
    suppressed = 0
    for x in range(LINE_PIXELS):
        if candidate is not None and x - candidate[0] > SPACING:
            kept.append((candidate[0], candidate[1], min(63, suppressed)))
            candidate = None
            suppressed = 0
        left = amplitude[x - 1] if x > 0 else -32768
        right = amplitude[x + 1] if x < LAST_PIXEL else -32768
        value = amplitude[x]
        if value >= threshold and value > left and value >= right:
            if candidate is None:
                candidate = (x, value)
            else:
                suppressed += 1
                suppressions.append(x)
                if value > candidate[1]:
                    candidate = (x, value)
    if candidate is not None:
        kept.append((candidate[0], candidate[1], min(63, suppressed)))
    return kept, suppressions


def defect_word(frame_number, line, pixel, suppressed, amplitude):
    word = (frame_number & 7) << 44
    word |= min(line, 4095) << 32
    word |= pixel << 22
    word |= min(suppressed, 63) << 16
    word |= amplitude & 0xFFFF
    return word


def reply_word(tag, addr, bad_address, data):
    return (1 << 47) | (tag << 40) | (addr << 32) | (bad_address << 16) | (data & 0xFFFF)


class Settings:
    def __init__(self, taps):
        self.taps = taps
        self.threshold = 0x0100
        self.mod_min = 0x0010
        self.amp_shift = 0x0008
        self.tilt_mode = 0
        self.vcoef = [v & 0xFF for v in VCOEF_RESET]
        self.hcoef = [h & 0x3FF for h in default_hcoef(taps)]

    def copy(self):
        other = Settings(self.taps)
        other.threshold = self.threshold
        other.mod_min = self.mod_min
        other.amp_shift = self.amp_shift
        other.tilt_mode = self.tilt_mode
        other.vcoef = list(self.vcoef)
        other.hcoef = list(self.hcoef)
        return other

    def is_double_buffered(self, addr):
        if addr in (ADDR_THRESHOLD, ADDR_MOD_MIN, ADDR_AMP_SHIFT, ADDR_TILT_MODE):
            return True
        if ADDR_VCOEF <= addr < ADDR_VCOEF + 5:
            return True
        return ADDR_HCOEF <= addr < ADDR_HCOEF + self.taps

    def write(self, addr, data):
        if addr == ADDR_THRESHOLD:
            self.threshold = data & 0xFFFF
        elif addr == ADDR_MOD_MIN:
            self.mod_min = data & 0x3FF
        elif addr == ADDR_AMP_SHIFT:
            self.amp_shift = data & 0xF
        elif addr == ADDR_TILT_MODE:
            self.tilt_mode = data & 1
        elif ADDR_VCOEF <= addr < ADDR_VCOEF + 5:
            self.vcoef[addr - ADDR_VCOEF] = data & 0xFF
        else:
            self.hcoef[addr - ADDR_HCOEF] = data & 0x3FF

    def read(self, addr):
        if addr == ADDR_THRESHOLD:
            return self.threshold
        if addr == ADDR_MOD_MIN:
            return self.mod_min
        if addr == ADDR_AMP_SHIFT:
            return self.amp_shift
        if addr == ADDR_TILT_MODE:
            return self.tilt_mode
        if ADDR_VCOEF <= addr < ADDR_VCOEF + 5:
            return signed(self.vcoef[addr - ADDR_VCOEF], 8) & 0xFFFF
        return signed(self.hcoef[addr - ADDR_HCOEF], 10) & 0xFFFF

    def vcoef_signed(self):
        return [signed(v, 8) for v in self.vcoef]

    def hcoef_signed(self):
        return [signed(h, 10) for h in self.hcoef]


class Record:
    def __init__(self, word, center, span, queued, line, pixel):
        self.word = word
        self.center = center
        self.span = span
        self.queued = queued
        self.line = line
        self.pixel = pixel
        self.cancelled = False


class Frame:
    def __init__(self, chip, number):
        self.chip = chip
        self.number = number
        self.pixels = []
        self.times = []
        self.settings = []
        self.phase = {}
        self.modulation = {}
        self.score = {}
        self.height = {}
        self.residual = {}
        self.flushed_last = None
        self.flush_starts = None
        self.flush_active = None

    def line_start(self, t, settings):
        self.pixels.append([])
        self.times.append([])
        self.settings.append(settings.copy())

    def add_pixel(self, t, word):
        self.pixels[-1].append(word)
        self.times[-1].append(t)

    def complete_lines(self):
        count = len(self.pixels)
        if count and len(self.pixels[-1]) < LINE_PIXELS:
            count -= 1
        return count

    def pass_start(self, n):
        if n < len(self.times) and self.times[n]:
            return self.times[n][0]
        return self.flush_starts[n - self.flushed_last - 1]

    def pass_time(self, n, x):
        if n < len(self.times) and len(self.times[n]) > x:
            return self.times[n][x]
        return self.pass_start(n) + (x * self.flush_active) / LAST_PIXEL

    # The decision on pixel x waits for the slots of its right neighbour, the horizontal look-ahead
    # and two more stages, and a record for those of its hold as well, so gaps among those slots
    # add to the four line periods of the record's bound.
    def ahead(self, pixel):
        return pixel + 3 + (self.chip.taps - 1) // 2

    def record_span(self, line, n, pixel):
        ahead = min(self.ahead(pixel + SPACING), LAST_PIXEL)
        slot = self.pass_time(n, pixel)
        extra = self.pass_time(n, ahead) - slot - (ahead - pixel)
        return slot - self.times[line][pixel] + extra

    def decided(self, n, pixel):
        ahead = self.ahead(pixel)
        if ahead > LAST_PIXEL:
            return self.pass_time(n, LAST_PIXEL) + LINE_END_DELAY / self.chip.k
        return self.pass_time(n, ahead) + DECISION_DELAY / self.chip.k

    # pass n runs phase on line n, quality and unwrap on n - 1, tilt on n - 2, filter and
    # peak on n - 4, every unit with the settings that line n loaded
    def run_pass(self, n, settings, last, emit):
        if n <= last and n not in self.phase:
            pairs = [pixel_phase(word) for word in self.pixels[n]]
            self.phase[n] = [p for p, m in pairs]
            self.modulation[n] = [m for p, m in pairs]

        line = n - 1
        if 0 <= line <= last:
            above = self.phase[max(line - 1, 0)]
            below = self.phase[min(line + 1, last)]
            self.score[line] = quality_line(above, self.phase[line], below,
                                            self.modulation[line], settings.mod_min)
            previous = None
            if line > 0:
                previous = (self.height[line - 1], self.score[line - 1])
            self.height[line] = unwrap_line(self.phase[line], self.score[line], previous)

        line = n - 2
        if 0 <= line <= last:
            self.residual[line] = tilt_line(self.height[line], settings.tilt_mode)

        line = n - 4
        if 0 <= line <= last:
            return self.detect(line, n, settings, last, emit)
        return []

    def detect(self, line, n, settings, last, emit, residual=None):
        if residual is None:
            residual = self.residual
        rows = [residual[clamp(line - 2 + j, 0, last)] for j in range(5)]
        amplitude = filter_line(rows, settings.vcoef_signed(), settings.hcoef_signed(),
                                settings.amp_shift)
        kept, suppressions = peak_line(amplitude, signed(settings.threshold, 16))
        if not emit:
            return kept, suppressions
        chip = self.chip
        for pixel, value, suppressed in kept:
            word = defect_word(self.number, line, pixel, suppressed, value)
            center = self.times[line][pixel]
            queued = self.decided(n, pixel + SPACING)
            chip.add_record(Record(word, center, self.record_span(line, n, pixel), queued, line, pixel))
        for pixel in suppressions:
            chip.add_suppression(self.decided(n, pixel))
        return kept

    def complete_pass(self, n):
        self.run_pass(n, self.settings[n], n, True)

    # Pass last + p starts the period of line last + 1 - p after pass last + p - 1, or after line
    # last for p = 1, and the second line's period stands in for the lines that the frame lacks.
    # A pass never starts within PASS_BLANKING core cycles of the last slot before it.
    def flush(self, chip_k):
        last = self.complete_lines() - 1
        self.flushed_last = last
        start = self.times[last][0]
        active = self.times[last][LAST_PIXEL] - start
        if last >= 1:
            intervals = [self.times[line][0] - self.times[line - 1][0]
                         for line in (max(last + 1 - p, 1) for p in range(1, 5))]
        else:
            intervals = [active + ONE_LINE_PERIOD / chip_k] * 4
        end = self.times[last][LAST_PIXEL]
        self.flush_starts = []
        for interval in intervals:
            start = max(start + interval, end + PASS_BLANKING / chip_k)
            self.flush_starts.append(start)
            end = start + active
        self.flush_active = active
        settings = self.settings[last]
        for n in range(last + 1, last + 5):
            self.run_pass(n, settings, last, True)
        return end

    def cut_pass(self, partial):
        line = partial - 4
        if line < 0:
            return [], []
        settings = self.settings[partial]
        residual = dict(self.residual)
        residual[partial - 2] = tilt_line(self.height[partial - 2], settings.tilt_mode)
        return self.detect(line, partial, settings, partial - 2, False, residual)


class LiveBit:
    def __init__(self):
        self.changes = []

    def change(self, t, value, before, after):
        self.changes.append((t, value, before, after))

    def value(self, t):
        value = 0
        certain = True
        for when, new, before, after in self.changes:
            if when - before <= t <= when + after:
                certain = False
            if when <= t:
                value = new
        return value, certain


class Chip:
    def __init__(self, filter_taps=5, pix_period_ns=10.0):
        self.taps = filter_taps
        self.k = pix_period_ns / CORE_PERIOD_NS
        self.soft_window = math.ceil(16 / self.k) + 4
        self.reset_lead = math.ceil(4 / self.k)
        self.records = []
        self.replies = []
        self.ambiguities = []
        self.suppression_events = []
        self.power_on(0)

    # a stream whose outcome depends on cycle timing that the model cannot place closely enough
    # is refused rather than guessed
    def ambiguous(self, t, text):
        self.ambiguities.append((t, text))

    def power_on(self, t):
        self.settings = Settings(self.taps)
        self.sticky = {bit: 0 for bit in STICKY_BITS}
        self.sticky_settle = {bit: -1 for bit in STICKY_BITS}
        self.mbist_busy = LiveBit()
        self.mbist_pass = LiveBit()
        self.flush_busy = LiveBit()
        self.aligned_bit = LiveBit()
        self.mbist_fail = 0
        self.mbist_addr = 0
        self.dropped_pixels = 0
        self.dropped_pixels_unsure = False
        self.last_discard = -1000
        self.dropped_records = 0
        self.suppressed_clear = t
        self.line_count = 0
        self.frame_count = 0
        self.count_changes = []
        self.aligned = False
        self.idle_run = 0
        self.gap_from = t
        self.gap_unsure = 3
        self.line_pixel = 0
        self.next_first = True
        self.frame = None
        self.frame_end_pending = False
        self.flush = None
        self.mbist_end = None
        self.rx_reset = None
        self.pipe_reset = None
        self.tx_reset = None
        self.reset_edge = None
        self.outstanding = []
        self.last_line_end = -1000
        self.line_start_time = -1000
        self.in_reset = False
        self.reset_settle = -1

    def add_record(self, record):
        self.records.append(record)

    def add_suppression(self, when, sure=True):
        self.suppression_events.append([when, True, sure])

    def run(self, stim):
        for t, word in enumerate(stim):
            self.advance(t)
            if (word >> 35) & 1:
                self.chip_reset(t)
                continue
            if self.in_reset:
                self.in_reset = False
                self.reset_settle = t + 6
                self.gap_from = t + 3
                self.gap_unsure = 3
            valid = (word >> 34) & 1
            packet = (word >> 33) & 1
            data = word & 0xFFFFFFFF
            if not valid:
                self.count_idle(t)
                continue
            if not packet and self.reset_edge is not None and t <= self.reset_edge + self.reset_lead:
                self.ambiguous(t, "pixel 0 close to the start of a soft reset")
            if self.rx_reset is not None and self.rx_reset < t <= self.rx_reset + self.soft_window + 12:
                if packet:
                    self.ambiguous(t, "packet word close to a receiver reset")
                else:
                    self.idle_run = 0
                    self.dropped_pixels_unsure = True
                continue
            if packet:
                self.count_idle(t)
                self.packet(t, data)
            else:
                self.pixel(t, data)
        return self

    def count_idle(self, t):
        if t >= self.gap_from:
            self.idle_run += 1

    def advance(self, t):
        if self.mbist_end is not None and t >= self.mbist_end:
            self.mbist_finish(self.mbist_end)
        if self.flush is not None and t > self.flush[2]:
            self.flush = None

    def discard(self, t, unsure=False):
        self.dropped_pixels = min(0xFFFF, self.dropped_pixels + 1)
        self.last_discard = t
        if unsure:
            self.dropped_pixels_unsure = True

    # pixels

    def pixel(self, t, word):
        gap = self.idle_run
        self.idle_run = 0
        if self.mbist_end is not None:
            self.discard(t)
            return
        if t < self.reset_settle:
            self.discard(t, True)
            return
        if self.pipe_reset is not None and self.pipe_reset < t <= self.pipe_reset + self.soft_window:
            self.discard(t, t <= self.pipe_reset + 10)
            return
        if not self.aligned:
            if gap < ALIGN_GAP:
                self.discard(t)
                return
            if self.gap_started_at_reset(t, gap):
                self.ambiguous(t, "alignment too close to the end of a reset")
            self.aligned = True
            self.aligned_bit.change(t - gap + ALIGN_GAP, 1, 30, 30)
            self.line_pixel = 0
            self.next_first = True
        if self.line_pixel == 0:
            # pixels are taken again from the 14th core cycle after the last pass's last slot
            if self.flush is not None and t < self.flush[1] + (PASS_BLANKING + FLUSH_MARGIN) / self.k:
                if t > self.flush[1] + (PASS_BLANKING - FLUSH_MARGIN) / self.k:
                    self.ambiguous(t, "pixel close to the end of the passes after frame end")
                self.discard(t)
                self.lose_alignment(t)
                return
            self.start_line(t)
        elif gap >= ALIGN_GAP:
            self.set_sticky(STATUS_FRAMING, t, 30)
        self.frame.add_pixel(t, word)
        self.line_pixel += 1
        if self.line_pixel == LINE_PIXELS:
            self.complete_line(t)

    def gap_started_at_reset(self, t, gap):
        return t - gap <= self.gap_from and gap - ALIGN_GAP < self.gap_unsure

    def lose_alignment(self, t, gap_from=None, unsure=0):
        if self.aligned:
            self.aligned_bit.change(t, 0, 30, 30)
        self.aligned = False
        self.line_pixel = 0
        self.next_first = True
        self.idle_run = 0
        if gap_from is not None:
            self.gap_from = gap_from
            self.gap_unsure = unsure
        else:
            self.gap_from = t
            self.gap_unsure = 0

    def start_line(self, t):
        if self.next_first or self.frame is None:
            if self.frame is not None:
                self.abandon(t)
            self.frame_count = (self.frame_count + 1) & 0xFFFF
            self.line_count = 0
            self.count_changes.append(t)
            self.frame = Frame(self, self.frame_count)
            self.next_first = False
        self.line_start_time = t
        self.frame.line_start(t, self.settings)

    def complete_line(self, t):
        self.line_pixel = 0
        self.last_line_end = t
        self.line_count = min(0xFFFF, self.line_count + 1)
        self.count_changes.append(t)
        frame = self.frame
        frame.complete_pass(frame.complete_lines() - 1)
        if self.frame_end_pending:
            self.frame_end_pending = False
            self.start_flush(t, False)

    # A pass cut inside a line keeps what psi_peak decided before the cut (kill), less whatever
    # a reset finds on its way out (send).
    def abandon(self, kill, send=0):
        frame = self.frame
        self.frame = None
        self.frame_end_pending = False
        if frame is None or len(frame.pixels) == frame.complete_lines():
            return

        partial = len(frame.pixels) - 1
        line = partial - 4
        times = frame.times[partial]
        margin = TIMING_MARGIN / self.k

        def decided(pixel):
            if min(frame.ahead(pixel), LAST_PIXEL) >= len(times):
                return math.inf
            return frame.decided(partial, pixel)

        kept, suppressions = frame.cut_pass(partial)
        for pixel, value, suppressed in kept:
            queued = decided(pixel + SPACING)
            if queued + send < kill - margin:
                word = defect_word(frame.number, line, pixel, suppressed, value)
                self.add_record(Record(word, frame.times[line][pixel], frame.record_span(line, partial, pixel),
                                       queued, line, pixel))
            elif queued < kill + margin:
                self.ambiguous(kill, "record of line %d pixel %d in a pass cut at the reset" % (line, pixel))
        for pixel in suppressions:
            when = decided(pixel)
            if when < kill + margin:
                self.add_suppression(when, when < kill - margin)

    def start_flush(self, t, in_blanking=True):
        frame = self.frame
        last = frame.complete_lines() - 1
        self.frame = None
        self.next_first = True
        end = frame.flush(self.k)
        if in_blanking and t > frame.flush_starts[0] - FRAME_END_LEAD / self.k:
            self.ambiguous(t, "frame end later than the first pass after frame end")

        self.flush = (frame, end, end + 100)
        self.flush_busy.change(t, 1, 30, 30)
        self.flush_busy.change(end + 100, 0, 200, 200)

    # resets

    # Records queued before kill, less the time to send them, are kept and later ones are lost,
    # except that a transmitter reset leaves those that reach the queue after it ends (until).
    def cancel_records(self, kill, reason, send=0, until=None):
        margin = TIMING_MARGIN / self.k
        for record in self.records:
            if record.cancelled or record.queued + send < kill - margin:
                continue
            if until is not None and record.queued > until + margin:
                continue
            if until is not None or record.queued < kill + margin:
                self.ambiguous(kill, "record of line %d pixel %d close to %s" % (record.line, record.pixel, reason))
            else:
                record.cancelled = True
        if until is not None:
            return
        for event in self.suppression_events:
            if event[1] and event[0] >= kill - margin:
                if event[0] < kill + margin:
                    event[2] = False
                else:
                    event[1] = False

    def cancel_replies(self, t, reason):
        for low, high, reply in self.outstanding:
            if high <= t:
                continue
            if t < low:
                reply[2] = True
            else:
                self.ambiguous(t, "reply close to %s" % reason)
        self.outstanding = []

    def chip_reset(self, t):
        if not self.in_reset:
            self.cancel_records(t, "chip reset", RECORD_SEND / self.k)
            self.cancel_replies(t, "chip reset")
            self.abandon(t, RECORD_SEND / self.k)
            if self.flush is not None:
                self.flush = None
            self.power_on(t)
        self.in_reset = True
        self.gap_from = t + 3

    # a pixel right behind a CONTROL write may still be taken before its reset starts
    def soft_reset_edge(self, t):
        if self.aligned and self.line_pixel == 0:
            self.reset_edge = t

    # a receiver or transmitter reset that cuts a line resets the pipeline as well
    def cut_line(self, t, reason):
        self.pipe_reset = t
        kill = t + RESET_REACH / self.k
        self.cancel_records(kill, reason)
        self.abandon(kill)

    def reset_rx(self, t):
        self.rx_reset = t
        self.soft_reset_edge(t)
        if self.line_pixel > 0 and self.frame is not None:
            self.cut_line(t, "receiver reset")
        self.lose_alignment(t, t + self.soft_window, 12)

    def reset_pipeline(self, t):
        self.pipe_reset = t
        self.soft_reset_edge(t)
        kill = t + RESET_REACH / self.k
        self.cancel_records(kill, "pipeline reset")
        self.abandon(kill)
        if self.flush is not None:
            self.flush_busy.change(t, 0, 30, 30)
            self.flush = None
        self.frame_end_pending = False
        self.lose_alignment(t, t + self.soft_window, 12)

    def reset_tx(self, t):
        self.tx_reset = t
        self.soft_reset_edge(t)
        if self.line_pixel > 0 and self.frame is not None:
            self.cut_line(t, "transmitter reset")
        kill = t + RESET_REACH / self.k
        self.cancel_records(kill, "transmitter reset", RECORD_SEND / self.k, kill + SOFT_RESET_CYCLES / self.k)
        self.cancel_replies(t, "transmitter reset")
        self.lose_alignment(t, t + self.soft_window, 12)

    # memory test

    def mbist_duration(self):
        return (MBIST_OPERATIONS + 60) / self.k

    def mbist_start(self, t):
        if self.mbist_end is not None:
            return
        busy = False
        if self.line_pixel > 0:
            busy = True
        elif self.flush is not None and t < self.flush[2] - 200:
            busy = True
        elif t - self.last_line_end <= 4:
            # the line's last pixel is still in the pipeline
            busy = True
        elif self.flush is not None or t - self.last_line_end < 300:
            self.ambiguous(t, "memory-test start close to the end of pixel work")
        if busy:
            self.set_sticky(STATUS_MBIST_REFUSED, t, 0)
            return
        self.mbist_end = t + self.mbist_duration()
        window = (MBIST_SETUP_MAX + 60) / self.k + 20
        self.mbist_busy.change(t, 1, 0, 10)
        self.mbist_busy.change(self.mbist_end, 0, window, window)
        self.mbist_pass.change(t, 0, 0, self.mbist_duration() + window)
        self.mbist_pass.change(self.mbist_end, 1, window, window)
        self.abandon(t)
        self.lose_alignment(t)

    def mbist_finish(self, end):
        window = (MBIST_SETUP_MAX + 60) / self.k + 20
        self.mbist_end = None
        self.set_sticky(STATUS_MBIST_DONE, end, window)
        self.mbist_fail = 0
        self.mbist_addr = 0
        self.lose_alignment(int(end), int(end), int(window))

    # packets

    def set_sticky(self, bit, t, settle):
        self.sticky[bit] = 1
        self.sticky_settle[bit] = max(self.sticky_settle[bit], t + settle)

    def packet(self, t, word):
        op = (word >> 28) & 0xF
        tag = (word >> 24) & 0xF
        addr = (word >> 16) & 0xFF
        data = word & 0xFFFF
        if op == OP_WRITE:
            self.write(t, addr, data)
        elif op == OP_READ:
            self.read(t, tag, addr)
        else:
            self.set_sticky(STATUS_PACKET_ERROR, t, 0)

    def mapped(self, addr):
        if addr <= ADDR_FRAME_COUNT:
            return True
        return self.settings.is_double_buffered(addr)

    def write(self, t, addr, data):
        if not self.mapped(addr) or addr in (ADDR_ID, ADDR_MBIST_FAIL, ADDR_MBIST_ADDR,
                                             ADDR_LINE_COUNT, ADDR_FRAME_COUNT):
            self.set_sticky(STATUS_PACKET_ERROR, t, 0)
            return
        if addr == ADDR_CONTROL:
            self.control(t, data)
        elif addr == ADDR_STATUS:
            for bit in STICKY_BITS:
                if (data >> bit) & 1:
                    if self.sticky_settle[bit] >= t:
                        self.ambiguous(t, "status flag cleared while it may still be set")
                    self.sticky[bit] = 0
        elif addr == ADDR_DROPPED_PIXELS:
            if t - self.last_discard < 30:
                self.ambiguous(t, "dropped-pixel counter cleared while pixels are discarded")
            self.dropped_pixels = 0
            self.dropped_pixels_unsure = False
        elif addr == ADDR_DROPPED_RECORDS:
            self.dropped_records = 0
        elif addr == ADDR_SUPPRESSED_PEAKS:
            if self.suppressed_unsure(t):
                self.ambiguous(t, "suppressed-peak counter cleared while peaks are counted")
            self.suppressed_clear = t
        else:
            if self.line_pixel > 0 and t - self.line_start_time <= 64:
                self.ambiguous(t, "write of a double-buffered register at the start of a line")
            self.settings.write(addr, data)

    def suppressed_value(self, t):
        total = 0
        for when, alive, sure in self.suppression_events:
            if alive and self.suppressed_clear < when <= t:
                total += 1
        return min(0xFFFF, total)

    def suppressed_unsure(self, t):
        for when, alive, sure in self.suppression_events:
            if alive and (abs(when - t) < 100 or abs(when - self.suppressed_clear) < 100):
                return True
        return False

    # a count that a reset may or may not have cut stays unknown until the counter is cleared
    def suppressed_unknown(self, t):
        return any(alive and not sure and self.suppressed_clear < when <= t
                   for when, alive, sure in self.suppression_events)

    def control(self, t, data):
        if data & CONTROL_RESET_RX:
            self.reset_rx(t)
        if data & CONTROL_RESET_PIPELINE:
            self.reset_pipeline(t)
        if data & CONTROL_RESET_TX:
            self.reset_tx(t)
        if data & CONTROL_MBIST_START:
            self.mbist_start(t)
        if data & CONTROL_FRAME_END:
            if self.frame is not None:
                if self.line_pixel > 0:
                    self.frame_end_pending = True
                else:
                    self.start_flush(t)
        if data & CONTROL_FRAME_START:
            self.next_first = True
            if self.frame is not None and self.line_pixel == 0:
                self.abandon(t)

    def register(self, t, addr):
        full = 0xFFFF
        if addr == ADDR_ID:
            return ID_VALUE, full
        if addr == ADDR_CONTROL:
            return 0, full
        if addr == ADDR_STATUS:
            value = 0
            mask = full
            for bit in STICKY_BITS:
                value |= self.sticky[bit] << bit
                if self.sticky_settle[bit] >= t:
                    mask &= ~(1 << bit)
            for bit, live in ((STATUS_MBIST_BUSY, self.mbist_busy), (STATUS_MBIST_PASS, self.mbist_pass),
                              (STATUS_FLUSH_BUSY, self.flush_busy), (STATUS_ALIGNED, self.aligned_bit)):
                bit_value, certain = live.value(t)
                if bit == STATUS_ALIGNED and not self.aligned:
                    certain = False
                value |= bit_value << bit
                if not certain:
                    mask &= ~(1 << bit)
            mask &= ~(1 << STATUS_PIPELINE_BUSY)
            return value & mask, mask
        if addr == ADDR_MBIST_FAIL:
            return self.mbist_fail, full
        if addr == ADDR_MBIST_ADDR:
            return self.mbist_addr, full
        if addr == ADDR_DROPPED_PIXELS:
            if self.dropped_pixels_unsure or t - self.last_discard < 30:
                return 0, 0
            return self.dropped_pixels, full
        if addr == ADDR_DROPPED_RECORDS:
            return self.dropped_records, full
        if addr == ADDR_SUPPRESSED_PEAKS:
            if self.suppressed_unsure(t) or self.suppressed_unknown(t) or self.line_pixel > 0:
                return 0, 0
            return self.suppressed_value(t), full
        if addr in (ADDR_LINE_COUNT, ADDR_FRAME_COUNT):
            if self.line_pixel > 0 or any(abs(t - when) < 30 for when in self.count_changes):
                return 0, 0
            if addr == ADDR_LINE_COUNT:
                return self.line_count, full
            return self.frame_count, full
        return self.settings.read(addr), full

    def read(self, t, tag, addr):
        self.outstanding = [entry for entry in self.outstanding if entry[1] > t]
        certain = sum(1 for low, high, reply in self.outstanding if low > t)
        possible = len(self.outstanding)
        if certain >= 4:
            self.set_sticky(STATUS_READ_OVERFLOW, t, 0)
            return
        if possible >= 4:
            self.ambiguous(t, "fifth read while an earlier reply may be ending")
        if self.tx_reset is not None and self.tx_reset < t <= self.tx_reset + self.soft_window + 12:
            if self.tx_reset + 5 <= t <= self.tx_reset + 10:
                return
            self.ambiguous(t, "read close to a transmitter reset")
        if self.mapped(addr):
            value, mask = self.register(t, addr)
            bad = 0
        else:
            value, mask, bad = 0, 0xFFFF, 1
        reply = [reply_word(tag, addr, bad, value), 0xFFFFFFFF0000 | mask, False, t]
        self.replies.append(reply)
        busy_until = t
        if self.line_pixel > 0:
            busy_until = self.line_start_time + LINE_PIXELS + 120
        elif t - self.last_line_end < 120:
            busy_until = self.last_line_end + 120
        if self.flush is not None:
            busy_until = max(busy_until, self.flush[2] + 40)
        low = t + 8
        high = max(t + 12, busy_until)
        if self.outstanding:
            low = max(low, self.outstanding[-1][0] + 10)
            high = max(high, self.outstanding[-1][1])
        self.outstanding.append((low, high + 14, reply))

    # results

    def result_records(self):
        return [r for r in self.records if not r.cancelled]

    def result_replies(self):
        return [(word, mask) for word, mask, cancelled, t in self.replies if not cancelled]


def run_model(stim, filter_taps=5, pix_period_ns=10.0):
    return Chip(filter_taps, pix_period_ns).run(stim)
