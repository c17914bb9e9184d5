#!/usr/bin/env python3
"""Writes the model-driven test inputs and expected records under tests/cases/."""

import argparse
import pathlib
import sys
from dataclasses import dataclass, field

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import collision_model as model  # noqa: E402


# Traffic

@dataclass
class Packet:
    channel: int
    sf: int
    number: int
    start16: int
    frequency_offset: int
    amplitude: float
    symbols: list
    phase: float = 0.0

    @property
    def size(self):
        return 1 << self.sf

    @property
    def start(self):
        return self.start16 / 16

    @property
    def end(self):
        return self.start + len(self.symbols) * self.size

    def symbol_start16(self, index):
        return self.start16 + 16 * index * self.size

    def signal(self, first, count):
        """Complex samples at whole-sample times first .. first + count - 1."""
        # Every symbol restarts the chirp polynomial at its own start, so a start time off the
        # sample grid shifts the tone and leaves a constant phase step at each boundary.
        n_points = self.size
        times = np.arange(first, first + count, dtype=np.float64)
        elapsed = times - self.start
        index = np.floor(elapsed / n_points).astype(np.int64)
        inside = (index >= 0) & (index < len(self.symbols))
        table = np.array(self.symbols + [0], dtype=np.float64)
        values = table[np.clip(index, 0, len(self.symbols))]
        u = elapsed - index * n_points
        cycles = u * u / (2 * n_points) + (values / n_points - 0.5) * u
        cycles += self.frequency_offset / 32 * elapsed / n_points
        result = self.amplitude * np.exp(1j * (2 * np.pi * cycles + self.phase))
        return np.where(inside, result, 0)


@dataclass
class Channel:
    packets: list = field(default_factory=list)
    noise: float = 0.0
    begin: int = 0
    signal: list = None


def quantize(values):
    real = np.clip(np.floor(values.real + 0.5), -32768, 32767).astype(int)
    imag = np.clip(np.floor(values.imag + 0.5), -32768, 32767).astype(int)
    return list(zip(real.tolist(), imag.tolist()))


class Traffic:
    """Channels of packets and the windows that the demodulator bank cuts from them."""

    def __init__(self, seed):
        self.random = np.random.default_rng(seed)
        self.channels = {}

    def add(self, packet, noise=None):
        channel = self.channels.setdefault(packet.channel, Channel())
        channel.packets.append(packet)
        channel.signal = None
        if noise is not None:
            channel.noise = noise
        return packet

    def samples(self, channel_number, first, count):
        channel = self.channels[channel_number]
        if channel.signal is None:
            begin = min(int(np.floor(packet.start)) for packet in channel.packets) - 1024
            end = max(int(np.ceil(packet.end)) for packet in channel.packets) + 1024
            total = np.zeros(end - begin, dtype=np.complex128)
            for packet in channel.packets:
                total += packet.signal(begin, end - begin)
            if channel.noise:
                noise = self.random.normal(0, channel.noise, (2, end - begin))
                total += noise[0] + 1j * noise[1]
            channel.begin = begin
            channel.signal = quantize(total)
        offset = first - channel.begin
        assert 0 <= offset and offset + count <= len(channel.signal)
        return channel.signal[offset:offset + count]

    def windows(self):
        """Every window of every packet, in the order they complete."""
        items = []
        for channel_number in sorted(self.channels):
            for packet in self.channels[channel_number].packets:
                for index, value in enumerate(packet.symbols):
                    start16 = packet.symbol_start16(index)
                    begin = start16 >> 4
                    items.append((begin + packet.size, channel_number, packet, index, value,
                                  start16))
        items.sort(key=lambda item: (item[0], item[1], item[2].number, item[3]))
        return items


def descriptor_for(packet, index, start16):
    return model.Descriptor(channel=packet.channel, sf=packet.sf, packet=packet.number,
                            symbol=index, last=index == len(packet.symbols) - 1,
                            start_time=start16 & 0xFFFFFF,
                            frequency_offset=packet.frequency_offset)


