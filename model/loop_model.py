#!/usr/bin/env python3
"""Ratio loop and NCO of the ASRC at dsp_clk cycle resolution."""

import argparse
import math
import random
import sys
from dataclasses import dataclass, field

CYCLES_PER_FRAME = 432
DSP_CLOCK_HZ = {0: 82.944e6, 1: 76.2048e6}
PHASE_MASK = (1 << 32) - 1
HISTORY_LAG = 32
MEASURE_FRAMES = 8
LOCK_FRAMES = 64
LOCK_ENTER = CYCLES_PER_FRAME << 24
LOCK_EXIT = CYCLES_PER_FRAME << 27
LIMIT = CYCLES_PER_FRAME << 27
SYNC_CYCLES = 2
HALFBAND_CYCLES = 250
DISTANCE_MIN = 8
DISTANCE_MAX = 56
STANDARD_RATES = [32000, 44100, 48000, 88200, 96000, 176400, 192000]
GRID_RATES = [round(32000 * 6 ** (step / 10)) for step in range(11)]


@dataclass(frozen=True)
class Gains:
    acquisition_kp: int = 11
    acquisition_ki: int = 15
    tracking_kp: int = 17
    tracking_ki: int = 26

    def word(self):
        """LOOP_CTRL value: kp, ki for acquisition, then for tracking, 5 bits each."""
        fields = (self.acquisition_kp, self.acquisition_ki, self.tracking_kp, self.tracking_ki)
        for value in fields:
            if not 0 <= value < 32:
                raise ValueError("shift out of range")
        return sum(value << (5 * index) for index, value in enumerate(fields))


def saturate32(value):
    return max(0, min(PHASE_MASK, value))


def signed32(value):
    value &= PHASE_MASK
    return value - (1 << 32) if value >> 31 else value


@dataclass
class RatioLoop:
    """Loop state. Methods are called in cycle order, a frame boundary before
    a new frame seen in the same cycle."""

    gains: Gains
    phase: int = 0
    absolute_phase: int = 0
    integral: int = 0
    ratio: int = 0
    frame_ratio: int = 0
    frame_start: int = 0
    count: int = 0
    state: str = "measure"
    measure_start: int = -1
    measure_frames: int = 0
    locked: bool = False
    lock_run: int = 0
    lock_integral: int = 0
    tracking_errors: list = field(default_factory=list)
    slips: int = 0
    events: list = field(default_factory=list)

    def restart(self, cycle):
        self.state = "measure"
        self.measure_start = -1
        self.measure_frames = 0
        self.locked = False
        self.lock_run = 0
        self.events.append((cycle, "restart"))

    def frame_boundary(self, cycle, newest_written):
        """Start of an output frame: advance the NCO by the R of the frame that ended."""
        self.phase = (self.phase + self.frame_ratio) & PHASE_MASK
        self.absolute_phase += self.frame_ratio
        if self.state == "load":
            self.phase = ((4 * self.count - HISTORY_LAG) << 25) & PHASE_MASK
            self.absolute_phase = (4 * self.count - HISTORY_LAG) << 25
            self.state = "run"
            self.events.append((cycle, "load"))
        self.frame_ratio = self.ratio
        self.frame_start = cycle

        if self.state == "run" and newest_written is not None:
            distance = (newest_written - (self.phase >> 25)) % 128
            if not DISTANCE_MIN <= distance <= DISTANCE_MAX:
                self.slips += 1
                self.events.append((cycle, "slip"))
                self.restart(cycle)

    def new_frame(self, cycle, count):
        """The synchronized count shows a new frame."""
        self.count = count & 0x3FF
        if self.state == "measure":
            if self.measure_start < 0:
                self.measure_start = cycle
                return
            self.measure_frames += 1
            if self.measure_frames == MEASURE_FRAMES:
                elapsed = cycle - self.measure_start
                self.integral = (4 * CYCLES_PER_FRAME * MEASURE_FRAMES << 25) // elapsed
                self.ratio = self.integral
                self.state = "load"
            return
        if self.state != "run":
            return

        accumulator = self.frame_ratio * (cycle - self.frame_start)
        difference = signed32(((4 * self.count - HISTORY_LAG) << 25) - self.phase)
        error = CYCLES_PER_FRAME * difference - accumulator

        if self.locked:
            kp, ki = self.gains.tracking_kp, self.gains.tracking_ki
        else:
            kp, ki = self.gains.acquisition_kp, self.gains.acquisition_ki
        limited = max(-LIMIT, min(LIMIT, error))
        self.integral = saturate32(self.integral + (limited >> ki))
        self.ratio = saturate32(self.integral + (limited >> kp))
        if not -(1 << 40) <= error < (1 << 40):
            raise OverflowError("e exceeds 41 bits")
        if self.locked:
            self.tracking_errors.append((cycle, error))
            if abs(error) > LOCK_EXIT:
                self.locked = False
                self.lock_run = 0
                self.events.append((cycle, "lock lost"))
        else:
            self.lock_run = self.lock_run + 1 if abs(error) < LOCK_ENTER else 0
            if self.lock_run >= LOCK_FRAMES:
                self.locked = True
                self.lock_integral = self.integral
                self.events.append((cycle, "lock"))


