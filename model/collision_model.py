"""Bit-accurate reference model of the collision resolver."""

import math
from collections import namedtuple

# Tables

T = [math.floor(32767 * math.sin(math.pi * i / 512) + 0.5) for i in range(257)]
H = [16384] + [math.floor(16384 * (math.pi * i / 64) / math.sin(math.pi * i / 64) + 0.5)
               for i in range(1, 33)]


def _segment_magnitude(offset, ratio):
    if offset == 0:
        return ratio
    return abs(math.sin(math.pi * offset * ratio)) / (math.pi * abs(offset))


def _expected_fraction(delta, step):
    ratio = step / 8
    centre = math.floor(32768 * _segment_magnitude(delta / 32, ratio) + 0.5)
    right = math.floor(32768 * _segment_magnitude(1 - delta / 32, ratio) + 0.5)
    left = math.floor(32768 * _segment_magnitude(1 + delta / 32, ratio) + 0.5)
    if right > left:
        return min(16, (32 * right) // (centre + right))
    return 0


# fraction estimate of a tone |delta|/32 bin off over step * N/8 samples, at P[|delta|*8 + step-1]
P = [_expected_fraction(delta, step) for delta in range(17) for step in range(1, 9)]


# Integer helpers

def rsh(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return min(32767, max(-32768, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack_point(point):
    return ((point[0] & 0xFFFF) << 16) | (point[1] & 0xFFFF)


def unpack_point(word):
    return (to_signed(word >> 16, 16), to_signed(word, 16))


# Sine and unit values

def sine_index(p):
    quadrant = (p >> 8) & 3
    r = p & 255
    if quadrant == 0:
        return T[r]
    if quadrant == 1:
        return T[256 - r]
    if quadrant == 2:
        return -T[r]
    return -T[256 - r]


def cosine_index(p):
    return sine_index((p + 256) & 1023)


def unit(phase16):
    """(C, S) = cos + j sin of a 16-bit phase, Q15."""
    p = (phase16 & 0xFFFF) >> 6
    return (cosine_index(p), sine_index(p))


def multiply(point, factor):
    """point * (c + jd), Q15 with rounding and saturation."""
    a, b = point
    c, d = factor
    return (sat16(rsh(a * c - b * d, 15)), sat16(rsh(a * d + b * c, 15)))


def multiply_conjugate(point, factor):
    """point * (c - jd)."""
    return multiply(point, (factor[0], -factor[1]))


# Dechirp

def chirp_phase(n, sf, tone_offset):
    return (n * n * (1 << (15 - sf)) - n * (1 << 15) + tone_offset * n * (1 << (11 - sf))) & 0xFFFF


def dechirp(samples, sf, tone_offset):
    points = []
    for n, sample in enumerate(samples):
        C, S = unit(chirp_phase(n, sf, tone_offset))
        sI, sQ = sample
        points.append((sat16(rsh(sI * C + sQ * S, 15)), sat16(rsh(sQ * C - sI * S, 15))))
    return points


# Transform

def stage_spans(sf):
    """Radix-4 spans in order, then 1 for the radix-2 stage when SF is odd."""
    spans = []
    span = (1 << sf) // 4
    while span >= 1:
        spans.append(span)
        span //= 4
    radix2 = sf % 2 == 1
    return spans, radix2


def twiddle(e):
    p = (2 * e) & 1023
    return (cosine_index(p), -sine_index(p))


def radix4_butterfly(x, j, span):
    x0, x1, x2, x3 = x
    a0 = (x0[0] + x2[0], x0[1] + x2[1])
    a1 = (x0[0] - x2[0], x0[1] - x2[1])
    a2 = (x1[0] + x3[0], x1[1] + x3[1])
    a3 = (x1[0] - x3[0], x1[1] - x3[1])
    u = [(a0[0] + a2[0], a0[1] + a2[1]),
         (a1[0] + a3[1], a1[1] - a3[0]),
         (a0[0] - a2[0], a0[1] - a2[1]),
         (a1[0] - a3[1], a1[1] + a3[0])]
    v = [(sat16(rsh(re, 2)), sat16(rsh(im, 2))) for re, im in u]
    step = 512 // (4 * span)
    z = [v[0]]
    for k in (1, 2, 3):
        z.append(multiply(v[k], twiddle((k * j * step) % 512)))
    return z


def radix4_groups(n_points, span):
    """Butterflies of one radix-4 stage as (j, four positions)."""
    groups = []
    for i in range(n_points):
        if i % (4 * span) < span:
            groups.append((i % span, (i, i + span, i + 2 * span, i + 3 * span)))
    return groups


def transform(points, sf):
    """In-place transform; returns the values by position."""
    n_points = 1 << sf
    assert len(points) == n_points
    data = list(points)
    spans, radix2 = stage_spans(sf)
    for span in spans:
        for j, places in radix4_groups(n_points, span):
            outputs = radix4_butterfly([data[place] for place in places], j, span)
            for place, value in zip(places, outputs):
                data[place] = value
    if radix2:
        for i in range(0, n_points, 2):
            x0, x1 = data[i], data[i + 1]
            data[i] = (sat16(rsh(x0[0] + x1[0], 1)), sat16(rsh(x0[1] + x1[1], 1)))
            data[i + 1] = (sat16(rsh(x0[0] - x1[0], 1)), sat16(rsh(x0[1] - x1[1], 1)))
    return data


def bit_field(value, high, low):
    return (value >> low) & ((1 << (high - low + 1)) - 1)


def bin_at_position(i, sf):
    if sf == 9:
        return (bit_field(i, 8, 7) + 4 * bit_field(i, 6, 5) + 16 * bit_field(i, 4, 3)
                + 64 * bit_field(i, 2, 1) + 256 * bit_field(i, 0, 0))
    if sf == 8:
        return (bit_field(i, 7, 6) + 4 * bit_field(i, 5, 4) + 16 * bit_field(i, 3, 2)
                + 64 * bit_field(i, 1, 0))
    if sf == 7:
        return (bit_field(i, 6, 5) + 4 * bit_field(i, 4, 3) + 16 * bit_field(i, 2, 1)
                + 64 * bit_field(i, 0, 0))
    raise ValueError(f"no transform for SF{sf}")


def spectrum(points, sf):
    """Transform output by bin."""
    by_position = transform(points, sf)
    by_bin = [None] * len(by_position)
    for i, value in enumerate(by_position):
        by_bin[bin_at_position(i, sf)] = value
    return by_bin


# Working-bank mapping

def bank_of(n):
    return (bit_field(n, 1, 0) + bit_field(n, 3, 2) + bit_field(n, 5, 4)
            + bit_field(n, 7, 6) + bit_field(n, 8, 8)) % 4


def address_of(n, slot):
    return ((slot & 3) << 7) | bit_field(n, 8, 2)


# Peak search

Peak = namedtuple("Peak", "bin value magnitude fraction left right", defaults=((0, 0), (0, 0)))


def magnitude(value):
    a = abs(value[0])
    b = abs(value[1])
    big = max(a, b)
    small = min(a, b)
    return big + (small >> 2) + (small >> 3)


def find_peaks(spectrum_by_bin, sf):
    """Four largest bins, strongest first, with their fraction estimates."""
    n_points = 1 << sf
    magnitudes = [magnitude(value) for value in spectrum_by_bin]
    order = sorted(range(n_points), key=lambda k: (-magnitudes[k], k))[:4]
    peaks = []
    for k in order:
        m0 = magnitudes[k]
        left = magnitudes[(k - 1) % n_points]
        right = magnitudes[(k + 1) % n_points]
        if right > left:
            fraction = min(16, (32 * right) // (m0 + right))
        elif left > right:
            fraction = -min(16, (32 * left) // (m0 + left))
        else:
            fraction = 0
        peaks.append(Peak(k, spectrum_by_bin[k], m0, fraction,
                          spectrum_by_bin[(k - 1) % n_points], spectrum_by_bin[(k + 1) % n_points]))
    return peaks


# Reconstruction

Segment = namedtuple("Segment", "start length bin fraction peak")


def segment_gain(sf, length, fraction):
    n_points = 1 << sf
    gain = (n_points * 4096) // length
    index = min(32, (abs(fraction) * length) >> (sf - 1))
    return rsh(gain * H[index], 15)


def segment_amplitude(sf, segment):
    """Complex amplitude c of the rebuilt tone, before the sweep."""
    gain = segment_gain(sf, segment.length, segment.fraction)
    start_phase = (segment.fraction * (2 * segment.start + segment.length - 1)
                   * (1 << (10 - sf))) & 0xFFFF
    turned = multiply_conjugate(segment.peak, unit(start_phase))
    return (sat16(rsh(turned[0] * gain, 11)), sat16(rsh(turned[1] * gain, 11)))


def reconstruct(samples, sf, tone_offset, segments):
    """Subtract each segment's rebuilt tone from the window samples."""
    result = list(samples)
    for segment in segments:
        c = segment_amplitude(sf, segment)
        for n in range(segment.start, segment.start + segment.length):
            theta = (chirp_phase(n, sf, tone_offset) + segment.bin * n * (1 << (16 - sf))
                     + segment.fraction * n * (1 << (11 - sf))) & 0xFFFF
            b = multiply(c, unit(theta))
            sI, sQ = result[n]
            result[n] = (sat16(sI - b[0]), sat16(sQ - b[1]))
    return result


# Descriptors and tags

class Descriptor(namedtuple("Descriptor",
                            "channel sf packet symbol last start_time frequency_offset")):
    """One demodulator descriptor; start_time in 1/16 sample, frequency_offset in 1/32 bin."""

    @property
    def time(self):
        return (self.start_time >> 4) & 0xFFFFF

    @property
    def tone_offset(self):
        return self.frequency_offset - 2 * (self.start_time & 15)

    @property
    def tag(self):
        return make_tag(self.channel, self.packet, self.symbol)

    def word(self):
        return ((self.channel & 15)
                | (self.sf & 15) << 4
                | (self.packet & 255) << 8
                | (self.symbol & 0xFFF) << 16
                | (1 if self.last else 0) << 28
                | (self.start_time & 0xFFFFFF) << 32
                | (self.frequency_offset & 255) << 56)

    @classmethod
    def from_word(cls, word):
        return cls(channel=word & 15,
                   sf=(word >> 4) & 15,
                   packet=(word >> 8) & 255,
                   symbol=(word >> 16) & 0xFFF,
                   last=bool((word >> 28) & 1),
                   start_time=(word >> 32) & 0xFFFFFF,
                   frequency_offset=to_signed(word >> 56, 8))


def make_tag(channel, packet, symbol):
    return ((channel & 15) << 4) | ((packet & 3) << 2) | (symbol & 3)


# Result words

def symbol_record(descriptor, untracked, resolved, passes, peak):
    return (1 << 60
            | (descriptor.channel & 15) << 56
            | (descriptor.packet & 255) << 48
            | (descriptor.symbol & 0xFFF) << 36
            | (1 if untracked else 0) << 35
            | (1 if resolved else 0) << 34
            | (passes & 3) << 32
            | (peak.fraction & 63) << 26
            | (peak.magnitude & 0x1FFFF) << 9
            | (peak.bin & 511))


def error_record(code, tag, descriptor=None):
    if descriptor is None:
        channel, packet, symbol = tag >> 4, 0, 0
    else:
        channel, packet, symbol = descriptor.channel, descriptor.packet, descriptor.symbol
    return (3 << 60
            | (channel & 15) << 56
            | (packet & 255) << 48
            | (symbol & 0xFFF) << 36
            | (code & 15) << 32
            | (tag & 255))


ERROR_SF = 1
ERROR_LENGTH = 2
ERROR_TAG = 3
ERROR_ORPHAN = 4

# ingress descriptor FIFO depth
HELD_DESCRIPTORS = 3


def decode_record(word):
    """Fields of a symbol or error record, for traces and tests."""
    kind = word >> 60
    fields = {"type": kind, "channel": (word >> 56) & 15, "packet": (word >> 48) & 255,
              "symbol": (word >> 36) & 0xFFF}
    if kind == 1:
        fields.update(untracked=(word >> 35) & 1, resolved=(word >> 34) & 1,
                      passes=(word >> 32) & 3, fraction=to_signed(word >> 26, 6),
                      magnitude=(word >> 9) & 0x1FFFF, value=word & 511)
    elif kind == 3:
        fields.update(code=(word >> 32) & 15, tag=word & 255)
    return fields


# Packet table

class Entry:
    __slots__ = ("valid", "ended", "channel", "sf", "packet", "tone_offset", "time",
                 "time_fraction", "age")

    def __init__(self):
        self.valid = False
        self.ended = False
        self.channel = 0
        self.sf = 0
        self.packet = 0
        self.tone_offset = 0
        self.time = 0
        self.time_fraction = 0
        self.age = 0

    def word(self):
        return ((1 if self.valid else 0) << 31
                | (1 if self.ended else 0) << 30
                | (self.channel & 15) << 26
                | (self.sf & 15) << 22
                | (self.packet & 255) << 14
                | (self.tone_offset & 1023) << 4
                | (self.age & 15))

    def __repr__(self):
        if not self.valid:
            return "Entry(free)"
        return (f"Entry(ch={self.channel}, sf={self.sf}, packet={self.packet}, "
                f"tone={self.tone_offset}, time={self.time}, ended={int(self.ended)})")


class PacketTable:
    SIZE = 16

    def __init__(self):
        self.entries = [Entry() for _ in range(self.SIZE)]

    def window_start(self, descriptor):
        """Release, lookup and allocation for a good window; returns its entry index or None."""
        n_points = 1 << descriptor.sf
        released = []

        # release ended entries that the window no longer overlaps
        for index, entry in enumerate(self.entries):
            if entry.valid and entry.ended and entry.channel == descriptor.channel \
                    and entry.sf == descriptor.sf:
                distance = (descriptor.time - entry.time) % (1 << 20)
                if n_points <= distance < (1 << 19):
                    entry.valid = False
                    entry.ended = False
                    released.append(index)

        # lookup
        for index, entry in enumerate(self.entries):
            if entry.valid and entry.channel == descriptor.channel \
                    and entry.packet == descriptor.packet:
                entry.time = descriptor.time
                entry.time_fraction = descriptor.start_time & 15
                entry.tone_offset = descriptor.tone_offset
                entry.sf = descriptor.sf
                entry.age = 0
                entry.ended = entry.ended or descriptor.last
                return index, released

        # allocation
        chosen = None
        for index, entry in enumerate(self.entries):
            if not entry.valid:
                chosen = index
                break
        if chosen is None:
            for index, entry in enumerate(self.entries):
                if entry.ended:
                    chosen = index
                    break
        if chosen is None:
            return None, released
        entry = self.entries[chosen]
        entry.valid = True
        entry.ended = bool(descriptor.last)
        entry.channel = descriptor.channel
        entry.sf = descriptor.sf
        entry.packet = descriptor.packet
        entry.tone_offset = descriptor.tone_offset
        entry.time = descriptor.time
        entry.time_fraction = descriptor.start_time & 15
        entry.age = 0
        return chosen, released

    def status(self):
        valid = sum(1 << i for i, entry in enumerate(self.entries) if entry.valid)
        ended = sum(1 << i for i, entry in enumerate(self.entries) if entry.valid and entry.ended)
        return valid | ended << 16


# Ownership, decision and segment plan

OWN = "own"


def predicted_fraction(entry_tone_offset, own_tone_offset):
    return (entry_tone_offset - own_tone_offset) % 32


def signed_fraction(f):
    return f if f < 16 else f - 32


def boundary_of(entry, descriptor):
    """tau: the window sample that holds the first whole sample of the entry's next symbol."""
    n_points = 1 << descriptor.sf
    start = entry.time + (1 if entry.time_fraction else 0)
    return (start - descriptor.time) % n_points


def length_step(length, sf):
    """Segment length in N/8 steps, rounded, 1..8."""
    return min(8, max(1, (length + (1 << (sf - 4))) >> (sf - 3)))


def expected_fraction(delta, length, sf):
    """Fraction estimate that a tone delta/32 bin off reads over length samples, signed."""
    value = P[abs(delta) * 8 + length_step(length, sf) - 1]
    return -value if delta < 0 else value


def fraction_distance(a, b):
    return min((a - b) % 32, (b - a) % 32)


def candidate_lengths(tau, sf):
    n_points = 1 << sf
    if tau == 0:
        return [n_points]
    return [n_points, tau, n_points - tau]


def candidates_for(table, descriptor, own_index):
    """(owner, expected fractions) in tie-break order: own first, then by entry."""
    sf = descriptor.sf
    result = [(OWN, [0])]
    for index, entry in enumerate(table.entries):
        if index == own_index or not entry.valid:
            continue
        if entry.channel == descriptor.channel and entry.sf == sf:
            delta = signed_fraction(predicted_fraction(entry.tone_offset, descriptor.tone_offset))
            tau = boundary_of(entry, descriptor)
            result.append((index, [expected_fraction(delta, length, sf)
                                   for length in candidate_lengths(tau, sf)]))
    return result


def owner_of(peak, candidates, tolerance):
    best = None
    best_distance = None
    for name, expected in candidates:
        distance = min(fraction_distance(peak.fraction, f) for f in expected)
        if best_distance is None or distance < best_distance:
            best = name
            best_distance = distance
    if best_distance <= tolerance:
        return best
    return None


def contested(peak, candidates, tolerance):
    """Another entry expects a fraction within the tolerance of the peak."""
    return any(fraction_distance(peak.fraction, f) <= tolerance
               for name, expected in candidates if name != OWN for f in expected)


def bin_distance(a, b, n_points):
    return min((a - b) % n_points, (b - a) % n_points)


def rebuilt_segment(peak, start, length, delta, n_points):
    """Segment from one peak; a peak read on the far side of a half bin moves to its neighbour."""
    difference = peak.fraction - delta
    if difference >= 16:
        return Segment(start, length, (peak.bin + 1) % n_points, delta, peak.right)
    if difference <= -16:
        return Segment(start, length, (peak.bin - 1) % n_points, delta, peak.left)
    return Segment(start, length, peak.bin, delta, peak.value)


def plan_segments(descriptor, entry, peaks, owners, interferer):
    """Segments that rebuild the interferer from its strongest peak and, if any, a second one."""
    sf = descriptor.sf
    n_points = 1 << sf
    delta = signed_fraction(predicted_fraction(entry.tone_offset, descriptor.tone_offset))
    tau = boundary_of(entry, descriptor)
    first = peaks[0]

    # second peak: the next one owned by the interferer that is no shoulder of a stronger peak
    second = None
    for index in range(1, len(peaks)):
        if owners[index] != interferer:
            continue
        if any(bin_distance(peaks[index].bin, peaks[other].bin, n_points) <= 1
               for other in range(index)):
            continue
        second = peaks[index]
        break

    if tau == 0:
        segments = [rebuilt_segment(first, 0, n_points, delta, n_points)]
    elif second is None:
        # One peak: a tone over the whole window (equal symbols) or the longer segment alone.
        # The whole window wins a tie, since every length reads the same at delta 0 or -16.
        if tau >= n_points - tau:
            longer = (0, tau)
        else:
            longer = (tau, n_points - tau)
        full = fraction_distance(first.fraction, expected_fraction(delta, n_points, sf))
        part = fraction_distance(first.fraction, expected_fraction(delta, longer[1], sf))
        if full <= part:
            segments = [rebuilt_segment(first, 0, n_points, delta, n_points)]
        else:
            segments = [rebuilt_segment(first, longer[0], longer[1], delta, n_points)]
    else:
        if tau >= n_points - tau:
            head, tail = first, second
        else:
            head, tail = second, first
        segments = [rebuilt_segment(head, 0, tau, delta, n_points),
                    rebuilt_segment(tail, tau, n_points - tau, delta, n_points)]

    # segments under N/8 are not rebuilt
    return [segment for segment in segments if segment.length >= n_points // 8]


# Block-level stream

Window = namedtuple("Window", "required tag samples")
PassTrace = namedtuple("PassTrace", "number peaks owners decision segments")
Result = namedtuple("Result", "symbols errors traces counters")


class Resolver:
    """Descriptor and window streams in, expected records out, from reset."""

    depth = HELD_DESCRIPTORS

    def __init__(self):
        self.reset()

    def reset(self):
        self.table = PacketTable()
        self.held = []
        self.accepted = 0
        self.counters = {"windows": 0, "dropped": 0, "tag_errors": 0, "orphans": 0,
                         "untracked": 0, "cancellations": 0}

    @staticmethod
    def match(held, tag):
        """Position of the oldest held descriptor with this tag, or None."""
        return next((index for index, descriptor in enumerate(held) if descriptor.tag == tag), None)

    def take_descriptors(self, descriptors, window):
        """Accept the descriptors that the window waits for; returns those dropped on the way."""
        expired = []
        while self.accepted < window.required or not self.held:
            if self.accepted >= len(descriptors):
                # With none held and none offered, ingress takes the window and matches it
                # against none.
                if self.accepted >= window.required:
                    break
                raise ValueError("window waits for a descriptor that never comes")

            # With three held, the descriptor on offer waits 4,096 ready cycles and then the
            # oldest is dropped. The bank offers the window only after its own descriptor has
            # entered, so every such wait ends in a drop.
            if len(self.held) == self.depth:
                expired.append(self.held.pop(0))
            self.held.append(Descriptor.from_word(descriptors[self.accepted]))
            self.accepted += 1

        # We take exactly the required descriptors, but ingress may have accepted more by the
        # time the window starts, up to three held. Later ones only queue behind ours, so they
        # change the outcome only of a window that matches none of ours and one of theirs. We
        # refuse such a window rather than guess the timing.
        if self.match(self.held, window.tag) is None:
            room = self.depth - len(self.held)
            later = descriptors[self.accepted:self.accepted + room]
            if any(Descriptor.from_word(word).tag == window.tag for word in later):
                raise ValueError("window outcome depends on descriptor timing")
        return expired

    def run(self, descriptors, windows, max_passes=3, tolerance=4):
        self.reset()
        symbols = []
        errors = []
        traces = []
        for number, window in enumerate(windows):
            expired = self.take_descriptors(descriptors, window)
            trace = {"window": number, "tag": window.tag, "length": len(window.samples),
                     "expired": expired}
            traces.append(trace)

            # descriptors dropped by the waiting time, ahead of the window's own records
            for orphan in expired:
                errors.append(error_record(ERROR_ORPHAN, orphan.tag, orphan))
                self.counters["orphans"] += 1

            # tag match, every older descriptor dropped as an orphan
            position = self.match(self.held, window.tag)
            if position is None:
                errors.append(error_record(ERROR_TAG, window.tag))
                self.counters["tag_errors"] += 1
                trace["outcome"] = "tag mismatch"
                continue
            trace["orphans"] = self.held[:position]
            for orphan in trace["orphans"]:
                errors.append(error_record(ERROR_ORPHAN, orphan.tag, orphan))
                self.counters["orphans"] += 1
            del self.held[:position]
            descriptor = self.held.pop(0)
            trace["descriptor"] = descriptor

            # window checks
            if descriptor.sf not in (7, 8, 9):
                errors.append(error_record(ERROR_SF, window.tag, descriptor))
                self.counters["dropped"] += 1
                trace["outcome"] = "sf"
                continue
            if len(window.samples) != 1 << descriptor.sf:
                errors.append(error_record(ERROR_LENGTH, window.tag, descriptor))
                self.counters["dropped"] += 1
                trace["outcome"] = "length"
                continue

            record = self.process(descriptor, window.samples, max_passes, tolerance, trace)
            symbols.append(record)
            trace["outcome"] = "symbol"
            trace["record"] = record
        return Result(symbols, errors, traces, dict(self.counters))

    def process(self, descriptor, samples, max_passes, tolerance, trace):
        sf = descriptor.sf
        own_index, released = self.table.window_start(descriptor)
        untracked = own_index is None
        trace["entry"] = own_index
        trace["released"] = released
        trace["passes"] = []
        if untracked:
            self.counters["untracked"] += 1
        self.counters["windows"] += 1

        passes = max(1, max_passes)
        data = list(samples)
        segments = []
        for number in range(1, passes + 1):
            if number > 1:
                data = reconstruct(data, sf, descriptor.tone_offset, segments)
                self.counters["cancellations"] += 1
            peaks = find_peaks(spectrum(dechirp(data, sf, descriptor.tone_offset), sf), sf)
            candidates = candidates_for(self.table, descriptor, own_index)
            owners = [owner_of(peak, candidates, tolerance) for peak in peaks]
            first = owners[0]

            if first == OWN or first is None or number == passes:
                reported = next((peak for peak, owner in zip(peaks, owners) if owner == OWN),
                                peaks[0])
                resolved = first == OWN and not contested(peaks[0], candidates, tolerance)
                trace["passes"].append(PassTrace(number, peaks, owners, "stop", []))
                trace["reported"] = reported
                return symbol_record(descriptor, untracked, resolved, number, reported)

            segments = plan_segments(descriptor, self.table.entries[first], peaks, owners, first)
            trace["passes"].append(PassTrace(number, peaks, owners, f"cancel {first}", segments))
        raise AssertionError("pass loop ended without a record")


def format_trace(trace):
    """Readable lines of one window's trace."""
    lines = [f"window {trace['window']} tag {trace['tag']:02x} length {trace['length']}: "
             f"{trace.get('outcome')}"]
    if "descriptor" in trace:
        descriptor = trace["descriptor"]
        lines.append(f"  ch {descriptor.channel} sf {descriptor.sf} packet {descriptor.packet} "
                     f"symbol {descriptor.symbol} time {descriptor.time} "
                     f"tone {descriptor.tone_offset} entry {trace.get('entry')}")
    for step in trace.get("passes", []):
        peaks = ", ".join(f"{peak.bin}/{peak.magnitude}/{peak.fraction:+d}->{owner}"
                          for peak, owner in zip(step.peaks, step.owners))
        lines.append(f"  pass {step.number}: {peaks}; {step.decision}")
        for segment in step.segments:
            lines.append(f"    segment start {segment.start} length {segment.length} "
                         f"bin {segment.bin} fraction {segment.fraction} peak {segment.peak}")
    if "record" in trace:
        fields = decode_record(trace["record"])
        lines.append(f"  record value {fields['value']} passes {fields['passes']} "
                     f"resolved {fields['resolved']} untracked {fields['untracked']}")
    return "\n".join(lines)
