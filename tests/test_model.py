#!/usr/bin/env python3
"""Checks of the reference model against ground truth and exact properties."""

import cmath
import math
import pathlib
import random
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import collision_model as model  # noqa: E402
import gen_cases  # noqa: E402

failures = []


def expect_pass(name, check, *arguments):
    try:
        check(*arguments)
    except AssertionError as error:
        failures.append(name)
        print(f"FAIL  {name}: {error}")
        return
    print(f"pass  {name}")


def expect_fail(name, check, *arguments):
    """The check must reject a deliberately wrong input."""
    try:
        check(*arguments)
    except AssertionError as error:
        print(f"pass  {name} rejects a wrong input ({error})")
        return
    failures.append(name)
    print(f"FAIL  {name}: a wrong input was accepted")


# Tables and unit values

def check_tables(sine, gain):
    assert sine[0] == 0 and sine[1] == 201 and sine[128] == 23170 and sine[256] == 32767, \
        "sine table"
    assert all(a < b for a, b in zip(sine, sine[1:])), "sine table not rising"
    assert gain[0] == 16384 and gain[16] == 18198 and gain[32] == 25736, "gain table"
    assert len(sine) == 257 and len(gain) == 33, "table sizes"


def rom_values(path):
    return [int(value) for value in re.findall(r"'d\d+: value = \d+'d(\d+);", path.read_text())]


def check_fraction_table(table, rom=None):
    assert len(table) == 17 * 8, "fraction table size"
    assert table[:8] == [0] * 8 and table[16 * 8:] == [16] * 8, "on-grid and half-bin rows"
    assert table[8 * 8 + 7] == 8 and table[8 * 8 + 3] == 14, "quarter bin at N and at N/2"
    assert all(table[delta * 8 + step] >= table[delta * 8 + step + 1]
               for delta in range(17) for step in range(7)), "estimate must fall as the length grows"
    if rom is not None:
        assert rom == table, "generated ROM differs from the model's table"


def check_unit(unit):
    assert unit(0) == (32767, 0), "unit at 0"
    assert unit(0x4000) == (0, 32767), "unit at a quarter turn"
    assert unit(0x8000) == (-32767, 0), "unit at a half turn"
    assert unit(0xC000) == (0, -32767), "unit at three quarters"
    assert unit(63) == unit(0) and unit(64) == (32766, 201), "phase truncation to 10 bits"
    assert unit(0x2000) == (23170, 23170), "unit at 45 degrees"


# Transform

def float_dft(points):
    size = len(points)
    values = [complex(*point) for point in points]
    return [sum(values[n] * cmath.exp(-2j * math.pi * k * n / size) for n in range(size)) / size
            for k in range(size)]


def check_transform(spectrum, tolerance=2.5):
    generator = random.Random(11)
    for sf in (7, 8, 9):
        size = 1 << sf
        points = [(generator.randint(-12000, 12000), generator.randint(-12000, 12000))
                  for _ in range(size)]
        reference = float_dft(points)
        result = spectrum(points, sf)
        worst = max(abs(complex(*value) - expected) for value, expected in zip(result, reference))
        assert worst <= tolerance, f"SF{sf} differs from the float DFT by {worst:.2f} LSB"


def check_output_order(bin_at_position):
    """A tone at bin k must land at the position that the order formula gives."""
    for sf in (7, 8, 9):
        size = 1 << sf
        assert sorted(bin_at_position(i, sf) for i in range(size)) == list(range(size)), \
            f"SF{sf} order is no permutation"
        step = 1 if sf < 9 else 7
        for k in range(0, size, step):
            points = [(round(8000 * math.cos(2 * math.pi * k * n / size)),
                       round(8000 * math.sin(2 * math.pi * k * n / size))) for n in range(size)]
            by_position = model.transform(points, sf)
            position = max(range(size), key=lambda i: model.magnitude(by_position[i]))
            assert bin_at_position(position, sf) == k, \
                f"SF{sf} bin {k} found at position {position}"


def digit_reversed_wrongly(i, sf):
    return int(format(i, f"0{sf}b")[::-1], 2)


def spectrum_in_position_order(points, sf):
    return model.transform(points, sf)


# Bank mapping

def check_banks(bank_of, address_of):
    for sf in (7, 8, 9):
        size = 1 << sf
        spans, radix2 = model.stage_spans(sf)
        for span in spans:
            for _, places in model.radix4_groups(size, span):
                banks = {bank_of(place) for place in places}
                assert len(banks) == 4, f"SF{sf} span {span} butterfly at {places[0]} uses {banks}"
        if radix2:
            for first in range(0, size, 4):
                places = range(first, first + 4)
                assert len({bank_of(place) for place in places}) == 4, \
                    f"SF{sf} radix-2 quad at {first} shares a bank"
                assert len({address_of(place, 0) for place in places}) == 1, \
                    f"SF{sf} radix-2 quad at {first} spans two addresses"
        for slot in range(3):
            seen = {(bank_of(n), address_of(n, slot)) for n in range(size)}
            assert len(seen) == size, f"SF{sf} slot {slot} maps two points to one word"
    slots = [{address_of(n, slot) for n in range(512)} for slot in range(3)]
    assert not (slots[0] & slots[1] or slots[1] & slots[2] or slots[0] & slots[2]), \
        "window slots overlap"


def bank_by_low_bits(n):
    return n % 4


# Peaks