def arrival_times(input_rate, family, ppm, duration, jitter_rms, jitter_tone, seed):
    """Word-clock edges in dsp_clk cycles: nominal period, offset and jitter."""
    generator = random.Random(seed)
    period = DSP_CLOCK_HZ[family] / (input_rate * (1.0 + ppm * 1e-6))
    start = generator.uniform(0.0, period)
    frames = int(duration * input_rate * (1.0 + ppm * 1e-6))
    tone_frequency, tone_amplitude = jitter_tone
    times = []
    for frame in range(frames):
        nominal = start + frame * period
        seconds = nominal / DSP_CLOCK_HZ[family]
        jitter = generator.gauss(0.0, jitter_rms) if jitter_rms else 0.0
        jitter += tone_amplitude * math.sin(2.0 * math.pi * tone_frequency * seconds)
        times.append(nominal + jitter * DSP_CLOCK_HZ[family])
    return times, period


def simulate(input_rate, family=0, ppm=0.0, duration=0.1, gains=Gains(), jitter_rms=0.0,
             jitter_tone=(0.0, 0.0), seed=1, stop=None):
    """Run the loop on a word clock and return its trace.

    Word-clock edge n completes frame n + 1 (frames count from 1). The new
    count is seen SYNC_CYCLES after the first dsp_clk edge at or after the
    word-clock edge, and the frame is in the history HALFBAND_CYCLES later. With stop (seconds)
    the word clock stops there while the loop runs on to the end.
    """
    times, period = arrival_times(input_rate, family, ppm, duration, jitter_rms, jitter_tone, seed)
    last_cycle = math.ceil(times[-1]) + SYNC_CYCLES
    if stop is not None:
        times = [time for time in times if time < stop * DSP_CLOCK_HZ[family]]
    seen = [math.ceil(time) + SYNC_CYCLES for time in times]
    loop = RatioLoop(gains)
    boundaries = []
    next_frame = 0
    newest_written = None
    written_index = 0
    boundary = 0
    while boundary <= last_cycle:
        while written_index < len(seen) and seen[written_index] + HALFBAND_CYCLES <= boundary:
            newest_written = (4 * (written_index + 1) + 3) % 128
            written_index += 1
        loop.frame_boundary(boundary, newest_written)
        boundaries.append((boundary, loop.absolute_phase, loop.frame_ratio, loop.locked,
                           loop.state))
        following = boundary + CYCLES_PER_FRAME
        while next_frame < len(seen) and seen[next_frame] < following:
            loop.new_frame(seen[next_frame], next_frame + 1)
            next_frame += 1
        boundary = following
    return Trace(input_rate, family, ppm, period, times[0], loop, boundaries)


