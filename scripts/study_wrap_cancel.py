#!/usr/bin/env python3
# Interferer alone over a whole SF9 window, start half a sample before it, rebuilt from its peak.
import math
import pathlib
import sys
import numpy as np
ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))
import collision_model as model
import gen_cases

def energy(points):
    return sum(i * i + q * q for i, q in points)

sf, size = 9, 512
n = np.arange(size)
for sixteenths in (0, 4, 8):
    f = sixteenths / 16
    results = {True: [], False: []}
    for value in range(3, size, 37):
        for wrap in (True, False):
            t = n + f                       # the symbol started f samples before sample 0
            cycles = t * t / (2 * size) + (value / size - 0.5) * t
            if wrap:
                cycles -= np.where(t >= size - value, t - (size - value), 0.0)
            samples = gen_cases.quantize(8000.0 * np.exp(2j * np.pi * cycles))
            tone = -2 * ((16 - sixteenths) % 16)        # start_time fraction of W - f
            delta = model.signed_fraction(model.predicted_fraction(tone, 0))
            peaks = model.find_peaks(model.spectrum(model.dechirp(samples, sf, 0), sf), sf)
            segment = model.rebuilt_segment(peaks[0], 0, size, delta, size)
            residual = model.reconstruct(samples, sf, 0, [segment])
            results[wrap].append(10 * math.log10(energy(residual) / energy(samples)))
    for wrap in (False, True):
        r = results[wrap]
        print(f"f {sixteenths}/16 wrap {wrap}: residual median {np.median(r):+.1f} dB, worst {max(r):+.1f} dB, best {min(r):+.1f}")