@dataclass
class Stream:
    descriptors: list = field(default_factory=list)
    windows: list = field(default_factory=list)
    truth: list = field(default_factory=list)
    traffic: Traffic = None

    def add_descriptor(self, descriptor):
        self.descriptors.append(descriptor.word())

    def add_window(self, tag, samples, truth=None):
        self.windows.append(model.Window(len(self.descriptors), tag, samples))
        self.truth.append(truth)


def traffic_stream(traffic, stream=None, until=None):
    """Descriptor and window of every symbol, each descriptor just ahead of its window."""
    stream = stream or Stream()
    stream.traffic = traffic
    for complete, channel_number, packet, index, value, start16 in traffic.windows():
        if until is not None and complete > until:
            break
        descriptor = descriptor_for(packet, index, start16)
        samples = traffic.samples(channel_number, start16 >> 4, packet.size)
        stream.add_descriptor(descriptor)
        stream.add_window(descriptor.tag, samples, (descriptor, value))
    return stream


def symbols(random, count, sf):
    return [int(value) for value in random.integers(0, 1 << sf, count)]


def start16(samples, sixteenths=0):
    return 16 * samples + sixteenths


# Cases

def case_smoke():
    traffic = Traffic(seed=101)
    traffic.add(Packet(channel=2, sf=9, number=5, start16=start16(1000, 3), frequency_offset=5,
                       amplitude=3000.0, symbols=[0, 1, 255, 256, 511, 300]), noise=40.0)
    return traffic_stream(traffic)


def case_sizes():
    traffic = Traffic(seed=102)
    pick = traffic.random
    traffic.add(Packet(channel=1, sf=7, number=10, start16=start16(500, 7), frequency_offset=-12,
                       amplitude=2500.0, symbols=[0, 127] + symbols(pick, 6, 7)), noise=40.0)
    traffic.add(Packet(channel=4, sf=8, number=11, start16=start16(620, 0), frequency_offset=20,
                       amplitude=2500.0, symbols=[255, 1] + symbols(pick, 4, 8)), noise=40.0)
    traffic.add(Packet(channel=9, sf=9, number=12, start16=start16(700, 12), frequency_offset=0,
                       amplitude=2500.0, symbols=[511] + symbols(pick, 3, 9)), noise=40.0)

    # collisions at SF7 and SF8 with a stronger packet on the same channel
    traffic.add(Packet(channel=1, sf=7, number=13, start16=start16(500 + 128 + 10, 0),
                       frequency_offset=8, amplitude=6000.0, symbols=symbols(pick, 4, 7),
                       phase=1.1))
    traffic.add(Packet(channel=4, sf=8, number=14, start16=start16(620 + 256 + 240, 0),
                       frequency_offset=-8, amplitude=5000.0, symbols=symbols(pick, 3, 8),
                       phase=2.3))

    # an SF9 packet on the SF7 channel is never a candidate there
    traffic.add(Packet(channel=1, sf=9, number=15, start16=start16(300, 4), frequency_offset=3,
                       amplitude=800.0, symbols=symbols(pick, 2, 9)))
    return traffic_stream(traffic)


def interferer(channel, number, victim, boundary, frequency_offset, amplitude, values,
               sixteenths=0, phase=0.0):
    """A packet whose symbol boundary falls at sample `boundary` of the victim's windows."""
    size = victim.size
    begin = victim.start16 + 16 * (boundary - size) + sixteenths
    return Packet(channel=channel, sf=victim.sf, number=number, start16=begin,
                  frequency_offset=frequency_offset, amplitude=amplitude, symbols=values,
                  phase=phase)