@dataclass
class Trace:
    input_rate: float
    family: int
    ppm: float
    period: float
    first_edge: float
    loop: RatioLoop
    boundaries: list

    def lock_time(self):
        """Seconds from the first word-clock edge to the first lock."""
        for cycle, name in self.loop.events:
            if name == "lock":
                return (cycle - self.first_edge) / DSP_CLOCK_HZ[self.family]
        return None

    def true_ratio(self):
        return 4 * CYCLES_PER_FRAME * (1 << 25) / self.period

    def tracking_window(self, settle):
        """Boundaries from settle seconds after the last lock event on, in run state."""
        locks = [cycle for cycle, name in self.loop.events if name == "lock"]
        if not locks:
            return []
        start = locks[-1] + settle * DSP_CLOCK_HZ[self.family]
        return [entry for entry in self.boundaries if entry[0] >= start and entry[4] == "run"]

    def phase_residual(self, settle):
        """NCO phase minus the ideal, in seconds, after a fitted offset.

        The ideal phase advances 4 samples per input period, so only the
        offset (the loop's fixed delay) is fitted.
        """
        window = self.tracking_window(settle)
        if len(window) < 16:
            return None
        samples_per_cycle = 4.0 / self.period
        errors = [phase / (1 << 25) - samples_per_cycle * cycle for cycle, phase, *_ in window]
        mean = sum(errors) / len(errors)
        seconds_per_sample = self.period / 4.0 / DSP_CLOCK_HZ[self.family]
        return [(window[index][0], (value - mean) * seconds_per_sample)
                for index, value in enumerate(errors)]

    def ratio_error_ppm(self, settle):
        window = self.tracking_window(settle)
        if not window:
            return None
        mean = sum(entry[2] for entry in window) / len(window)
        return (mean / self.true_ratio() - 1.0) * 1e6


def settled_figures(trace, after=2e-3):
    """Largest |e| in samples and largest R deviation in ppm from after seconds past lock."""
    lock = trace.lock_time()
    settled = trace.first_edge + (lock + after) * DSP_CLOCK_HZ[trace.family]
    errors = [abs(error) for cycle, error in trace.loop.tracking_errors if cycle >= settled]
    ratios = [entry[2] for entry in trace.boundaries if entry[0] >= settled]
    largest_error = max(errors) / (CYCLES_PER_FRAME << 25) if errors else None
    deviation = max(abs(ratio / trace.true_ratio() - 1.0) for ratio in ratios) * 1e6
    return largest_error, deviation


def check_bounds(trace):
    """The specification's bounds for a steady input clock, as a list of failures."""
    lock = trace.lock_time()
    if lock is None or lock > 3e-3:
        return [f"no lock within 3 ms ({lock} s)"]
    failures = []
    if any(name in ("lock lost", "slip", "restart") for _, name in trace.loop.events):
        failures.append("lock lost or slip")
    largest_error, deviation = settled_figures(trace)
    if largest_error is None or largest_error >= 0.25:
        failures.append(f"|e| up to {largest_error} samples")
    if deviation >= 100.0:
        failures.append(f"R off by {deviation:.1f} ppm")
    return failures


def rms(values):
    return math.sqrt(sum(value * value for value in values) / len(values))


def summary(trace, settle):
    residual = trace.phase_residual(settle)
    if residual is None:
        return None
    values = [value for _, value in residual]
    window = trace.tracking_window(settle)
    return {
        "lock_ms": trace.lock_time() * 1e3,
        "lock_integral_ppm": (trace.loop.lock_integral / trace.true_ratio() - 1.0) * 1e6,
        "ratio_ppm": trace.ratio_error_ppm(settle),
        "ripple_ns": (max(values) - min(values)) * 1e9,
        "rms_ns": rms(values) * 1e9,
        "relocks": sum(1 for _, name in trace.loop.events if name in ("lock lost", "restart")),
        "slips": trace.loop.slips,
        "window_s": (window[-1][0] - window[0][0]) / DSP_CLOCK_HZ[trace.family],
    }


def jitter_transfer(gains, frequencies, amplitude=50e-9, rate=48000, family=0, duration=1.2):
    """Output phase amplitude over input jitter amplitude for sinusoidal jitter, in dB.

    The tone is far larger than a dsp_clk cycle, and the rate is 20 ppm off,
    so the cycle quantization of the arrival times does not mask it.
    """
    result = []
    for frequency in frequencies:
        trace = simulate(rate, family, 20.0, duration, gains, jitter_tone=(frequency, amplitude))
        cycles, values = zip(*trace.phase_residual(0.2))
        seconds = [cycle / DSP_CLOCK_HZ[family] for cycle in cycles]

        # tone amplitude by projection over a whole number of its periods
        periods = int((seconds[-1] - seconds[0]) * frequency)
        end = seconds[0] + periods / frequency
        pairs = [(time, value) for time, value in zip(seconds, values) if time < end]
        sine = sum(value * math.sin(2 * math.pi * frequency * time) for time, value in pairs)
        cosine = sum(value * math.cos(2 * math.pi * frequency * time) for time, value in pairs)
        response = 2.0 * math.hypot(sine, cosine) / len(pairs)
        result.append((frequency, 20.0 * math.log10(response / amplitude)))
    return result