def check_peaks(find_peaks):
    size = 128
    spectrum = [(0, 0)] * size
    spectrum[10] = (900, 0)
    spectrum[11] = (900, 0)
    spectrum[50] = (0, -1000)
    spectrum[51] = (300, 0)
    spectrum[127] = (-400, 400)
    peaks = find_peaks(spectrum, 7)
    assert [peak.bin for peak in peaks] == [50, 10, 11, 127], \
        f"order {[peak.bin for peak in peaks]}"
    assert peaks[0].magnitude == 1000 and peaks[3].magnitude == 400 + 100 + 50, "magnitudes"
    assert peaks[0].fraction == 32 * 300 // 1300, f"fraction {peaks[0].fraction}"
    assert peaks[1].fraction == 16 and peaks[2].fraction == -16, "neighbour fractions"
    assert peaks[3].fraction == 0, "wrap-around neighbours"
    assert peaks[0].left == (0, 0) and peaks[0].right == (300, 0), "neighbour values"
    assert peaks[3].left == (0, 0) and peaks[3].right == (0, 0), "wrap-around neighbour values"
    assert peaks[1].right == (900, 0) and peaks[2].left == (900, 0), "adjacent peak values"
    assert model.magnitude((-32768, -32768)) == 45056, "largest magnitude"


def peaks_with_upper_bin_first(spectrum, sf):
    peaks = model.find_peaks(spectrum, sf)
    return sorted(peaks, key=lambda peak: (-peak.magnitude, -peak.bin))


# Reconstruction arithmetic

def energy(samples):
    return sum(i * i + q * q for i, q in samples)