def case_collision():
    traffic = Traffic(seed=103)
    pick = traffic.random

    # boundary at 256, half-bin offset
    victim = traffic.add(Packet(0, 9, 20, start16(2000), 0, 1000.0, [77, 400]), noise=20.0)
    traffic.add(interferer(0, 21, victim, 256, 16, 6300.0, symbols(pick, 3, 9), phase=0.4))

    # four packets, two cancellations and a weak third interferer
    victim = traffic.add(Packet(1, 9, 22, start16(2100, 0), 0, 1000.0, [243, 133]), noise=20.0)
    traffic.add(interferer(1, 23, victim, 40, 8, 6300.0, symbols(pick, 3, 9), phase=1.0))
    traffic.add(interferer(1, 24, victim, 470, -8, 6300.0, symbols(pick, 3, 9), phase=2.0))
    traffic.add(interferer(1, 25, victim, 200, 16, 1000.0, symbols(pick, 3, 9), phase=3.0))

    # equal interferer symbols on both sides of the boundary
    victim = traffic.add(Packet(2, 9, 26, start16(2200), 0, 1000.0, [10, 300]), noise=20.0)
    traffic.add(interferer(2, 27, victim, 256, 8, 4000.0, [200, 200, 200], phase=0.7))

    # interferer boundary 32.5 samples into the window
    victim = traffic.add(Packet(3, 9, 28, start16(2300), 0, 1000.0, [321, 99]), noise=20.0)
    traffic.add(interferer(3, 29, victim, 32, 0, 10000.0, symbols(pick, 3, 9), sixteenths=8,
                           phase=1.9))

    # stronger interferer at the victim's fraction over the last 400 samples
    victim = traffic.add(Packet(4, 9, 30, start16(2400), 0, 1000.0, [100, 100]), noise=20.0)
    traffic.add(interferer(4, 31, victim, 112, 0, 2000.0, [5, 412, 412], phase=0.3))

    # the same with the interferer a quarter bin off
    victim = traffic.add(Packet(5, 9, 32, start16(2500), 0, 1000.0, [100, 100]), noise=20.0)
    traffic.add(interferer(5, 33, victim, 112, 8, 2000.0, [5, 412, 412], phase=0.3))

    # SF7 interferer 14/32 bin off with its boundary at N/4
    # The short segment's gain is (H[7] + 1) >> 1, which makes two records follow the least bit
    # of H. Fixed symbols and a late start leave the shared generator's draws, and with them the
    # other channels' noise, as they were.
    victim = traffic.add(Packet(6, 7, 34, start16(4000), 0, 1000.0, [84, 78, 89]), noise=20.0)
    traffic.add(interferer(6, 35, victim, 32, 14, 16000.0, [103, 56, 19, 61], phase=1.5))
    return traffic_stream(traffic)


def case_contested():
    traffic = Traffic(seed=109)

    # In each pair the interferer's symbol v lands at bin v - 200 = 300 of the wanted windows, and
    # the wanted symbol 100 at bin 100 + 200 = 300 of the interferer's.

    # stronger interferer at the wanted packet's fraction
    victim = traffic.add(Packet(8, 9, 110, start16(3000), 0, 1000.0, [100, 100]), noise=20.0)
    traffic.add(interferer(8, 111, victim, 200, 0, 4000.0, [500, 500, 500], phase=0.6))

    # weaker interferer at the wanted packet's fraction
    victim = traffic.add(Packet(9, 9, 112, start16(3100), 0, 4000.0, [100, 100]), noise=20.0)
    traffic.add(interferer(9, 113, victim, 200, 0, 1000.0, [500, 500, 500], phase=0.6))

    # weaker interferer 6/32 bin off, whose whole-window read of 5/32 is one past the tolerance
    victim = traffic.add(Packet(10, 9, 114, start16(3200), 0, 4000.0, [100, 100]), noise=20.0)
    traffic.add(interferer(10, 115, victim, 200, 6, 1000.0, [500, 500, 500], phase=0.6))
    return traffic_stream(traffic)


def case_table():
    traffic = Traffic(seed=104)
    pick = traffic.random

    # 17 live SF7 packets, the last one untracked at its first window
    for number in range(17):
        channel = number % 16
        amplitude = 2000.0 if number < 16 else 3000.0
        offset = 8 if number == 16 else 0
        traffic.add(Packet(channel, 7, 40 + number, start16(1000 + 7 * number, number % 16),
                           offset, amplitude, symbols(pick, 2, 7), phase=0.5 * number),
                    noise=30.0)

    # an ended interferer still overlapping the next window
    victim = traffic.add(Packet(6, 9, 60, start16(3000), 0, 1000.0, [150, 350, 50]))
    traffic.add(interferer(6, 61, victim, 400, 8, 2000.0, [480, 300], phase=0.9))
    return traffic_stream(traffic)