def stop_detection(gains, rate, family):
    """Output frames from the last word-clock edge to the slip after the input stops."""
    stop = 0.03
    trace = simulate(rate, family, 0.0, 0.05, gains, stop=stop)
    edges = math.floor((stop * DSP_CLOCK_HZ[family] - trace.first_edge) / trace.period)
    last_edge = trace.first_edge + edges * trace.period
    slips = [cycle for cycle, name in trace.loop.events if name == "slip"]
    if not slips:
        return None
    return (slips[0] - last_edge) / CYCLES_PER_FRAME


def family_name(family):
    return "F44" if family else "F48"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--duration", type=float, default=0.3, help="seconds a sweep run")
    parser.add_argument("--settle", type=float, default=0.1,
                        help="seconds after lock before the phase is measured")
    parser.add_argument("--gains", type=int, nargs=4, metavar=("AKP", "AKI", "TKP", "TKI"))
    arguments = parser.parse_args()
    gains = Gains(*arguments.gains) if arguments.gains else Gains()
    print(f"LOOP_CTRL = 0x{gains.word():08X} (acquisition kp {gains.acquisition_kp}, "
          f"ki {gains.acquisition_ki}, tracking kp {gains.tracking_kp}, ki {gains.tracking_ki})")

    print("\nsweep: family, input rate Hz, offset ppm, lock ms, I error at lock ppm, "
          "then from 2 ms after lock largest |e| in samples and R error ppm, "
          "then from 100 ms after lock phase p-p ns")
    failures = 0
    rates = sorted(set(STANDARD_RATES + GRID_RATES))
    worst = [0.0] * 5
    for family in (0, 1):
        for rate in rates:
            for ppm in (-200.0, 0.0, 200.0):
                trace = simulate(rate, family, ppm, arguments.duration, gains)
                missed = check_bounds(trace)
                if missed:
                    failures += 1
                    print(f"{family_name(family)} {rate:6d} {ppm:+5.0f}  fails: {', '.join(missed)}")
                    continue
                result = summary(trace, arguments.settle)
                largest_error, deviation = settled_figures(trace)
                figures = (result["lock_ms"], result["lock_integral_ppm"], largest_error, deviation,
                           result["ripple_ns"])
                worst = [max(old, abs(new)) for old, new in zip(worst, figures)]
                print(f"{family_name(family)} {rate:6d} {ppm:+5.0f}  {figures[0]:5.2f}  "
                      f"{figures[1]:+7.1f}  {figures[2]:6.4f}  {figures[3]:6.1f}  {figures[4]:7.2f}")
    print(f"worst: lock {worst[0]:.2f} ms, I error at lock {worst[1]:.1f} ppm, "
          f"|e| {worst[2]:.4f} samples, R error {worst[3]:.1f} ppm, phase {worst[4]:.2f} ns p-p, "
          f"{failures} runs outside the bounds")

    print("\n48 kHz input 20 ppm fast, F48, 1 s:")
    result = summary(simulate(48000, 0, 20.0, 1.0, gains), 0.2)
    print(f"  lock {result['lock_ms']:.2f} ms, R error {result['ratio_ppm']:+.4f} ppm, "
          f"phase {result['ripple_ns']:.2f} ns p-p, {result['rms_ns']:.3f} ns rms "
          f"over {result['window_s']:.2f} s")

    print("\n48 kHz input 20 ppm fast, F48, 2 ns rms white word-clock jitter, 1 s:")
    noisy = summary(simulate(48000, 0, 20.0, 1.0, gains, jitter_rms=2e-9, seed=2), 0.2)
    print(f"  phase {noisy['ripple_ns']:.2f} ns p-p, {noisy['rms_ns']:.3f} ns rms, "
          f"R error {noisy['ratio_ppm']:+.4f} ppm, relocks {noisy['relocks']}")

    print("\ninput stopped after lock: family, input rate Hz, output frames to the slip")
    for family in (0, 1):
        for rate in (32000, 48000, 96000, 192000):
            print(f"  {family_name(family)} {rate:6d}  {stop_detection(gains, rate, family):5.1f}")

    print("\njitter transfer, 48 kHz 20 ppm fast, F48, 50 ns sinusoidal jitter: frequency Hz, gain dB")
    for frequency, gain in jitter_transfer(gains, (10, 20, 50, 100, 200, 300, 1000)):
        print(f"  {frequency:6.0f}  {gain:+7.1f}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
