Reference model
===============

The reference model in ``model/`` is plain Python 3 with NumPy. It has three
parts: ``coefficients.py`` designs the fixed filters and writes them out for
the RTL and the testbench, ``asrc_model.py`` computes the datapath bit for bit
as the specification states it, and ``loop_model.py`` runs the ratio loop and
NCO at dsp_clk cycle resolution. ``make_cases.py`` turns the datapath model
into the test cases in ``tests/cases/``, whose formats are described in
that folder's README, "Test cases". The tests of the model are in
``tests/test_model.py`` (``python3 -m pytest tests/test_model.py``, about
2 s), and CI runs them on every landing.

Every figure below comes from one of these scripts, run from the repository
root with the arguments given in each section and nothing else changed.

Filter coefficients
-------------------

The half-band stages are minimax designs of their odd phase, which must
approximate a gain of one up to the passband edge. The error at DC is held at
exactly zero during the design, so after rounding to Q1.23 the pairs of each
stage sum to exactly one half and a constant passes unchanged. Both stages
have their passband edge at 0.42 fs (20.2 kHz at 48 kHz). With 16 pairs the
first stage cannot do much better: an edge of 0.40 fs would give about 105 dB
and one of 0.4535 fs (20 kHz at 44.1 kHz) only about 55 dB.

The polyphase prototype is a least-squares design at 128 fs, symmetric about
h[1024], with h[0] and h[2048] zero. Its target is flat to 0.5 fs, a raised
cosine from there to 3.3 fs, and zero beyond, with the stopband weighted
10,000 times. The design is constrained so that every one of the 32 phases
sums to one, and after rounding each phase's residue (a few LSBs) is put on
its tap nearest the center. The largest entry is the center tap, 0.95, so the
table fits Q1.23 with room to spare.

The images of the 4x-rate stream lie around multiples of 4 fs, and only those
bands matter to the polyphase filter. Linear interpolation between the 32
stored phases multiplies the table's response by sinc^2(f / 128 fs), which
leaves the band at 128 fs as the weakest.

==========================  =======================  ================================
Filter                      Passband ripple          Worst image band
==========================  =======================  ================================
Stage 1, g1 (63 taps)       +-0.00044 dB to 0.42 fs  -85.8 dB (0.58 to 1 fs)
Stage 2, g2 (23 taps)       +-0.00001 dB to 0.42 fs  -123.2 dB (1.58 to 2 fs)
Prototype, interpolated     -0.00042 dB to 0.5 fs    -118.8 dB at 4 fs, -93.7 dB at
                                                     128 fs (bands of +-0.58 fs)
==========================  =======================  ================================

These come from ``python3 model/coefficients.py --report``. Without
arguments the script writes ``rtl/halfband_coefficients.sv`` and
``tests/cases/coefficients.hex``; with ``--check`` it only compares them.

Note that the coefficient interpolation ``(d * f) >>> 16`` rounds towards
minus infinity, so an interpolated phase sums to between 42 LSB below one and
exactly one, over every phase and fraction (also from ``--report``). The DC
gain therefore moves by up to -106 dB with the phase, which is below the
first stage's image level.

Datapath model
--------------

``asrc_model.py`` follows the specification's equations with Python
integers. Pre-adds are exact (25 bits); the optional ``preadd_bits`` argument
wraps them to show what a narrower adder would do. Every round adds 2^22,
shifts right by 23 and saturates, and the model raises an error if a
half-band sum leaves 54 bits, a polyphase sum leaves 56 bits or an
interpolated coefficient leaves 24 bits.

The model keeps the NCO phase as an unbounded integer, so the index field is
the absolute 4x-rate index rather than the hardware's index modulo 128. After
a load at frame count F0, output frame k uses phi = ((4 F0 - 32) << 25) +
k R. Frames are numbered from 1, so the first frame given to the model lands
at history index 4. Any sample that was never written (before the first
frame, or beyond the last) is carried as unknown, and any output that depends
on one is unknown too. That is how ``make_cases.py`` proves that its expected
outputs do not depend on the RAMs' contents after reset.

The overall delay is 36 input frames from the frame at the load: 19 in the
two half-band stages, 8 for the center of the 64-tap window, 8 for the
32-sample read lag and 1 for the numbering. A -0.5 dBFS 1 kHz sine at
88.2 kHz comes out within 1e-4 of full scale of the ideal sine at that delay.

