#!/usr/bin/env python3
# Lone packet with a half-sample start: own bin as peak, exact transform, block's magnitude rule.
import numpy as np

def count(sf, f, previous=None):
    n_points = 1 << sf
    good = 0
    n = np.arange(n_points)
    for v in range(n_points):
        t = n - f                      # time since the symbol start, in samples
        def phase(t, value):
            wrap = n_points - value
            p = t * t / (2 * n_points) + (value / n_points - 0.5) * t
            return p - np.where(t >= wrap, t - wrap, 0.0)
        ph = phase(t, v)
        if previous is not None:
            tp = t + n_points
            ph = np.where(t < 0, phase(tp, previous if previous >= 0 else v), ph)
        x = np.exp(2j * np.pi * ph)
        # dechirp with the own chirp at whole samples and the fraction as a tone shift of -f bins
        own = n * n / (2 * n_points) - 0.5 * n - f * n / n_points
        y = x * np.exp(-2j * np.pi * own)
        spectrum = np.fft.fft(y) / n_points
        a = np.abs(spectrum.real); b = np.abs(spectrum.imag)
        mag = np.maximum(a, b) + np.minimum(a, b) / 4 + np.minimum(a, b) / 8
        if int(np.argmax(mag)) == v:
            good += 1
    return good

for sf in (7, 9):
    for f in (0.0, 0.25, 0.5):
        print(sf, f, count(sf, f), count(sf, f, previous=-1))
print("sweep")
for sf in (7, 9):
    print(sf, [(k, count(sf, k / 16)) for k in range(1, 16)])