def case_errors():
    traffic = Traffic(seed=105)
    pick = traffic.random
    traffic.add(Packet(7, 8, 70, start16(4000, 5), 10, 2500.0, symbols(pick, 14, 8)), noise=30.0)
    good = traffic_stream(traffic)
    stream = Stream()

    def good_window(index):
        stream.add_descriptor(model.Descriptor.from_word(good.descriptors[index]))
        stream.add_window(good.windows[index].tag, good.windows[index].samples, good.truth[index])

    def noise(count):
        values = pick.normal(0, 1500.0, (2, count))
        return quantize(values[0] + 1j * values[1])

    def odd_window(descriptor, count):
        stream.add_descriptor(descriptor)
        stream.add_window(descriptor.tag, noise(count))

    good_window(0)
    good_window(1)

    # SF10 and SF12 windows at their own lengths
    odd_window(model.Descriptor(8, 10, 71, 0, False, start16(5000), 0), 1024)
    good_window(2)
    odd_window(model.Descriptor(9, 12, 72, 3, True, start16(6000, 9), -4), 4096)
    good_window(3)

    # short and long SF9 windows
    odd_window(model.Descriptor(10, 9, 73, 1, False, start16(7000), 0), 300)
    good_window(4)
    odd_window(model.Descriptor(11, 9, 74, 2, False, start16(7100), 0), 600)
    good_window(5)

    # a window that the one held descriptor does not claim
    stream.add_descriptor(model.Descriptor.from_word(good.descriptors[6]))
    stream.add_window(model.make_tag(12, 1, 1), noise(128))
    stream.add_window(good.windows[6].tag, good.windows[6].samples, good.truth[6])

    # a descriptor whose samples never come
    stream.add_descriptor(model.Descriptor(13, 7, 75, 9, False, start16(7500), 0))
    good_window(7)

    # Two descriptors whose samples never come. Window 8's own descriptor enters third, and
    # the window drops both ahead of it.
    stream.add_descriptor(model.Descriptor(14, 7, 76, 6, False, start16(7400), 0))
    stream.add_descriptor(model.Descriptor(15, 8, 77, 2, True, start16(7600, 3), 5))
    good_window(8)
    good_window(9)

    # the rest of a cut window of channel 3 while the descriptors of windows 10 and 11 wait
    stream.add_descriptor(model.Descriptor.from_word(good.descriptors[10]))
    stream.add_descriptor(model.Descriptor.from_word(good.descriptors[11]))
    stream.add_window(model.make_tag(3, 0, 2), noise(200))
    stream.add_window(good.windows[10].tag, good.windows[10].samples, good.truth[10])
    stream.add_window(good.windows[11].tag, good.windows[11].samples, good.truth[11])

    # a lost descriptor: its window's remaining 312 samples arrive ahead of the next descriptor,
    # as after a core reset in mid-window
    lost = model.Descriptor.from_word(good.descriptors[12])
    stream.add_descriptor(model.Descriptor.from_word(good.descriptors[13]))
    stream.add_window(lost.tag, noise(312))
    stream.add_window(good.windows[13].tag, good.windows[13].samples, good.truth[13])

    # Three, four and sixteen descriptors of packets whose samples never come, each followed by
    # a window of packet 78 with its own descriptor. That descriptor waits at the port while
    # releases drop all but the last two stale ones, and its window drops those two at the
    # match. Packet 78 has a generator of its own, so the draws above stay as they were.
    late_traffic = Traffic(seed=108)
    late_traffic.add(Packet(5, 8, 78, start16(9000, 11), -6, 2500.0,
                            symbols(late_traffic.random, 3, 8)), noise=30.0)
    late = traffic_stream(late_traffic)
    for index, (channel, packet, count) in enumerate([(11, 79, 3), (12, 80, 4), (13, 81, 16)]):
        for symbol in range(count):
            stream.add_descriptor(model.Descriptor(channel, 8, packet, symbol, symbol == count - 1,
                                                   start16(9000 + 256 * symbol), 0))
        stream.add_descriptor(model.Descriptor.from_word(late.descriptors[index]))
        stream.add_window(late.windows[index].tag, late.windows[index].samples, late.truth[index])
    return stream


