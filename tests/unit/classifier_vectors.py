#!/usr/bin/env python3
"""Writes tests/cases/classifier/vectors.txt: random table traffic and decisions with the model's answers."""

import collections
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import collision_model as model  # noqa: E402

OPERATION_WINDOW = 1
OPERATION_DECIDE = 2
OPERATION_READ = 3
OPERATION_CLEAR = 4


def entry_word(entry):
    # A free entry reads as zero, because its fields are not kept.
    return entry.word() if entry.valid else 0


def random_descriptor(rng, clock):
    channel = rng.choice((1, 2, 9))
    sf = rng.choice((7, 8, 9))
    packet = rng.randrange(10)
    step = rng.randrange(700) if rng.random() < 0.8 else rng.randrange(1 << 14)
    if rng.random() < 0.02:
        step = rng.randrange(1 << 19, 1 << 20)
    clock[(channel, sf)] = (clock.get((channel, sf), rng.randrange(1 << 20)) + step) & 0xFFFFF
    return model.Descriptor(channel=channel, sf=sf, packet=packet, symbol=rng.randrange(4096),
                            last=rng.random() < 0.25, start_time=clock[(channel, sf)] << 4 | rng.randrange(16),
                            frequency_offset=rng.randrange(-128, 128))


def random_peaks(rng, table, descriptor):
    """Four peaks, sorted as peak search gives them, with fractions near the candidates' expected values.

    Some bins sit next to a stronger one or at the ends of the window, so that shoulders and the
    side rule's wrap come up.
    """
    expected = [value for _, values in model.candidates_for(table, descriptor, None) for value in values]
    n_points = 1 << descriptor.sf
    magnitudes = sorted((rng.randrange(1 << 16) for _ in range(4)), reverse=True)
    if rng.random() < 0.2:
        magnitudes[1] = magnitudes[0]
    bins = []
    while len(bins) < 4:
        if bins and rng.random() < 0.25:
            candidate = (rng.choice(bins) + rng.choice((-1, 1))) % n_points
        elif rng.random() < 0.1:
            candidate = rng.choice((0, n_points - 1))
        else:
            candidate = rng.randrange(n_points)
        if candidate not in bins:
            bins.append(candidate)
    peaks = []
    for k in range(4):
        if rng.random() < 0.15:
            fraction = rng.randrange(-16, 17)
        else:
            fraction = model.signed_fraction((rng.choice(expected) + rng.randrange(-6, 7)) % 32)
            if fraction == -16 and rng.random() < 0.5:
                fraction = 16
        value = (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
        left = (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
        right = (rng.randrange(-32768, 32768), rng.randrange(-32768, 32768))
        peaks.append(model.Peak(bins[k], value, magnitudes[k], fraction, left, right))
    peaks.sort(key=lambda peak: (-peak.magnitude, peak.bin))
    return peaks


def decide(table, descriptor, own_index, peaks, number, max_passes, tolerance, tally):
    """One decision, as the model's Resolver.process takes it."""
    candidates = model.candidates_for(table, descriptor, own_index)
    owners = [model.owner_of(peak, candidates, tolerance) for peak in peaks]
    first = owners[0]
    if first == model.OWN or first is None or number == max_passes:
        reported = next((peak for peak, owner in zip(peaks, owners) if owner == model.OWN), peaks[0])
        contested = first == model.OWN and model.contested(peaks[0], candidates, tolerance)
        tally["own peak contested"] += contested
        record = model.symbol_record(descriptor, own_index is None, first == model.OWN and not contested, number,
                                     reported)
        return 0, record, []
    segments = model.plan_segments(descriptor, table.entries[first], peaks, owners, first)
    tally["cancel"] += 1
    tally[f"{len(segments)} segments"] += 1
    neighbours = [peak.left for peak in peaks] + [peak.right for peak in peaks]
    tally["moved to a neighbour"] += sum(1 for segment in segments if segment.peak in neighbours)
    n_points = 1 << descriptor.sf
    tally["shoulders owned by the interferer"] += sum(
        1 for index in range(1, 4) if owners[index] == first
        and any(model.bin_distance(peaks[index].bin, peaks[other].bin, n_points) <= 1 for other in range(index)))
    if len(segments) == 1 and segments[0].length < n_points:
        tally["one part segment"] += 1
    return 1, 0, segments


def main():
    rng = random.Random(20261225)
    table = model.PacketTable()
    clock = {}
    lines = []
    tally = collections.Counter()

    for _ in range(600):
        descriptor = random_descriptor(rng, clock)
        own_index, _ = table.window_start(descriptor)
        lines.append(f"{OPERATION_WINDOW} {descriptor.word():016x} {int(own_index is None):x} "
                     f"{table.status():08x} {descriptor.tone_offset & 1023:03x}")

        max_passes = rng.randrange(1, 4)
        tolerance = rng.choice((0, 2, 4, 4, 4, 6, 9))
        for number in range(1, max_passes + 1):
            peaks = random_peaks(rng, table, descriptor)
            cancel, record, segments = decide(table, descriptor, own_index, peaks, number, max_passes, tolerance,
                                              tally)
            tally["decisions"] += 1
            fields = [f"{OPERATION_DECIDE}", f"{number:x}", f"{max_passes:x}", f"{tolerance:02x}"]
            fields += [f"{peak.bin:03x}" for peak in peaks]
            fields += [f"{model.pack_point(peak.value):08x}" for peak in peaks]
            fields += [f"{model.pack_point(peak.left):08x}" for peak in peaks]
            fields += [f"{model.pack_point(peak.right):08x}" for peak in peaks]
            fields += [f"{peak.magnitude:05x}" for peak in peaks]
            fields += [f"{peak.fraction & 63:02x}" for peak in peaks]
            fields += [f"{cancel:x}", f"{record:016x}", f"{len(segments):x}"]
            for index in range(2):
                if index < len(segments):
                    segment = segments[index]
                    fields += [f"{segment.start:03x}", f"{segment.length:03x}", f"{segment.bin:03x}",
                               f"{segment.fraction & 63:02x}", f"{model.pack_point(segment.peak):08x}"]
                else:
                    fields += ["000", "000", "000", "00", "00000000"]
            lines.append(" ".join(fields))
            if not cancel:
                break

        if rng.random() < 0.3:
            index = rng.randrange(16)
            lines.append(f"{OPERATION_READ} {index:x} {entry_word(table.entries[index]):08x}")
        if rng.random() < 0.03:
            index = rng.randrange(16)
            everything = rng.random() < 0.2
            targets = range(16) if everything else (index,)
            for target in targets:
                table.entries[target].valid = False
                table.entries[target].ended = False
            lines.append(f"{OPERATION_CLEAR} {int(everything):x} {index:x} {table.status():08x}")

    folder = ROOT / "tests" / "cases" / "classifier"
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "vectors.txt").write_text("\n".join(lines) + "\n")
    print(", ".join(f"{key} {value}" for key, value in sorted(tally.items())))


if __name__ == "__main__":
    main()
