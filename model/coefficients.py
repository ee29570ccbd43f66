#!/usr/bin/env python3
"""Fixed half-band coefficients and the polyphase prototype of the ASRC."""

import argparse
import os
import pathlib
import sys

# one BLAS thread is plenty for the 1041-unknown solve
for variable in ("OPENBLAS_NUM_THREADS", "OMP_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

FRACTION_BITS = 23
ONE = 1 << FRACTION_BITS
COEF_MIN = -(1 << 23)
COEF_MAX = (1 << 23) - 1

# Half-band passband edges, as fractions of each stage's input rate fs
HALFBAND_PASS = 0.42
G1_PAIRS = 16
G2_PAIRS = 6

# Prototype h[32k + p]: 64 taps at 32 phases, sampled at 128 fs
TAPS = 64
PHASES = 32
TABLE_SIZE = TAPS * PHASES
PROTOTYPE_PASS = 0.5
PROTOTYPE_STOP = 3.3
PROTOTYPE_STOP_WEIGHT = 1.0e4

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
PACKAGE_PATH = REPOSITORY / "rtl" / "halfband_coefficients.sv"
TABLE_PATH = REPOSITORY / "tests" / "cases" / "coefficients.hex"


def remez_halfband(pairs, band_edge, grid_points=4000, iterations=60):
    """Minimax odd phase of a half-band interpolator with exact DC gain.

    The odd outputs are sum_j g[j] (x[-j] + x[1+j]), so their response is
    E(w) = 2 sum_j g[j] cos((j + 1/2) w), which must approximate one on
    0 <= w <= 2 pi band_edge. The mirrored stopband then has the same error.
    E(0) = 1 is kept exact by eliminating g[0], so the quantized sum can be
    trimmed to one half without shifting the whole error curve.
    """
    grid = np.linspace(0.0, 2.0 * np.pi * band_edge, grid_points + 1)[1:]
    full = 2.0 * np.cos(np.outer(grid, np.arange(pairs) + 0.5))
    at_zero = 2.0 * np.ones(pairs)
    basis = full[:, 1:] - np.outer(full[:, 0], at_zero[1:] / at_zero[0])
    desired = 1.0 - full[:, 0] / at_zero[0]
    free = pairs - 1
    extremal = np.round(np.linspace(0, grid_points - 1, free + 1)).astype(int)
    for _ in range(iterations):
        system = np.hstack([basis[extremal], ((-1.0) ** np.arange(free + 1))[:, None]])
        solution = np.linalg.solve(system, desired[extremal])
        weights = solution[:free]
        error = basis @ weights - desired

        # local extrema of the error, ends included
        candidates = [0]
        for index in range(1, grid_points - 1):
            if (error[index] - error[index - 1]) * (error[index + 1] - error[index]) <= 0.0:
                candidates.append(index)
        candidates.append(grid_points - 1)

        # one extremum per sign run, then the largest free + 1 in alternation
        merged = []
        for index in candidates:
            if merged and np.sign(error[index]) == np.sign(error[merged[-1]]):
                if abs(error[index]) > abs(error[merged[-1]]):
                    merged[-1] = index
            else:
                merged.append(index)
        while len(merged) > free + 1:
            if abs(error[merged[0]]) < abs(error[merged[-1]]):
                merged.pop(0)
            else:
                merged.pop()
        new_extremal = np.array(merged)
        if len(new_extremal) != free + 1 or np.array_equal(new_extremal, extremal):
            break
        extremal = new_extremal
    first = (1.0 - at_zero[1:] @ weights) / at_zero[0]
    return np.concatenate([[first], weights])


def quantize_halfband(weights):
    """Round to Q1.23 and make 2 sum g = 1 exactly, so DC passes unchanged."""
    coefficients = [int(round(value * ONE)) for value in weights]
    coefficients[0] += ONE // 2 - sum(coefficients)
    return coefficients


def cosine_integral(order, low, high):
    """Integral of cos(order w) from low to high, order an integer array."""
    order = np.asarray(order, dtype=float)
    result = np.empty_like(order)
    zero = order == 0
    result[zero] = high - low
    nonzero = ~zero
    k = order[nonzero]
    result[nonzero] = (np.sin(k * high) - np.sin(k * low)) / k
    return result


def design_prototype():
    """Least-squares prototype with exact DC gain at every phase.

    h is symmetric about n = 1024 with h[0] = h[2048] = 0, so
    h[1024 + m] = a[m] for m = 0..1023. The response at 128 fs is
    H(w) = a[0] + 2 sum a[m] cos(m w). We minimize the squared error
    against PHASES in the passband, a raised-cosine transition and zero in
    the stopband, subject to
    H(0) = PHASES and H(2 pi j / PHASES) = 0 for j = 1..16, which is the
    same as every phase summing to one.
    """
    half = TABLE_SIZE // 2
    count = half
    order = np.arange(count)
    scale = np.where(order == 0, 1.0, 2.0)
    pass_edge = 2.0 * np.pi * PROTOTYPE_PASS / (4 * PHASES)
    stop_edge = 2.0 * np.pi * PROTOTYPE_STOP / (4 * PHASES)

    difference = np.abs(order[:, None] - order[None, :])
    total = order[:, None] + order[None, :]

    def gram(low, high):
        return 0.5 * (cosine_integral(difference, low, high) + cosine_integral(total, low, high))

    quadratic = gram(0.0, stop_edge) + PROTOTYPE_STOP_WEIGHT * gram(stop_edge, np.pi)
    quadratic *= np.outer(scale, scale)

    # raised-cosine target across the transition band keeps it smooth
    taper_grid = np.linspace(pass_edge, stop_edge, 4001)
    taper = 0.5 + 0.5 * np.cos(np.pi * (taper_grid - pass_edge) / (stop_edge - pass_edge))
    taper_weights = np.full(len(taper_grid), taper_grid[1] - taper_grid[0])
    taper_weights[[0, -1]] *= 0.5
    taper_integral = np.cos(np.outer(order, taper_grid)) @ (taper * taper_weights)
    linear = PHASES * (cosine_integral(order, 0.0, pass_edge) + taper_integral) * scale

    constraint_points = 2.0 * np.pi * np.arange(PHASES // 2 + 1) / PHASES
    constraints = np.cos(np.outer(constraint_points, order)) * scale
    targets = np.zeros(len(constraint_points))
    targets[0] = PHASES

    size = count + len(constraint_points)
    system = np.zeros((size, size))
    system[:count, :count] = quadratic
    system[:count, count:] = constraints.T
    system[count:, :count] = constraints
    right = np.concatenate([linear, targets])
    solution = np.linalg.solve(system, right)
    weights = solution[:count]

    prototype = np.zeros(TABLE_SIZE + 1)
    prototype[half:half + count] = weights
    prototype[half - count + 1:half + 1] = weights[::-1]
    prototype[0] = 0.0
    prototype[TABLE_SIZE] = 0.0
    return prototype[:TABLE_SIZE]


def quantize_prototype(prototype):
    """Round to Q1.23, then trim each phase to sum to exactly one.

    The rounding error of a phase is a few LSBs; it is put on the tap of
    that phase nearest the center, where it changes the response least.
    """
    table = [int(round(value * ONE)) for value in prototype]
    for phase in range(PHASES):
        indices = [PHASES * tap + phase for tap in range(TAPS)]
        error = ONE - sum(table[index] for index in indices)
        center = min(indices, key=lambda index: abs(index - TABLE_SIZE // 2))
        table[center] += error
    for value in table:
        if not COEF_MIN <= value <= COEF_MAX:
            raise ValueError("prototype coefficient out of Q1.23 range")
    return table


def compute():
    g1 = quantize_halfband(remez_halfband(G1_PAIRS, HALFBAND_PASS))
    g2 = quantize_halfband(remez_halfband(G2_PAIRS, HALFBAND_PASS / 2))
    h = quantize_prototype(design_prototype())
    return g1, g2, h


_CACHE = {}


def coefficients():
    """(g1, g2, h) as lists of integers in units of 2^-23."""
    if not _CACHE:
        _CACHE["value"] = compute()
    return _CACHE["value"]


def sv_literal(value):
    if value < 0:
        return f"-24'sd{-value}"
    return f"24'sd{value}"


def package_text(g1, g2):
    lines = [
        "// Generated by model/coefficients.py; do not edit by hand.",
        "package halfband_coefficients;",
        "",
        "  // stage 1, 63 taps, pair j weights x[n-16-j] + x[n-15+j]",
        "  localparam logic signed [23:0] G1 [16] = '{",
    ]
    lines += [f"    {sv_literal(value)}{',' if index < len(g1) - 1 else ''}"
              for index, value in enumerate(g1)]
    lines += [
        "  };",
        "",
        "  // stage 2, 23 taps, pair j weights y1[m-6-j] + y1[m-5+j]",
        "  localparam logic signed [23:0] G2 [6] = '{",
    ]
    lines += [f"    {sv_literal(value)}{',' if index < len(g2) - 1 else ''}"
              for index, value in enumerate(g2)]
    lines += [
        "  };",
        "",
        "endpackage",
        "",
    ]
    return "\n".join(lines)


def table_text(h):
    header = "// Generated by model/coefficients.py: COEF words h[0..2047], one a line\n"
    return header + "".join(f"{value & 0xFFFFFFFF:08x}\n" for value in h)


def halfband_response(pairs, frequencies):
    """Interpolator response, frequency in units of the stage's input rate."""
    omega = np.pi * np.asarray(frequencies)
    odd = sum(2.0 * value / ONE * np.cos((2 * index + 1) * omega) for index, value in enumerate(pairs))
    return np.abs(1.0 + odd) / 2.0


def prototype_response(table, highest=1024, points_per_rate=512):
    """Response of the linearly interpolated prototype, frequency in units of fs.

    The table is a sequence at 128 fs. Linear interpolation between its
    entries multiplies that periodic response by sinc^2(f / 128 fs).
    """
    length = 4 * PHASES * points_per_rate
    spectrum = np.abs(np.fft.rfft(np.asarray(table, dtype=float) / ONE, length)) / PHASES
    periodic = np.concatenate([spectrum, spectrum[-2:0:-1]])
    frequencies = np.arange(highest * points_per_rate + 1) / points_per_rate
    values = periodic[np.arange(len(frequencies)) % length]
    return frequencies, values * np.sinc(frequencies / (4 * PHASES)) ** 2


def decibels(value):
    return 20.0 * np.log10(value)


def report(g1, g2, h):
    passband = np.linspace(0.0, HALFBAND_PASS, 2001)
    for name, pairs, rate in (("g1", g1, 1.0), ("g2", g2, 2.0)):
        passing = halfband_response(pairs, passband / rate)
        stopping = halfband_response(pairs, 1.0 - passband / rate)
        print(f"{name}: passband 0 to {HALFBAND_PASS} fs ripple {decibels(passing.min()):+.5f} to "
              f"{decibels(passing.max()):+.5f} dB, image band {decibels(stopping.max()):.1f} dB")

    frequencies, response = prototype_response(h)
    passing = response[frequencies <= PROTOTYPE_PASS]
    print(f"prototype: passband 0 to {PROTOTYPE_PASS} fs ripple {decibels(passing.min()):+.5f} to "
          f"{decibels(passing.max()):+.5f} dB, center tap {h[TABLE_SIZE // 2] / ONE:.4f}")
    images = []
    for multiple in range(1, len(frequencies) // (4 * 512) + 1):
        center = 4 * multiple
        band = np.abs(frequencies - center) <= 1.0 - HALFBAND_PASS
        if band.any():
            images.append((decibels(response[band].max()), center))
    worst, center = max(images)
    print(f"prototype: worst image band {center} fs +- {1.0 - HALFBAND_PASS:.2f} fs at {worst:.1f} dB, "
          f"bands to {images[-1][1]} fs")
    nearest = max(level for level, band_center in images if band_center == 4)
    print(f"prototype: first image band 4 fs at {nearest:.1f} dB")

    # sum of the interpolated taps over every phase and fraction
    extended = np.append(np.asarray(h, dtype=np.int64), 0)
    fractions = np.arange(1 << 16, dtype=np.int64)
    lowest, highest = ONE, -ONE
    for phase in range(PHASES):
        indices = PHASES * np.arange(TAPS) + phase
        current = extended[indices]
        difference = extended[indices + 1] - current
        sums = current.sum() + ((np.outer(fractions, difference)) >> 16).sum(axis=1)
        lowest = min(lowest, int(sums.min()) - ONE)
        highest = max(highest, int(sums.max()) - ONE)
    print(f"interpolated taps sum to one {lowest:+d} to {highest:+d} LSB")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--check", action="store_true",
                        help="compare the generated files with the committed ones")
    parser.add_argument("--report", action="store_true",
                        help="print the responses of the quantized coefficients")
    arguments = parser.parse_args()

    g1, g2, h = coefficients()
    if arguments.report:
        report(g1, g2, h)
        return 0
    outputs = {PACKAGE_PATH: package_text(g1, g2), TABLE_PATH: table_text(h)}
    if arguments.check:
        stale = [path for path, text in outputs.items()
                 if not path.exists() or path.read_text() != text]
        for path in stale:
            print(f"out of date: {path.relative_to(REPOSITORY)}")
        return 1 if stale else 0
    for path, text in outputs.items():
        path.parent.mkdir(parents=True, exist_ok=True)
        path.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
