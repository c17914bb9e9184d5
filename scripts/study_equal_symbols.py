#!/usr/bin/env python3
# Equal consecutive interferer symbols, boundary at 128 + f samples of an SF9 window, whole-window rebuild.
import math
import pathlib
import sys
ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))
import collision_model as model
import gen_cases

def energy(points):
    return sum(i * i + q * q for i, q in points)

sf, size, start = 9, 512, 10000
for sixteenths in (0, 4, 8, 12):
    for value in (100, 300):
        packet = gen_cases.Packet(0, sf, 1, 16 * (start + 128 - size) + sixteenths, 0, 8000.0, [value, value])
        samples = gen_cases.quantize(packet.signal(start, size))
        tone = packet.frequency_offset - 2 * (packet.start16 & 15)
        delta = model.signed_fraction(model.predicted_fraction(tone, 0))
        peaks = model.find_peaks(model.spectrum(model.dechirp(samples, sf, 0), sf), sf)
        segment = model.rebuilt_segment(peaks[0], 0, size, delta, size)
        residual = model.reconstruct(samples, sf, 0, [segment])
        print(f"fraction {sixteenths}/16 value {value}: p0 bin {peaks[0].bin} fraction {peaks[0].fraction}, "
              f"residual {10 * math.log10(energy(residual) / energy(samples)):+.1f} dB")