def hand_planned_residual(sf, boundary, frequency_offset, values, swap=False):
    """Interferer alone, segments placed on its true bins; residual energy in dB."""
    size = 1 << sf
    start = 10000
    packet = gen_cases.Packet(0, sf, 1, 16 * (start + boundary - size), frequency_offset,
                              8000.0, values)
    samples = gen_cases.quantize(packet.signal(start, size))
    spectrum = model.spectrum(model.dechirp(samples, sf, 0), sf)
    delta = model.signed_fraction(frequency_offset % 32)
    step = round((frequency_offset - delta) / 32)
    pieces = [(0, boundary, (values[0] + size - boundary + step) % size),
              (boundary, size - boundary, (values[1] - boundary + step) % size)]
    if swap:
        pieces = [(pieces[0][0], pieces[0][1], pieces[1][2]),
                  (pieces[1][0], pieces[1][1], pieces[0][2])]
    segments = [model.Segment(begin, length, k, delta, spectrum[k])
                for begin, length, k in pieces if length >= size // 8]
    residual = model.reconstruct(samples, sf, 0, segments)
    return 10 * math.log10(energy(residual) / energy(samples))


def check_reconstruction(swap=False, limit=-30.0):
    for sf, boundary, offset in ((9, 100, 8), (9, 256, 16), (9, 400, -8), (9, 200, 0),
                                 (8, 64, 12), (7, 50, 8), (7, 100, -12)):
        size = 1 << sf
        values = [size // 5, size // 2 + 7]
        residual = hand_planned_residual(sf, boundary, offset, values, swap)
        assert residual <= limit, \
            f"SF{sf} boundary {boundary} offset {offset}: residual {residual:.1f} dB"


def fractional_start_residual(sixteenths, boundary_rule):
    """Interferer alone, start off the sample grid, segments split where boundary_rule says."""
    sf = 9
    size = 1 << sf
    start = 10000
    boundary = 200
    packet = gen_cases.Packet(0, sf, 1, 16 * (start + boundary - size) + sixteenths, 8, 8000.0,
                              [100, 300])
    samples = gen_cases.quantize(packet.signal(start, size))
    window = model.Descriptor(0, sf, 2, 0, False, 16 * start, 0)
    entry = model.Entry()
    entry.valid = True
    entry.sf = sf
    entry.tone_offset = packet.frequency_offset - 2 * (packet.start16 & 15)
    entry.time = (packet.start16 >> 4) + size
    entry.time_fraction = packet.start16 & 15
    tau = boundary_rule(entry, window)
    delta = model.signed_fraction(model.predicted_fraction(entry.tone_offset, 0))
    spectrum = model.spectrum(model.dechirp(samples, sf, 0), sf)

    # tone of each symbol in 1/32 bin, split into the segment's bin and delta
    segments = []
    for begin, length, value in ((0, tau, 100 + size), (tau, size - tau, 300)):
        k = ((32 * (value - boundary) + entry.tone_offset - delta) // 32) % size
        segments.append(model.Segment(begin, length, k, delta, spectrum[k]))
    residual = model.reconstruct(samples, sf, 0, segments)
    return 10 * math.log10(energy(residual) / energy(samples))


def check_boundary(boundary_rule, limit=-30.0):
    for sixteenths in (0, 4, 8, 15):
        residual = fractional_start_residual(sixteenths, boundary_rule)
        assert residual <= limit, f"start fraction {sixteenths}/16: residual {residual:.1f} dB"

    entry = model.Entry()
    entry.time = 1000
    window = model.Descriptor(0, 9, 2, 0, False, 16 * 900 + 5, 0)
    entry.time_fraction = 0
    assert boundary_rule(entry, window) == 100, "whole-sample start"
    entry.time_fraction = 1
    assert boundary_rule(entry, window) == 101, "a start just after sample 1000 gives 1001"
    entry.time = (1 << 20) - 1
    entry.time_fraction = 15
    window = model.Descriptor(0, 9, 2, 0, False, 16 * ((1 << 20) - 10), 0)
    assert boundary_rule(entry, window) == 10, "wrap of the time base"


def boundary_from_integer_time(entry, descriptor):
    return (entry.time - descriptor.time) % (1 << descriptor.sf)


# Ownership and segment plan

def table_with(sf, own_tone, others):
    """Packet table with the window's own packet in entry 0 and (tone_offset, tau) interferers."""
    table = model.PacketTable()
    window = model.Descriptor(3, sf, 1, 0, False, 16 * 5000, own_tone)
    for index, (tone, tau) in enumerate([(own_tone, 0)] + others):
        entry = table.entries[index]
        entry.valid = True
        entry.channel = 3
        entry.sf = sf
        entry.packet = index + 1
        entry.tone_offset = tone
        entry.time = 5000 + tau
    return table, window


def check_ownership(candidates_for, tolerance=4):
    table, window = table_with(9, 0, [(8, 256), (-12, 0), (4, 0)])
    candidates = candidates_for(table, window, 0)

    def owner(fraction):
        return model.owner_of(model.Peak(0, (0, 0), 1000, fraction), candidates, tolerance)

    # a +8/32 interferer read over half the window
    assert owner(14) == 1, f"+14 owned by {owner(14)}"
    assert owner(8) == 1 and owner(-12) == 2, "full-length reads"
    assert owner(2) == model.OWN, "tie between own and entry 3 goes to own"
    assert owner(5) == 3 and owner(6) == 1, "ties between entries go to the lower index"
    assert owner(-5) is None, "no candidate within tolerance"
    assert owner(16) == 1 and owner(-16) == 1, "half-bin read wraps to +16"


def full_length_only(table, descriptor, own_index):
    saved = model.candidate_lengths
    model.candidate_lengths = lambda tau, sf: [1 << sf]
    try:
        return model.candidates_for(table, descriptor, own_index)
    finally:
        model.candidate_lengths = saved


def check_side_rule(rebuilt_segment):
    left, centre, right = (11, 12), (21, 22), (31, 32)

    def rebuilt(fraction, delta, k=100):
        peak = model.Peak(k, centre, 1000, fraction, left, right)
        segment = rebuilt_segment(peak, 0, 512, delta, 512)
        return segment.bin, segment.peak

    assert rebuilt(16, -16) == (101, right), "lower bin of a half-bin pair moves up"
    assert rebuilt(-16, -16) == (100, centre), "upper bin of a half-bin pair stays"
    assert rebuilt(-16, 15) == (99, left), "far side below"
    assert rebuilt(8, -8) == (101, right), "exactly 16 apart moves"
    assert rebuilt(7, -8) == (100, centre), "15 apart stays"
    assert rebuilt(-16, 0, k=0) == (511, left), "wrap below bin 0"
    assert rebuilt(16, 0, k=511) == (0, right), "wrap above the last bin"


def nearest_bin_only(peak, start, length, delta, n_points):
    return model.Segment(start, length, peak.bin, delta, peak.value)


def plan(peaks, owners, tone=8, tau=200, sf=9):
    table, window = table_with(sf, 0, [(tone, tau)])
    return model.plan_segments(window, table.entries[1], peaks, owners, 1)


def check_plan(plan):
    value = (1000, 0)

    def peak(k, fraction):
        return model.Peak(k, value, 1000, fraction, (1, 0), (2, 0))

    # a shoulder of the strongest peak is never the second peak
    segments = plan([peak(100, 9), peak(101, -16), peak(300, 10), peak(40, 0)], [1, 1, 1, "own"])
    assert [(s.start, s.length, s.bin) for s in segments] == [(0, 200, 300), (200, 312, 100)], \
        f"second peak {segments}"
    segments = plan([peak(100, 9), peak(300, 10), peak(99, 16), peak(40, 0)], [1, 1, 1, "own"])
    assert [s.bin for s in segments] == [300, 100], f"order kept {segments}"

    # one peak: full window when the full-length read is nearest, on a tie too
    segments = plan([peak(100, 8), peak(101, -16), peak(40, 0), peak(41, 0)], [1, 1, "own", None],
                    tau=256)
    assert [(s.start, s.length) for s in segments] == [(0, 512)], f"full window {segments}"
    segments = plan([peak(100, 14), peak(101, -16), peak(40, 0), peak(41, 0)],
                    [1, 1, "own", None], tau=256)
    assert [(s.start, s.length) for s in segments] == [(0, 256)], f"longer segment {segments}"
    segments = plan([peak(100, 13), peak(40, 0), peak(41, 0), peak(42, 0)],
                    [1, "own", None, None], tau=128)
    assert [(s.start, s.length) for s in segments] == [(128, 384)], f"later segment {segments}"
    segments = plan([peak(100, 0), peak(40, 3), peak(41, 0), peak(42, 0)], [1, "own", None, None],
                    tone=0, tau=100)
    assert [(s.start, s.length) for s in segments] == [(0, 512)], f"on-grid tie {segments}"
    segments = plan([peak(100, 9), peak(300, 10), peak(40, 0), peak(41, 0)], [1, 1, "own", None],
                    tau=0)
    assert [(s.start, s.length, s.bin) for s in segments] == [(0, 512, 100)], \
        f"aligned interferer {segments}"


def plan_without_shoulder_skip(peaks, owners, tone=8, tau=200, sf=9):
    table, window = table_with(sf, 0, [(tone, tau)])
    saved = model.bin_distance
    model.bin_distance = lambda a, b, n_points: n_points
    try:
        return model.plan_segments(window, table.entries[1], peaks, owners, 1)
    finally:
        model.bin_distance = saved


def plan_always_full(peaks, owners, tone=8, tau=200, sf=9):
    table, window = table_with(sf, 0, [(tone, tau)])
    saved = model.expected_fraction
    model.expected_fraction = lambda delta, length, sf: 0
    try:
        return model.plan_segments(window, table.entries[1], peaks, owners, 1)
    finally:
        model.expected_fraction = saved


# Descriptors and records

def check_formats(descriptor_class):
    descriptor = descriptor_class(channel=3, sf=9, packet=0x5A, symbol=0x123, last=True,
                                  start_time=0xABCDE7, frequency_offset=-7)
    word = descriptor.word()
    assert word == 0xF9ABCDE7_11235A93, f"descriptor word {word:016x}"
    assert descriptor_class.from_word(word) == descriptor, "descriptor round trip"
    assert descriptor.tag == 0x3B and descriptor.time == 0xABCDE, "tag or time"
    assert descriptor.tone_offset == -7 - 14, "tone offset"
    peak = model.Peak(bin=300, value=(0, 0), magnitude=0x1ABCD, fraction=-5)
    record = model.symbol_record(descriptor, untracked=True, resolved=False, passes=3, peak=peak)
    assert record == (0x1 << 60 | 3 << 56 | 0x5A << 48 | 0x123 << 36 | 1 << 35 | 3 << 32
                      | 0x3B << 26 | 0x1ABCD << 9 | 300), f"symbol record {record:016x}"
    error = model.error_record(model.ERROR_TAG, 0xC5)
    assert error == 0x3C00_0003_0000_00C5, f"tag error record {error:016x}"


class SwappedDescriptor(model.Descriptor):
    def word(self):
        return model.Descriptor.word(self._replace(channel=self.sf, sf=self.channel))


# Ground truth

def decoded(stream, result, packets=None):
    """(window trace, record fields, sent value) of each decoded window of the packets."""
    rows = []
    for trace, truth in zip(result.traces, stream.truth):
        if truth is None or "record" not in trace:
            continue
        if packets is not None and truth[0].packet not in packets:
            continue
        rows.append((trace, model.decode_record(trace["record"]), truth[1]))
    return rows


def clean_stream(sf, seed):
    traffic = gen_cases.Traffic(seed)
    pick = traffic.random
    size = 1 << sf
    traffic.add(gen_cases.Packet(channel=sf, sf=sf, number=sf, start16=16 * 700 + seed % 16,
                                 frequency_offset=int(pick.integers(-60, 60)), amplitude=2000.0,
                                 symbols=[0, size - 1] + gen_cases.symbols(pick, 10, sf)),
                noise=200.0)
    return gen_cases.traffic_stream(traffic)


def check_clean(shift=0):
    for sf in (7, 8, 9):
        stream = clean_stream(sf, seed=20 + sf)
        result = model.Resolver().run(stream.descriptors, stream.windows)
        rows = decoded(stream, result)
        assert len(rows) == 12, "windows lost"
        for trace, fields, sent in rows:
            expected = (sent + shift) % (1 << sf)
            assert fields["value"] == expected, \
                f"SF{sf} symbol {trace['descriptor'].symbol}: {fields['value']} for {expected}"
            assert fields["passes"] == 1 and fields["resolved"] == 1, \
                f"SF{sf} needed a cancellation"


def run_case(name):
    stream = gen_cases.CASES[name]()
    return stream, model.Resolver().run(stream.descriptors, stream.windows)


def check_four_packets(result_pair, victim=22):
    stream, result = result_pair
    rows = decoded(stream, result, {victim})
    assert len(rows) == 2, "victim windows missing"
    for trace, fields, sent in rows:
        assert fields["value"] == sent, f"decoded {fields['value']} for {sent}"
        assert fields["passes"] == 3, f"{fields['passes']} passes"
        cancelled = {step.decision for step in trace["passes"][:2]}
        assert len(cancelled) == 2, f"the two cancellations were {cancelled}"


def check_workload(result_pair):
    stream, result = result_pair
    victims = decoded(stream, result, set(range(80, 85)))
    assert len(victims) == 10, "victim windows missing"
    assert all(fields["passes"] == 3 for _, fields, _ in victims), "a victim took fewer passes"
    order = [trace["window"] for trace, _, _ in victims]
    assert order == list(range(10, 15)) + list(range(25, 30)), f"victims at {order}"


def check_table(result_pair):
    stream, result = result_pair
    untracked = [(fields["packet"], fields["symbol"]) for _, fields, _ in decoded(stream, result)
                 if fields["untracked"]]
    assert untracked == [(56, 0)], f"untracked windows {untracked}"
    assert result.counters["untracked"] == 1, "untracked counter"

    # the interferer's last window comes first, and its ended entry serves the next window
    rows = decoded(stream, result, {60, 61})
    order = [(fields["packet"], fields["symbol"]) for _, fields, _ in rows]
    assert order.index((61, 1)) < order.index((60, 1)), f"window order {order}"
    by_window = {(fields["packet"], fields["symbol"]): trace for trace, fields, _ in rows}
    victim = by_window[(60, 1)]
    first = victim["passes"][0]
    assert first.decision.startswith("cancel"), f"first pass {first.decision}"
    assert first.owners[0] != model.OWN, "interferer peak not owned"
    released = by_window[(60, 2)]
    assert released["released"] == [first.owners[0]], f"released {released['released']}"
    assert all(fields["value"] == sent for _, fields, sent in rows if fields["packet"] == 60), \
        "victim decoded wrongly"


# error codes of the errors case in order, ending with the orphans of 3, 4 and 16 stale descriptors
ERRORS_CODES = (1, 1, 2, 2, 3, 4, 4, 4, 3, 3) + (4,) * (3 + 4 + 16)


def check_errors(result_pair, expected_codes=ERRORS_CODES):
    stream, result = result_pair
    codes = tuple((word >> 32) & 15 for word in result.errors)
    assert codes == tuple(expected_codes), f"error codes {codes}"
    fields = [model.decode_record(word) for word in result.errors]
    orphans = [(field["packet"], field["symbol"]) for field in fields
               if field["code"] == model.ERROR_ORPHAN]
    stale = [(79, symbol) for symbol in range(3)] + [(80, symbol) for symbol in range(4)] \
        + [(81, symbol) for symbol in range(16)]
    assert orphans == [(75, 9), (76, 6), (77, 2)] + stale, f"orphaned descriptors {orphans}"
    strays = [field["tag"] for field in fields if field["code"] == model.ERROR_TAG]
    assert strays == [0xC5, 0x32, 0x78], f"dropped tags {[hex(tag) for tag in strays]}"
    counters = {name: result.counters[name] for name in ("windows", "dropped", "tag_errors", "orphans")}
    assert counters == {"windows": 16, "dropped": 4, "tag_errors": 3, "orphans": 26}, f"counters {counters}"
    rows = decoded(stream, result)
    assert len(rows) == 16 and len(result.symbols) == 16, f"{len(rows)} good windows"
    for _, fields, sent in rows:
        assert fields["value"] == sent, f"symbol {fields['symbol']}: {fields['value']} for {sent}"
    symbols = [(fields["packet"], fields["symbol"]) for _, fields, _ in rows]
    assert symbols == [(70, symbol) for symbol in list(range(12)) + [13]] \
        + [(78, symbol) for symbol in range(3)], f"decoded windows {symbols}"


# ingress descriptor rule on short SF7 streams

class HeadOnlyResolver(model.Resolver):
    """Matches the head descriptor only."""

    @staticmethod
    def match(held, tag):
        return 0 if held and held[0].tag == tag else None


class TwoDeepResolver(model.Resolver):
    depth = 2


def ingress_outcome(resolver_class, descriptors, windows):
    """Error codes, orphaned packets and used packets, or the model's refusal."""
    samples = [(100 * (n % 7), -50 * (n % 5)) for n in range(128)]
    words = [descriptor.word() for descriptor in descriptors]
    stream = [model.Window(required, tag, samples) for required, tag in windows]
    try:
        result = resolver_class().run(words, stream)
    except ValueError as error:
        return str(error)
    codes = [(word >> 32) & 15 for word in result.errors]
    orphans = [model.decode_record(word)["packet"] for word in result.errors
               if (word >> 32) & 15 == model.ERROR_ORPHAN]
    used = [trace["descriptor"].packet for trace in result.traces if "descriptor" in trace]
    return codes, orphans, used


def check_ingress_rule(resolver_class):
    stale = [model.Descriptor(channel, 7, 10 + channel, 0, False, 0, 0) for channel in (1, 2, 3)]
    good = [model.Descriptor(channel, 7, 20 + channel, 0, False, 0, 0) for channel in (4, 5, 6)]
    stray = model.make_tag(9, 0, 0)

    # a stray window with two good descriptors held costs only itself
    outcome = ingress_outcome(resolver_class, good[:2],
                              [(2, stray), (2, good[0].tag), (2, good[1].tag)])
    assert outcome == ([3], [], [24, 25]), f"stray window: {outcome}"

    # two stale descriptors go with the first window whose descriptor entered third
    outcome = ingress_outcome(resolver_class, stale[:2] + good,
                              [(3, good[0].tag), (4, good[1].tag), (5, good[2].tag)])
    assert outcome == ([4, 4], [11, 12], [24, 25, 26]), f"two stale descriptors: {outcome}"

    # a stray window with a stale head and two good descriptors held is dropped alone, and the
    # stale one goes at the next match
    outcome = ingress_outcome(resolver_class, [stale[0]] + good[:2],
                              [(3, stray), (3, good[0].tag), (3, good[1].tag)])
    assert outcome == ([3, 4], [11], [24, 25]), f"stray window with a full hold: {outcome}"

    # a match in the middle drops the head and keeps the youngest
    outcome = ingress_outcome(resolver_class, [stale[0]] + good[:2],
                              [(3, good[0].tag), (3, good[1].tag)])
    assert outcome == ([4], [11], [24, 25]), f"match in the middle: {outcome}"

    # three stale descriptors go one at a time while the window waits for its own
    outcome = ingress_outcome(resolver_class, stale + good[:1], [(4, good[0].tag)])
    assert outcome == ([4, 4, 4], [11, 12, 13], [24]), f"three stale descriptors: {outcome}"

    # a mismatch that a descriptor taken early would turn into a match is refused
    outcome = ingress_outcome(resolver_class, good[:2], [(1, good[1].tag), (2, good[0].tag)])
    assert outcome == "window outcome depends on descriptor timing", f"early descriptor: {outcome}"


def stale_descriptors(count):
    """Descriptors of channels 8 to 11 whose windows never come, none with a tag of channel 4."""
    return [model.Descriptor(8 + k % 4, 7, 30 + k, k, False, 0, 0) for k in range(count)]


def check_stale_descriptors(resolver_class):
    good = [model.Descriptor(4, 7, 24, symbol, False, 0, 0) for symbol in range(2)]

    # any number of stale descriptors, then a packet whose windows decode
    for count in (3, 4, 16):
        stale = stale_descriptors(count)
        outcome = ingress_outcome(resolver_class, stale + good,
                                  [(count + 1, good[0].tag), (count + 2, good[1].tag)])
        expected = ([4] * count, [descriptor.packet for descriptor in stale], [24, 24])
        assert outcome == expected, f"{count} stale descriptors: {outcome}"

    # The window's own descriptor is two behind the stale ones, so the one between them is
    # dropped with the last stale ones at the match, in order.
    stale = stale_descriptors(3)
    second = model.Descriptor(5, 7, 25, 0, False, 0, 0)
    outcome = ingress_outcome(resolver_class, stale + [second, good[0]], [(5, good[0].tag)])
    assert outcome == ([4, 4, 4, 4], [30, 31, 32, 25], [24]), f"match behind the stale ones: {outcome}"

    # a stray window with three good descriptors held costs only itself
    held = [model.Descriptor(channel, 7, 20 + channel, 0, False, 0, 0) for channel in (4, 5, 6)]
    stray = model.make_tag(9, 0, 0)
    outcome = ingress_outcome(resolver_class, held,
                              [(3, stray), (3, held[0].tag), (3, held[1].tag), (3, held[2].tag)])
    assert outcome == ([3], [], [24, 25, 26]), f"stray window with a full hold: {outcome}"

    # A stray window with three stale descriptors held is dropped alone, and the next packet's
    # descriptor then waits for a release.
    stale = stale_descriptors(3)
    outcome = ingress_outcome(resolver_class, stale + good[:1], [(3, stray), (4, good[0].tag)])
    assert outcome == ([3, 4, 4, 4], [30, 31, 32], [24]), f"stray window before a release: {outcome}"

    # counters of the sixteen
    words = [descriptor.word() for descriptor in stale_descriptors(16) + good[:1]]
    samples = [(100 * (n % 7), -50 * (n % 5)) for n in range(128)]
    try:
        result = resolver_class().run(words, [model.Window(17, good[0].tag, samples)])
    except ValueError as error:
        raise AssertionError(f"sixteen stale descriptors: {error}") from error
    counters = {name: result.counters[name] for name in ("windows", "dropped", "tag_errors", "orphans")}
    assert counters == {"windows": 1, "dropped": 0, "tag_errors": 0, "orphans": 16}, \
        f"counters after sixteen stale descriptors: {counters}"


def check_load(stream, windows=64):
    starts = [truth[0].time for truth in stream.truth]
    assert len(stream.windows) == windows, f"{len(stream.windows)} windows"
    assert max(starts) - min(starts) < 512, "windows spread over more than one symbol time"
    assert len({(truth[0].channel, truth[0].packet) for truth in stream.truth}) == windows, \
        "a packet sent two windows"


# Second-review and DR3 cases: measured, with the outcome that the specified rules give

def first_cancellation_residual(stream, trace, interferer_number):
    """Interferer alone in the window, first pass's segments applied; residual in dB."""
    descriptor = trace["descriptor"]
    size = 1 << descriptor.sf
    segments = trace["passes"][0].segments
    packet = next(packet for channel in stream.traffic.channels.values()
                  for packet in channel.packets if packet.number == interferer_number)
    samples = gen_cases.quantize(packet.signal(descriptor.start_time >> 4, size))
    residual = model.reconstruct(samples, descriptor.sf, descriptor.tone_offset, segments)
    return 10 * math.log10(max(energy(residual), 1) / energy(samples))


REVIEW_CASES = [
    # label, victim, interferer, expected correct windows of 2, first-cancellation residual limit
    ("DR3 boundary at 256, half-bin offset", 20, 21, 2, -40.0),
    ("DR3 four packets, three passes", 22, 23, 2, None),
    ("equal interferer symbols across the boundary", 26, 27, 2, -40.0),
    ("interferer boundary 32.5 samples in", 28, 29, 2, None),
    ("data peak at the victim's fraction", 30, 31, 1, None),
    ("data peak a quarter bin off", 32, 33, 2, -40.0),
]


def check_review_cases(result_pair, cases=REVIEW_CASES):
    stream, result = result_pair
    for label, victim, interferer, expected, limit in cases:
        rows = decoded(stream, result, {victim})
        correct = sum(fields["value"] == sent for _, fields, sent in rows)
        details = []
        worst = None
        for trace, fields, sent in rows:
            text = f"sent {sent} got {fields['value']} passes {fields['passes']}"
            if trace["passes"][0].segments:
                residual = first_cancellation_residual(stream, trace, interferer)
                text += f" residual {residual:.1f} dB"
                worst = residual if worst is None else max(worst, residual)
            details.append(text)
        print(f"      {label}: {correct} of {len(rows)} right; " + "; ".join(details))
        assert correct == expected, f"{label}: {correct} right, {expected} expected"
        if limit is not None:
            assert worst is not None and worst <= limit, f"{label}: residual {worst:.1f} dB"


# Contested strongest peak

TOLERANCE = 4

CONTESTED_CASES = [
    # label, wanted packet, reported value, resolved, distance from p0 to the nearest fraction
    # that another entry expects
    ("stronger interferer at the own fraction", 110, 300, 0, 0),
    ("weaker interferer at the own fraction", 112, 100, 0, 0),
    ("weaker interferer one past the tolerance", 114, 100, 1, TOLERANCE + 1),
]


def contest_distance(stream, number):
    """Distance from the last pass's p0 of window `number` to the other entries' expected fractions."""
    resolver = model.Resolver()
    result = resolver.run(stream.descriptors, stream.windows[:number + 1], tolerance=TOLERANCE)
    trace = result.traces[number]
    peak = trace["passes"][-1].peaks[0]
    candidates = model.candidates_for(resolver.table, trace["descriptor"], trace["entry"])
    return min(model.fraction_distance(peak.fraction, f)
               for name, expected in candidates if name != model.OWN for f in expected)


def check_contested(result_pair, case):
    stream, result = result_pair
    label, wanted, reported, resolved, nearest = case
    rows = decoded(stream, result, {wanted})
    assert len(rows) == 2, f"{label}: {len(rows)} windows"
    for trace, fields, sent in rows:
        distance = contest_distance(stream, trace["window"])
        print(f"      {label}: sent {sent} got {fields['value']} resolved {fields['resolved']}, "
              f"other entries {distance}/32 from p0")
        assert distance == nearest, f"{label}: other entries {distance}/32 from p0, {nearest} planned"
        assert fields["passes"] == 1, f"{label}: {fields['passes']} passes"
        assert (fields["value"], fields["resolved"]) == (reported, resolved), \
            f"{label}: {fields['value']} with resolved {fields['resolved']}, " \
            f"{reported} with resolved {resolved} expected"


def run_with_contest_rule(change):
    """The contested case with the model's rule replaced by change(rule)."""
    saved = model.contested
    model.contested = change(saved)
    try:
        return run_case("contested")
    finally:
        model.contested = saved


def never_contested(rule):
    return lambda peak, candidates, tolerance: False


def contested_one_wider(rule):
    return lambda peak, candidates, tolerance: rule(peak, candidates, tolerance + 1)


# Least bit of the gain table

def committed_symbols(name):
    path = ROOT / "tests" / "cases" / name / "symbols.hex"
    return [int(line, 16) for line in path.read_text().split()]


def symbols_with_gain(stream, table):
    saved = model.H
    model.H = list(table)
    try:
        return model.Resolver().run(stream.descriptors, stream.windows).symbols
    finally:
        model.H = saved


def check_gain_least_bit(name, table):
    stream = gen_cases.CASES[name]()
    records = symbols_with_gain(stream, table)
    assert records == committed_symbols(name), f"{name}: records differ from the committed ones"
    cleared = symbols_with_gain(stream, [value & ~1 for value in table])
    changed = sum(a != b for a, b in zip(records, cleared))
    print(f"      {name}: {changed} of {len(records)} records change with H's least bit cleared")
    assert changed > 0, f"{name}: no record depends on the least bit of H"


# symbols decoded as sent, per generated case
CASE_COUNTS = {"smoke": 6, "sizes": 24, "collision": 40, "contested": 12, "table": 39,
               "errors": 16, "workload": 29, "load": 54}


def check_case_counts(results, expected=CASE_COUNTS):
    for name, (stream, result) in results.items():
        correct = sum(fields["value"] == sent for _, fields, sent in decoded(stream, result))
        assert correct == expected[name], f"{name}: {correct} right, {expected[name]} expected"


def check_window_without_descriptor(take):
    """A window offered with no descriptor held or left to offer is taken and matched against none."""
    resolver = model.Resolver()
    window = model.Window(required=0, tag=0x5A, samples=[0] * 128)
    try:
        expired = take(resolver, [], window)
    except ValueError as error:
        raise AssertionError(f"the window waits: {error}")
    assert expired == [] and resolver.held == [], "a descriptor appeared from nowhere"
    assert resolver.match(resolver.held, window.tag) is None, "the window matched"


def waits_for_any_descriptor(resolver, descriptors, window):
    """Ingress that holds every first sample back until a descriptor is held."""
    if not resolver.held and resolver.accepted >= len(descriptors):
        raise ValueError("window waits for a descriptor that never comes")
    return resolver.take_descriptors(descriptors, window)


def main():
    expect_pass("tables", check_tables, model.T, model.H)
    expect_fail("tables", check_tables, [0] + model.T[:-1], model.H)
    rom = rom_values(ROOT / "rtl" / "fraction_rom.sv")
    expect_pass("fraction table and its ROM", check_fraction_table, model.P, rom)
    expect_fail("fraction table and its ROM", check_fraction_table, model.P[1:] + [16], rom)
    expect_fail("fraction table and its ROM", check_fraction_table, model.P, rom[:-1] + [15])
    expect_pass("unit", check_unit, model.unit)
    expect_fail("unit", check_unit, lambda phase: model.unit(phase + 64))

    expect_pass("transform against float DFT", check_transform, model.spectrum)
    expect_fail("transform against float DFT", check_transform, spectrum_in_position_order)
    expect_pass("output order", check_output_order, model.bin_at_position)
    expect_fail("output order", check_output_order, digit_reversed_wrongly)

    expect_pass("bank mapping", check_banks, model.bank_of, model.address_of)
    expect_fail("bank mapping", check_banks, bank_by_low_bits, model.address_of)

    expect_pass("peak search", check_peaks, model.find_peaks)
    expect_fail("peak search", check_peaks, peaks_with_upper_bin_first)

    expect_pass("reconstruction arithmetic", check_reconstruction)
    expect_fail("reconstruction arithmetic", check_reconstruction, True)

    expect_pass("boundary from the start fraction", check_boundary, model.boundary_of)
    expect_fail("boundary from the start fraction", check_boundary, boundary_from_integer_time)

    expect_pass("ownership by expected fraction", check_ownership, model.candidates_for)
    expect_fail("ownership by expected fraction", check_ownership, full_length_only)
    expect_pass("half-bin side rule", check_side_rule, model.rebuilt_segment)
    expect_fail("half-bin side rule", check_side_rule, nearest_bin_only)
    expect_pass("segment plan", check_plan, plan)
    expect_fail("segment plan", check_plan, plan_without_shoulder_skip)
    expect_fail("segment plan", check_plan, plan_always_full)

    expect_pass("formats", check_formats, model.Descriptor)
    expect_fail("formats", check_formats, SwappedDescriptor)

    expect_pass("clean windows", check_clean)
    expect_fail("clean windows", check_clean, 1)

    collision = run_case("collision")
    expect_pass("four-packet collision", check_four_packets, collision)
    expect_fail("four-packet collision", check_four_packets, collision, 20)
    expect_pass("review and DR3 cases", check_review_cases, collision)
    expect_fail("review and DR3 cases", check_review_cases, collision,
                [("data peak at the victim's fraction", 30, 31, 2, None)])
    expect_fail("review and DR3 cases", check_review_cases, collision,
                [("DR3 four packets, three passes", 22, 23, 2, -40.0)])

    contested = run_case("contested")
    for case in CONTESTED_CASES:
        expect_pass(f"contested peak, {case[0]}", check_contested, contested, case)
    without_rule = run_with_contest_rule(never_contested)
    for case in CONTESTED_CASES[:2]:
        expect_fail(f"contested peak, {case[0]}", check_contested, without_rule, case)
    expect_fail(f"contested peak, {CONTESTED_CASES[2][0]}", check_contested,
                run_with_contest_rule(contested_one_wider), CONTESTED_CASES[2])

    expect_pass("gain table least bit", check_gain_least_bit, "collision", model.H)
    expect_fail("gain table least bit", check_gain_least_bit, "smoke", model.H)
    expect_fail("gain table least bit", check_gain_least_bit, "collision",
                [value & ~1 for value in model.H])

    table = run_case("table")
    expect_pass("packet table", check_table, table)
    expect_fail("packet table", check_table, run_case("smoke"))

    errors = run_case("errors")
    expect_pass("stream errors", check_errors, errors)
    expect_fail("stream errors", check_errors, errors, (1, 1, 2, 2, 3, 4, 3, 4, 4, 3) + ERRORS_CODES[10:])
    stream, result = errors
    newest_first = result.errors[:5] + result.errors[5:8][::-1] + result.errors[8:]
    expect_fail("stream errors", check_errors, (stream, result._replace(errors=newest_first)))
    newest_first = result.errors[:-16] + result.errors[-16:][::-1]
    expect_fail("stream errors", check_errors, (stream, result._replace(errors=newest_first)))
    expect_pass("ingress descriptor rule", check_ingress_rule, model.Resolver)
    expect_fail("ingress descriptor rule", check_ingress_rule, HeadOnlyResolver)
    expect_fail("ingress descriptor rule", check_ingress_rule, TwoDeepResolver)
    expect_pass("stale descriptors", check_stale_descriptors, model.Resolver)
    expect_fail("stale descriptors", check_stale_descriptors, HeadOnlyResolver)
    expect_fail("stale descriptors", check_stale_descriptors, TwoDeepResolver)

    workload = run_case("workload")
    expect_pass("workload passes", check_workload, workload)
    expect_fail("workload passes", check_workload, collision)

    results = {name: run_case(name) for name in ("smoke", "sizes", "load")}
    results.update(collision=collision, contested=contested, table=table, errors=errors,
                   workload=workload)
    expect_pass("symbols right per case", check_case_counts, results)
    expect_fail("symbols right per case", check_case_counts, results,
                dict(CASE_COUNTS, collision=29, workload=28, load=55))

    load = gen_cases.CASES["load"]()
    expect_pass("load, 64 windows in one symbol time", check_load, load)
    expect_fail("load, 64 windows in one symbol time", check_load, gen_cases.CASES["table"](), 39)

    take = model.Resolver.take_descriptors
    expect_pass("window with no descriptor held or offered", check_window_without_descriptor, take)
    expect_fail("window with no descriptor held or offered", check_window_without_descriptor,
                waits_for_any_descriptor)

    if failures:
        print(f"{len(failures)} failed: {', '.join(failures)}")
        sys.exit(1)
    print("all passed")


if __name__ == "__main__":
    main()
