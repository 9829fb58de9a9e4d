#!/usr/bin/env python3
# Solver test problems from tile windows

import argparse
import random
import sys

import numpy as np

SUMS = 27
LIMIT = 1 << 55


def information(rng, count, singular=False):
    ixx = rng.integers(0, 1024, count)
    iyy = rng.integers(0, 1024, count)
    bound = np.floor(np.sqrt(ixx.astype(np.float64) * iyy)).astype(np.int64)
    bound = np.minimum(bound, 511)
    if singular:
        ixy = bound * rng.choice([-1, 1], count)
    else:
        ixy = (rng.random(count) * 2 - 1) * bound
        ixy = np.trunc(ixy).astype(np.int64)
    ixy = np.clip(ixy, -512, 511)
    # Keep the tile usable in exact arithmetic
    ixy = np.where(ixx * iyy >= ixy * ixy, ixy, 0)
    return ixx, ixy, iyy


def window_sums(x, y, dx, dy, ixx, ixy, iyy, w):
    """The 27 exact sums of the specification's normal equations."""
    x = x.astype(object)
    y = y.astype(object)
    phi = [np.ones(len(x), dtype=object), x, y]
    info = [[ixx.astype(object), ixy.astype(object)], [ixy.astype(object), iyy.astype(object)]]
    w = w.astype(object)
    dx = dx.astype(object)
    dy = dy.astype(object)
    sums = []
    for m in range(6):
        for n in range(m, 6):
            term = w * info[m // 3][n // 3] * phi[m % 3] * phi[n % 3]
            sums.append(int(term.sum()))
    for m in range(6):
        term = w * phi[m % 3] * (info[m // 3][0] * dx + info[m // 3][1] * dy)
        sums.append(int(term.sum()))
    assert all(-LIMIT <= s < LIMIT for s in sums)
    return sums


def tiles(rng, columns, rows, centre):
    xs, ys = np.meshgrid(np.arange(columns), np.arange(rows) - centre)
    return xs.ravel().astype(np.int64), ys.ravel().astype(np.int64)


def motion(rng, x, y, noise):
    # Parameters in field units: a0, a3 in 2^-4 du, the slopes in 2^-12 du
    a = [rng.uniform(-30000, 30000), rng.uniform(-3000, 3000), rng.uniform(-60000, 60000),
         rng.uniform(-30000, 30000), rng.uniform(-3000, 3000), rng.uniform(-60000, 60000)]
    dx = a[0] / 16 + a[1] / 4096 * x + a[2] / 4096 * y
    dy = a[3] / 16 + a[4] / 4096 * x + a[5] / 4096 * y
    dx = dx + rng.normal(0, noise, len(x))
    dy = dy + rng.normal(0, noise, len(x))
    outliers = rng.random(len(x)) < 0.05
    dx = np.where(outliers, rng.integers(-16384, 16384, len(x)), dx)
    dy = np.where(outliers, rng.integers(-16384, 16384, len(x)), dy)
    dx = np.clip(np.rint(dx), -16384, 16383).astype(np.int64)
    dy = np.clip(np.rint(dy), -16384, 16383).astype(np.int64)
    return dx, dy


def weights(rng, count, kind):
    if kind == "unit":
        return np.full(count, 4096, dtype=np.int64)
    if kind == "small":
        return rng.integers(0, 12, count)
    w = rng.integers(0, 4097, count)
    w = np.where(rng.random(count) < 0.15, 0, w)
    return w


def fitted_window(rng, kind):
    columns = int(rng.choice([2, 3, 17, 64, 120, 200, 256, 256]))
    rows = int(rng.choice([2, 3, 3, 3]))
    centre = int(rng.integers(0, rows)) if rows == 2 else 1
    x, y = tiles(rng, columns, rows, centre)
    usable = rng.random(len(x)) < 0.9
    if kind == "ill":
        span = int(rng.integers(2, 9))
        start = int(rng.integers(0, max(1, columns - span)))
        usable &= (x >= start) & (x < start + span)
    ixx, ixy, iyy = information(rng, len(x), singular=(kind == "ill" and rng.random() < 0.5))
    dx, dy = motion(rng, x, y, noise=float(rng.choice([0.0, 2.0, 40.0])))
    w = weights(rng, len(x), "small" if kind == "ill" and rng.random() < 0.2
                else str(rng.choice(["unit", "random"])))
    w = np.where(usable, w, 0)
    return window_sums(x, y, dx, dy, ixx, ixy, iyy, w)


def degenerate_window(rng):
    columns = int(rng.choice([2, 40, 256]))
    x, y = tiles(rng, columns, 3, 1)
    ixx, ixy, iyy = information(rng, len(x))
    dx, dy = motion(rng, x, y, noise=3.0)
    w = weights(rng, len(x), "random")
    case = rng.integers(0, 5)
    if case == 0:
        w = np.where(y == int(rng.integers(-1, 2)), w, 0)  # one tile row
    elif case == 1:
        w = np.where(x == int(rng.integers(0, columns)), w, 0)  # one column
    elif case == 2:
        w = np.zeros_like(w)  # nothing usable
    elif case == 3:
        ixx = np.zeros_like(ixx)  # no information across x
        ixy = np.zeros_like(ixy)
    else:
        slope = int(rng.choice([-3, -2, -1, 1, 2, 3]))
        w = np.where(x == int(rng.integers(0, columns)) + slope * y, w, 0)  # one slanted line
    return window_sums(x, y, dx, dy, ixx, ixy, iyy, w)


def extreme_window(rng):
    x, y = tiles(rng, 256, 3, 1)
    count = len(x)
    sign = int(rng.choice([-1, 1]))
    ixx = np.full(count, 1023, dtype=np.int64)
    iyy = np.full(count, 1023, dtype=np.int64)
    ixy = np.full(count, sign * int(rng.integers(0, 512)), dtype=np.int64)
    dx = np.full(count, int(rng.choice([-16384, 16383])), dtype=np.int64)
    dy = np.full(count, int(rng.choice([-16384, 16383])), dtype=np.int64)
    w = np.full(count, 4096, dtype=np.int64)
    return window_sums(x, y, dx, dy, ixx, ixy, iyy, w)


def raw_sums(rng):
    # Arbitrary sums in range, mostly degenerate, to cover the rest of the datapath
    return [int(rng.integers(-LIMIT, LIMIT)) for _ in range(SUMS)]


def write_vectors(problems, expected, path):
    """Sums and expected results in hex for the testbench."""
    with open(problems) as sums_file, open(expected) as results_file, open(path, "w") as out:
        for sums_line, result_line in zip(sums_file, results_file):
            sums = [int(v) for v in sums_line.split()]
            result = [int(v) for v in result_line.split()]
            assert len(sums) == SUMS and len(result) == 7
            words = [f"{s & ((1 << 56) - 1):014x}" for s in sums]
            words += [f"{f & 0xfffff:05x}" for f in result[:6]]
            words.append(f"{result[6]:x}")
            out.write(" ".join(words) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write solver test problems, 27 sums a line.")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--count", type=int, default=600)
    parser.add_argument("--out", required=True)
    parser.add_argument("--expected", help="merge these results with the sums in --out")
    parser.add_argument("--vectors", help="file for the merged testbench vectors")
    parser.add_argument("--kinds", help="also write the kind of each problem, one a line")
    args = parser.parse_args()

    if args.expected:
        write_vectors(args.out, args.expected, args.vectors)
        return 0

    rng = np.random.default_rng(args.seed)
    mix = ["well"] * 10 + ["ill"] * 4 + ["degenerate"] * 2 + ["extreme"] + ["raw"]
    picker = random.Random(args.seed)
    counts = {}
    kinds = []
    with open(args.out, "w") as out:
        for _ in range(args.count):
            kind = picker.choice(mix)
            counts[kind] = counts.get(kind, 0) + 1
            kinds.append(kind)
            if kind in ("well", "ill"):
                sums = fitted_window(rng, kind)
            elif kind == "degenerate":
                sums = degenerate_window(rng)
            elif kind == "extreme":
                sums = extreme_window(rng)
            else:
                sums = raw_sums(rng)
            out.write(" ".join(str(s) for s in sums) + "\n")
    if args.kinds:
        with open(args.kinds, "w") as out:
            out.write("\n".join(kinds) + "\n")
    print("problems: " + ", ".join(f"{k} {v}" for k, v in sorted(counts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
