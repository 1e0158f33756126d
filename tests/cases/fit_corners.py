#!/usr/bin/env python3
# ============================================================================
# fit_corners.py : finds the fit corner cases of the top testbench
# ============================================================================
"""Exact integer fit of the specification, section 4.5.

Prints the outcome of the directed fit frames of the top testbench (run
dr5_fit) and, with --search, looks for peak sets whose second pass is
singular or whose strain saturates. Peaks are symmetric disks centred on
whole pixels, so their centroids are exact.
"""

import random
import sys

FRAC = 4096
SINGULAR = 1 << 28


def clamp(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def tdiv(n, d):
    q = abs(n) // abs(d)
    return q if (n >= 0) == (d > 0) else -q


def rdiv(n, d):
    q = (2 * abs(n) + abs(d)) // (2 * abs(d))
    return q if (n >= 0) == (d > 0) else -q


def solve(h, k, u, v):
    shh = sum(a * a for a in h)
    shk = sum(a * b for a, b in zip(h, k))
    skk = sum(b * b for b in k)
    shu = sum(a * b for a, b in zip(h, u))
    sku = sum(a * b for a, b in zip(k, u))
    shv = sum(a * b for a, b in zip(h, v))
    skv = sum(a * b for a, b in zip(k, v))
    d = shh * skk - shk * shk
    if d == 0:
        return None
    ax = clamp(tdiv(skk * shu - shk * sku, d), 32)
    bx = clamp(tdiv(shh * sku - shk * shu, d), 32)
    ay = clamp(tdiv(skk * shv - shk * skv, d), 32)
    by = clamp(tdiv(shh * skv - shk * shv, d), 32)
    return ax, bx, ay, by


def singular(lattice):
    ax, bx, ay, by = lattice
    return abs(ax * by - bx * ay) < SINGULAR


def strain(lattice, m):
    ax, bx, ay, by = lattice
    m11, m12, m21, m22 = m
    f11 = ax * m11 + bx * m21
    f12 = ax * m12 + bx * m22
    f21 = ay * m11 + by * m21
    f22 = ay * m12 + by * m22
    return (clamp((f11 - (1 << 28)) >> 8, 24), clamp((f22 - (1 << 28)) >> 8, 24),
            clamp((f12 + f21) >> 9, 24), clamp((f21 - f12) >> 9, 24))


def fit(peaks, origin, m):
    """peaks and origin in whole pixels (column, row); returns outcome, strain."""
    m11, m12, m21, m22 = m
    u = [(c - origin[0]) * FRAC for c, r in peaks]
    v = [(r - origin[1]) * FRAC for c, r in peaks]
    h = [clamp((m11 * a + m12 * b + (1 << 27)) >> 28, 8) for a, b in zip(u, v)]
    k = [clamp((m21 * a + m22 * b + (1 << 27)) >> 28, 8) for a, b in zip(u, v)]
    first = solve(h, k, u, v)
    if first is None or singular(first):
        return "no_fit", (0, 0, 0, 0)
    ax, bx, ay, by = first
    e = ax * by - bx * ay
    h = [clamp(rdiv(by * a - bx * b, e), 8) for a, b in zip(u, v)]
    k = [clamp(rdiv(ax * b - ay * a, e), 8) for a, b in zip(u, v)]
    second = solve(h, k, u, v)
    if second is None or singular(second):
        return "second_singular", strain(first, m)
    return "fit", strain(second, m)


CASES = [
    ("non-proportional systematic row", [(256, 6), (288, 22), (320, 38)], (256, 6), (1638, 0, 0, 1638)),
    ("tiny first-pass lattice", [(256, 20), (325, 46), (194, 30), (329, 34), (284, 5)], (256, 20),
     (2028, 1494, -1131, -680)),
    ("singular second pass", [(256, 8), (143, 10), (177, 5), (361, 11)], (256, 8), (566, -8881, 12836, 0)),
    ("saturated strain", [(256, 8), (201, 28), (205, 12)], (256, 8), (28977, 0, 31585, 6461)),
]


def search(seed, want, tries=3000000):
    rng = random.Random(seed)
    for _ in range(tries):
        n = rng.randint(3, 6)
        peaks = [(256, 8)] + [(256 + rng.randint(-120, 120), 8 + rng.randint(-4, 36)) for _ in range(n - 1)]
        if any(abs(a[0] - b[0]) < 9 and abs(a[1] - b[1]) < 9 for i, a in enumerate(peaks) for b in peaks[i + 1:]):
            continue
        m = tuple(rng.choice([rng.randint(-32768, 32767), rng.randint(-3000, 3000), 0]) for _ in range(4))
        outcome, result = fit(peaks, (256, 8), m)
        if want == "second" and outcome == "second_singular":
            return peaks, m
        if want == "saturate" and outcome == "fit" and any(abs(x) >= (1 << 23) - 1 for x in result):
            return peaks, m
    return None


if __name__ == "__main__":
    for name, peaks, origin, m in CASES:
        print(name, *fit(peaks, origin, m))
    if "--search" in sys.argv:
        print("second pass singular:", search(1, "second"))
        print("saturating strain:", search(2, "saturate"))
