#!/usr/bin/env python3
"""Bit-exact model of the ASRC datapath: half-band cascade and polyphase filter."""

import argparse
import sys

import coefficients

CHANNELS = 8
SAMPLE_MIN = -(1 << 23)
SAMPLE_MAX = (1 << 23) - 1
HISTORY_LAG = 32
FIRST_FRAME_NUMBER = 1
PHASE_MASK = (1 << 32) - 1


def round_q23(total):
    """Sum in 2^-46 units to a Q1.23 sample: add 2^22, shift right 23, saturate."""
    if total is None:
        return None
    value = (total + (1 << 22)) >> 23
    return max(SAMPLE_MIN, min(SAMPLE_MAX, value))


def wrap(value, bits):
    """Two's complement wrap of an integer to the given width."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def halfband_odd(weights, older, newer, preadd_bits=25):
    """One odd output: sum_j w[j] (older[j] + newer[j]) rounded to Q1.23.

    older[j] and newer[j] are the samples of pair j. None stands for a
    sample that was never written, and the result is then None as well.
    """
    total = 0
    for weight, first, second in zip(weights, older, newer):
        if first is None or second is None:
            return None
        preadd = wrap(first + second, preadd_bits)
        total += weight * preadd
    if not -(1 << 53) <= total < (1 << 53):
        raise OverflowError("half-band sum exceeds 54 bits")
    return round_q23(total)


def first_stage(samples, preadd_bits=25, g1=None):
    """Stage-1 output y1[0 .. 2N-1] of one channel from input x[0 .. N-1].

    Samples before x[0] are unknown (the history RAMs start with any
    contents), so every output that depends on one is None.
    """
    if g1 is None:
        g1 = coefficients.coefficients()[0]

    def x(n):
        return samples[n] if n >= 0 else None

    stage1 = []
    for n in range(len(samples)):
        stage1.append(x(n - 16))
        older = [x(n - 16 - j) for j in range(len(g1))]
        newer = [x(n - 15 + j) for j in range(len(g1))]
        stage1.append(halfband_odd(g1, older, newer, preadd_bits))
    return stage1


def halfband_channel(samples, preadd_bits=25, g1=None, g2=None):
    """4x-rate history x4[0 .. 4N-1] of one channel from input x[0 .. N-1]."""
    if g2 is None:
        g2 = coefficients.coefficients()[1]
    stage1 = first_stage(samples, preadd_bits, g1)

    def y1(m):
        return stage1[m] if m >= 0 else None

    history = []
    for m in range(len(stage1)):
        history.append(y1(m - 6))
        older = [y1(m - 6 - j) for j in range(len(g2))]
        newer = [y1(m - 5 + j) for j in range(len(g2))]
        history.append(halfband_odd(g2, older, newer, preadd_bits))
    return history


def phase_fields(phase):
    """Split a 32-bit NCO phase into (i, p, f)."""
    phase &= PHASE_MASK
    return phase >> 25, (phase >> 20) & 31, (phase >> 4) & 0xFFFF


def interpolated_coefficients(phase, fraction, table=None):
    """c[k] = h[n] + ((h[n+1] - h[n]) * f >>> 16) with n = 32k + p, h[2048] = 0."""
    if table is None:
        table = coefficients.coefficients()[2]
    result = []
    for tap in range(coefficients.TAPS):
        index = coefficients.PHASES * tap + phase
        current = table[index]
        following = table[index + 1] if index + 1 < len(table) else 0
        difference = following - current
        value = current + ((difference * fraction) >> 16)
        if not SAMPLE_MIN <= value <= SAMPLE_MAX:
            raise OverflowError("interpolated coefficient exceeds 24 bits")
        result.append(value)
    return result


def polyphase_sample(history, newest, phase, fraction, table=None, weights=None):
    """y = round(sum_k c[k] x4[newest - k]), newest an absolute 4x index."""
    if weights is None:
        weights = interpolated_coefficients(phase, fraction, table)
    total = 0
    for tap, weight in enumerate(weights):
        position = newest - tap
        if position < 0 or position >= len(history) or history[position] is None:
            return None
        total += weight * history[position]
    if not -(1 << 55) <= total < (1 << 55):
        raise OverflowError("polyphase sum exceeds 56 bits")
    return round_q23(total)


def load_phase(frame):
    """NCO load value (4F - 32) << 25 for frame count F, as a 32-bit word."""
    return ((4 * frame - HISTORY_LAG) << 25) & PHASE_MASK


def histories_of(frames, preadd_bits=25):
    """4x-rate histories of all channels, from frames[n][c], by absolute history index.

    Frames are numbered from 1 after a restart and frame F is written at
    4F to 4F + 3, so frames[0] lands at index 4 and indices 0 to 3 stay unknown.
    """
    padding = [None] * (4 * FIRST_FRAME_NUMBER)
    return [padding + halfband_channel([frame[channel] for frame in frames], preadd_bits)
            for channel in range(CHANNELS)]


def resample(histories, first_frame, ratio, count, table=None):
    """Output frames k = 0 .. count-1 after an NCO load at frame count first_frame.

    Frame k uses phi = ((4 F0 - 32) << 25) + k R, kept here as an absolute
    number so that its index field is the absolute 4x index; the hardware
    holds the same phase modulo 2^32 and the index modulo 128. F0 counts
    frames[0] as frame 1. An output that depends on a sample before
    frames[0] or beyond the last frame is None.
    """
    start = (4 * first_frame - HISTORY_LAG) << 25
    outputs = []
    for step in range(count):
        absolute = start + step * ratio
        newest = absolute >> 25
        _, phase, fraction = phase_fields(absolute)
        weights = interpolated_coefficients(phase, fraction, table)
        outputs.append([polyphase_sample(history, newest, phase, fraction, weights=weights)
                        for history in histories])
    return outputs


def convert(frames, first_frame, ratio, count, preadd_bits=25, table=None):
    """resample() on the histories of frames[n][c]."""
    return resample(histories_of(frames, preadd_bits), first_frame, ratio, count, table)


def read_frames(path):
    """Frames from a hex file of 24-bit samples, one a line, frame-major."""
    values = []
    with open(path) as handle:
        for line in handle:
            text = line.split("//")[0].strip()
            if text:
                values.append(wrap(int(text, 16), 24))
    return [values[index:index + CHANNELS] for index in range(0, len(values), CHANNELS)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("input", help="hex file of input samples, frame-major")
    parser.add_argument("--frame", type=int, required=True, help="frame count F0 at the NCO load")
    parser.add_argument("--ratio", type=lambda text: int(text, 0), required=True)
    parser.add_argument("--count", type=int, default=16, help="output frames")
    arguments = parser.parse_args()

    frames = read_frames(arguments.input)
    outputs = convert(frames, arguments.frame, arguments.ratio, arguments.count)
    for step, frame in enumerate(outputs):
        absolute = ((4 * arguments.frame - HISTORY_LAG) << 25) + step * arguments.ratio
        samples = " ".join("xxxxxx" if value is None else f"{value & 0xFFFFFF:06x}"
                           for value in frame)
        print(f"{step:4d} {absolute & PHASE_MASK:08x} {samples}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
