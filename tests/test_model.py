"""Tests of the reference model in model/."""

import math
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import asrc_model  # noqa: E402
import coefficients  # noqa: E402
import loop_model  # noqa: E402
import make_cases  # noqa: E402

ONE = 1 << 23
RATIO_88K2 = make_cases.ratio_word(88200, 0)


def sine(frequency, level, count, rate=88200, sign=1):
    amplitude = 10.0 ** (level / 20.0) * asrc_model.SAMPLE_MAX
    return [sign * round(amplitude * math.sin(2 * math.pi * frequency * n / rate))
            for n in range(count)]


def test_halfband_even_outputs_are_copies():
    generator = random.Random(3)
    samples = [generator.randint(asrc_model.SAMPLE_MIN, asrc_model.SAMPLE_MAX) for _ in range(80)]
    stage1 = asrc_model.first_stage(samples)
    history = asrc_model.halfband_channel(samples)
    for n in range(16, len(samples)):
        assert stage1[2 * n] == samples[n - 16]
    for m in range(6, len(stage1)):
        assert history[2 * m] == stage1[m - 6]


def test_unit_dc_gain():
    g1, g2, table = coefficients.coefficients()
    assert 2 * sum(g1) == ONE
    assert 2 * sum(g2) == ONE
    for phase in range(coefficients.PHASES):
        assert sum(table[coefficients.PHASES * tap + phase] for tap in range(coefficients.TAPS)) == ONE

    # the truncated coefficient interpolation may lose up to one LSB a tap
    for level in (asrc_model.SAMPLE_MAX, -1234567, asrc_model.SAMPLE_MIN):
        frames = [[level] * asrc_model.CHANNELS for _ in range(120)]
        for frame in asrc_model.convert(frames, 100, RATIO_88K2, 12):
            for value in frame:
                assert abs(value - level) <= abs(level) * 64 / ONE + 1


def test_fullscale_preadd_does_not_wrap():
    """A -0.5 dBFS 1 kHz sine must come out as the same sine, 36 input frames late."""
    samples = sine(1000.0, -0.5, 180)
    negated = [-value for value in samples]
    frames = [[samples[n], negated[n]] * 4 for n in range(len(samples))]
    first = 110
    outputs = asrc_model.convert(frames, first, RATIO_88K2, 40)
    amplitude = 10.0 ** (-0.5 / 20.0) * asrc_model.SAMPLE_MAX
    for step, frame in enumerate(outputs):
        time = first - 36 + step * RATIO_88K2 / 2 ** 27
        ideal = amplitude * math.sin(2 * math.pi * 1000.0 * time / 88200)
        assert abs(frame[0] - ideal) < 1e-4 * ONE
        assert abs(frame[1] + ideal) < 1e-4 * ONE


def test_interpolated_coefficient_lies_between_neighbours():
    table = coefficients.coefficients()[2]
    generator = random.Random(5)
    for _ in range(200):
        phase = generator.randrange(coefficients.PHASES)
        fraction = generator.randrange(1 << 16)
        weights = asrc_model.interpolated_coefficients(phase, fraction)
        for tap, value in enumerate(weights):
            index = coefficients.PHASES * tap + phase
            current = table[index]
            following = table[index + 1] if index + 1 < len(table) else 0
            assert min(current, following) <= value <= max(current, following)
            assert value == current + (((following - current) * fraction) >> 16)
    assert asrc_model.interpolated_coefficients(7, 0) == [table[32 * tap + 7] for tap in range(64)]
    half = asrc_model.interpolated_coefficients(31, 1 << 15)
    assert half[0] == table[31] + ((table[32] - table[31]) >> 1)


def test_loop_locks_and_holds_20_ppm():
    trace = loop_model.simulate(48000, 0, 20.0, 0.25, loop_model.Gains())
    result = loop_model.summary(trace, 0.1)
    assert result is not None
    assert result["lock_ms"] < 3.0
    assert result["relocks"] == 0 and result["slips"] == 0
    assert abs(result["ratio_ppm"]) < 0.01
    assert result["ripple_ns"] < 5.0


def test_loop_ctrl_default():
    assert loop_model.Gains().word() == 0x000D45EB


def test_generated_files_are_current():
    package = coefficients.package_text(*coefficients.coefficients()[:2])
    table = coefficients.table_text(coefficients.coefficients()[2])
    assert coefficients.PACKAGE_PATH.read_text() == package
    assert coefficients.TABLE_PATH.read_text() == table
    for path, text in make_cases.all_cases().items():
        assert path.read_text() == text, path.name