def case_workload():
    traffic = Traffic(seed=106)
    pick = traffic.random

    # five channels, each a victim with two strong interferers whose windows complete first,
    # so that the victims' windows arrive back to back and each takes three passes
    for channel in range(5):
        victim = traffic.add(Packet(channel, 9, 80 + channel, start16(3000 + 8 * channel), 0,
                                    1000.0, symbols(pick, 2, 9), phase=0.3 * channel),
                             noise=20.0)
        traffic.add(interferer(channel, 90 + channel, victim, 60 + 4 * channel, 8, 6300.0,
                               symbols(pick, 3, 9), phase=1.0 + channel))
        traffic.add(interferer(channel, 100 + channel, victim, 470 - 3 * channel, -8, 6300.0,
                               symbols(pick, 3, 9), phase=2.0 + channel))

    # the stream ends with the last victim window
    return traffic_stream(traffic, until=3000 + 8 * 4 + 2 * 512)


def case_load():
    traffic = Traffic(seed=107)
    pick = traffic.random

    # 16 channels with four SF9 packets each, one window per packet in one symbol time
    begin = 5000
    for channel in range(16):
        for slot in range(4):
            start = start16(begin - 512 + int(pick.integers(0, 512)), int(pick.integers(0, 16)))
            offset = int(pick.integers(-60, 61))
            amplitude = float(pick.uniform(1000.0, 4000.0))
            traffic.add(Packet(channel, 9, 4 * channel + slot, start, offset, amplitude,
                               symbols(pick, 2, 9), phase=float(pick.uniform(0, 6.3))),
                        noise=20.0)
    return traffic_stream(traffic, until=begin + 511)


CASES = {
    "smoke": case_smoke,
    "sizes": case_sizes,
    "collision": case_collision,
    "contested": case_contested,
    "table": case_table,
    "errors": case_errors,
    "workload": case_workload,
    "load": case_load,
}


# Output

def write_lines(path, values, digits):
    path.write_text("".join(f"{value:0{digits}x}\n" for value in values))


def write_case(folder, stream, result):
    folder.mkdir(parents=True, exist_ok=True)
    samples = []
    for window in stream.windows:
        for index, sample in enumerate(window.samples):
            last = 1 if index == len(window.samples) - 1 else 0
            samples.append(last << 40 | window.tag << 32 | model.pack_point(sample))
    write_lines(folder / "counts.hex", [len(stream.descriptors), len(samples), len(result.symbols),
                                        len(result.errors), len(stream.windows)], 8)
    write_lines(folder / "descriptors.hex", stream.descriptors, 16)
    write_lines(folder / "samples.hex", samples, 11)
    write_lines(folder / "windows.hex", [window.required for window in stream.windows], 8)
    write_lines(folder / "symbols.hex", result.symbols, 16)
    write_lines(folder / "errors.hex", result.errors, 16)


def score(stream, result):
    """(correct, decoded) against the sent symbols."""
    correct = 0
    decoded = 0
    for trace, truth in zip(result.traces, stream.truth):
        if truth is None or "record" not in trace:
            continue
        decoded += 1
        correct += model.decode_record(trace["record"])["value"] == truth[1]
    return correct, decoded


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    parser.add_argument("--trace", action="store_true", help="print every window's passes")
    arguments = parser.parse_args()

    for name in arguments.cases:
        stream = CASES[name]()
        result = model.Resolver().run(stream.descriptors, stream.windows)
        write_case(arguments.out / name, stream, result)
        correct, decoded = score(stream, result)
        print(f"{name}: {len(stream.windows)} windows, {len(result.symbols)} symbol records "
              f"({correct} of {decoded} right), {len(result.errors)} error records")
        if arguments.trace:
            for trace, truth in zip(result.traces, stream.truth):
                print(model.format_trace(trace))
                if truth is not None:
                    print(f"  sent {truth[1]}")


if __name__ == "__main__":
    main()