Ratio loop model
----------------

``loop_model.py`` simulates word-clock edges with an offset and optional
jitter, the two-flop synchronizer (a new count is seen two cycles after the
first dsp_clk edge at or after the word-clock edge), the half-band unit (a
frame is in the history 250 cycles after it is seen), the rate measurement
with its integer division, the load, the phase detector with the limiter,
the filter with both gain pairs and 32-bit saturation, the lock rules and the
history distance check. The NCO advances at each output frame by the R that
accumulator A used during the frame just ended, and a new R from the filter
takes effect at the next frame boundary, so the NCO phase never jumps.

The reset value of LOOP_CTRL is 0x000D45EB (acquisition kp 11, ki 15,
tracking kp 17, ki 26). The results below are from
``python3 model/loop_model.py``, which runs every standard rate and eleven
rates spaced evenly in ratio from 32 kHz to 192 kHz, in both families, at
offsets of -200, 0 and +200 ppm, 0.3 s each, and then the single cases.

=================================================  ===============================
Result                                             Value
=================================================  ===============================
Lock, from the first word-clock edge               2.25 ms at worst (32 kHz)
I error at lock                                    277 ppm at worst
Largest ``|e|`` from 2 ms after lock               0.124 samples
R error from 2 ms after lock                       64 ppm at worst
NCO phase from 100 ms after lock                   7.2 ns peak-to-peak at worst
Runs outside the specification's bounds            none of 96
=================================================  ===============================

A narrower pair (acquisition kp 11, ki 14, tracking kp 19, ki 31) moves the
jitter corner to about 25 Hz and holds the 20 ppm case below to 0.23 ns
peak-to-peak. Its tracking integrator is too slow to take up the frequency
error left at lock, though, and at 192 kHz into F44, 200 ppm slow, ``|e|``
is still 0.30 samples 2 ms after lock, outside the quarter-sample bound
(``python3 model/loop_model.py --gains 11 14 19 31``). It was therefore
dropped.

With a 48 kHz input 20 ppm fast in F48 (design review DR-3) the loop locks in
1.50 ms, and over the 0.8 s that follow 0.2 s after lock the NCO phase stays
within 0.82 ns peak-to-peak (0.186 ns rms) of a straight line. R matches the
true ratio to 0.0004 ppm on average. The 5.2 us sawtooth at 3.84 Hz that a
once-per-frame detector gives in this case comes from the design review, not
from the model, which has no such detector.

Word-clock jitter is filtered by the tracking pair. The table gives the
response of the NCO phase to 50 ns of sinusoidal jitter at 48 kHz, 20 ppm
fast (a tone far larger than one dsp_clk cycle, so that the synchronizer's
quantization does not hide it). With 2 ns rms of white jitter added in the
same case, the NCO phase is 0.60 ns rms (3.5 ns peak-to-peak), against
0.19 ns rms without jitter.

==============  ==============
Jitter tone     NCO response
==============  ==============
10 Hz           0.0 dB
20 Hz           +0.4 dB
50 Hz           +0.3 dB
100 Hz          -2.2 dB
200 Hz          -6.6 dB
300 Hz          -9.7 dB
1 kHz           -19.9 dB
==============  ==============

When the input stops after lock, the distance check raises SLIP after 42.2
output frames at 32 kHz in F48 and 6.8 at 192 kHz in F44, counted from the
last word-clock edge.

Tests
-----

``tests/test_model.py`` checks that the even outputs of both half-band stages
are copies, that both stages and every prototype phase have a DC gain of
exactly one and that a constant passes through the whole model within the
interpolation's truncation, that a full-scale sine passes the pre-add
unharmed, that each interpolated coefficient lies between its neighbours,
that the loop locks on a 48 kHz input 20 ppm fast and holds it within bounds,
the LOOP_CTRL reset value, and that every generated file matches its
generator.

Each check was seen to fail on a bad input. With the pre-add wrapped to 24
bits, the DC test failed by 203,480 LSB at full scale and the full-scale sine
test by 203,280 LSB. With one sample of ``fullscale_expected.hex`` changed,
the generated-file test and ``make_cases.py --check`` both failed.
