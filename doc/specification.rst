ASRC block specification
========================

The block converts eight 24-bit audio channels from any input rate between
32 kHz and 192 kHz to the modulator's rate, 192 kHz in the 48 kHz family
(F48) or 176.4 kHz in the 44.1 kHz family (F44). It is one flat sky130hd
level named ``asrc`` with nine SRAM macros and about 38,000 cells. The signal
path follows "A Digital Asynchronous Sample-Rate Converter for Video" (Wenzel
and Speidel), sections 3 and 4: two half-band interpolators raise the rate
fourfold, a 64-tap polyphase filter with linearly interpolated coefficients
computes each output sample, and a digital PLL driven by a Gray-coded count of
input word clocks steers the NCO that picks the history position and the
filter phase. Interpolating the stored coefficients treats the prototype as a
continuous impulse response sampled at each output instant, as in
"Continuous-Time Digital Filters for Sample-Rate Conversion in Reconfigurable
Radio Terminals" (Hentschel and Fettweis), section 2.

Ports, registers and the rules at each interface are given in the companion
document "ASRC block interface". This document gives the algorithm, the sizes
and margins behind it, and the floorplan and clocking.

Frame arithmetic
----------------

Both PLLs run at 1728 times their family's base rate, so an output frame of
eight channel-samples always lasts 432 dsp_clk cycles and a channel-sample has
54 cycles. With four MAC lanes a channel-sample uses 16 of them (64 taps over
4 lanes), so the lanes are busy 128 of every 432 cycles.

=================  ===========  ============  ==============  =================
Family             PLL          dsp_clk       Output rate     Cycles per frame
=================  ===========  ============  ==============  =================
F48                pll48_clk    82.944 MHz    192 kHz         432
F44                pll44_clk    76.2048 MHz   176.4 kHz       432
=================  ===========  ============  ==============  =================

The output rate is four times the base rate, so a frame is 1728 / 4 = 432
cycles in either family and the schedule below is the same in both. The
channel-samples of a frame occupy fixed 54-cycle slots, channel c starting at
cycle 54c. A slot leaves 38 cycles in which the lanes do not use the
coefficient banks, which is when AHB accesses to the table are served.

LANES is a parameter. With two lanes a channel-sample takes 32 cycles, still
inside the 54, and the RW port of each coefficient bank is free 22 cycles a
slot. The limits of 16 cycles and 29 cycles of latency below are for four
lanes. A two-lane build is chosen only if the first synthesis puts four lanes
further from 38,000 cells, and its limits are then 32 and 45 cycles.

An input frame (one sample of each of the eight channels) arrives every
dsp_clk period times fdsp/fin, which is 397 cycles in the worst case (192 kHz
input, F44, 396.9 cycles). The half-band unit needs 31 cycles a channel (28
multiplies and 3 history writes), 248 a frame, so it keeps up with every input
rate with 149 cycles to spare.

Number formats
--------------

Samples are 24-bit two's complement fractions (Q1.23). Coefficients, of both
the half-band filters and the polyphase table, are 24-bit two's complement
fractions (Q1.23). Every rounding below is "add half, then shift right
arithmetically" (round half up), followed by saturation to
[-2^23, 2^23 - 1].

Input capture and FIFO
----------------------

The input capture deserializes the four lines of the selected source on the
bit clock behind the bit-clock mux and writes each complete frame (8 x 24
bits) into an asynchronous FIFO of four frames. The frame format is given in
"ASRC block interface", section Serial audio inputs.

Input capture samples lrclk and the data lines of the selected source on
every edge of the bit clock behind the bit-clock mux, and compares each lrclk
level with the one before it to find the slots. The AES3 word clock is
inverted ahead of its sampling flop, so the sampled level is 0 in the slot of
channel 2L for both sources. A frame is written where the level falls back
to 0, and only once a whole frame has been seen since reset or since the
source changed. A source change therefore loads the previous level with 0, as
reset does, so that the first level of the new source can only look like a
rising lrclk, and the first edge of the new bit clock writes no frame, since
its samples are still the old source's (design review E-2 and E-3).

The FIFO's write pointer is a 10-bit Gray count of the frames written. It is
synchronized to dsp_clk through two flops and converted to binary every cycle,
and that value is the input frame count F used by the ratio loop. Frames are
numbered from 1 after a restart, so F is also the number of the newest
complete frame. A source or family change restarts the loop but not the FIFO,
so F runs on across it. The read side compares the pointers in binary, and the
occupancy is their difference modulo 1024.

Four frames are ample for the half-band unit's read rate. The half-band unit
takes a frame as soon as the FIFO is not empty and frees it at most
3 + 248 cycles after it was written. Frames arrive at least 396 cycles apart,
so a frame is freed before the next one arrives. The write side sees the read
pointer two bit-clock cycles late (about 13 dsp_clk cycles), and even so it
never finds more than one frame in use when it writes the next. The FIFO fills
only while dsp_clk is stopped, and at 192 kHz a stop of 21 us fills it. A
frame that finds the FIFO full is dropped and raises FIFO_OVERRUN. The frame count only counts frames written,
so the history stays contiguous and the lost time reaches the loop as a phase
error.

Half-band interpolators
-----------------------

The cascade follows Wenzel and Speidel, section 3.2. The first stage is a
63-tap half-band filter on the input rate fs, with 16 symmetric coefficient
pairs g1[0..15]; the second is a 23-tap half-band on 2fs with 6 pairs
g2[0..5]. Both have a center tap of exactly one half, so the even outputs of
each stage are delayed copies of its input. For input frame n of one channel,
with input x[n] and stage-1 output y1:

.. code-block:: none

   y1[2n]   = x[n-16]
   y1[2n+1] = round( sum_{j=0..15} g1[j] * (x[n-16-j] + x[n-15+j]) )
   y2[2m]   = y1[m-6]
   y2[2m+1] = round( sum_{j=0..5}  g2[j] * (y1[m-6-j] + y1[m-5+j]) )     for m = 2n, 2n+1

Each pre-add is kept in 25 bits and each product in 49 bits, and the sum is
kept in 54 bits, so nothing wraps even with both samples at full scale
(design review DR-1). ``round`` takes the sum from 2^-46 units to a Q1.23
sample: add 2^22, shift right by 23, saturate. The four samples y2[4n] to
y2[4n+3] are the 4x-rate samples of frame n and are written to the history
at indices 4n to 4n + 3 modulo 128. The coefficients are fixed in the RTL and
generated, with the polyphase prototype, by ``model/coefficients.py``.

The half-band history lives in hb_ram, 64 words a channel at base 64c: words
0 to 31 hold x (index n mod 32), words 32 to 47 hold y1 (index m mod 16).
Each multiply reads a symmetric pair, one sample on each port.

The load per channel and input frame is 16 multiplies for y1[2n+1] and 6 for
each of the two odd outputs of the second stage, 28 in all, on one
multiplier. The writes of x[n], y1[2n] and y1[2n+1] take a cycle each,
because both ports are busy with pair reads in a multiply cycle. That gives
the 31 cycles a channel and 248 a frame used above. The four 4x-rate samples
go to hist_ram through its RW port, which nothing else uses.

Polyphase filter
----------------

The NCO phase phi is a 32-bit number in units of 4x-rate samples:

=========  ==========  ===============================================
Bits       Field       Use
=========  ==========  ===============================================
31:25      i           history read index (newest sample of the window)
24:20      p           table phase, 0 to 31
19:4       f           interpolation fraction, unsigned, f / 2^16
3:0                    accumulation only
=========  ==========  ===============================================

The seven index bits address exactly the 128 samples that each channel keeps,
so the phase wraps with the circular history and needs no modulo logic. The
32 phases and the 16-bit fraction place the window to 2^-21 of a 4x-rate
sample. The four lowest bits carry the NCO increment's finer part, because R
has a resolution of 2^-25 samples per output frame.

The coefficient table is a prototype h[0..2047] of 64 taps at 32 phases,
h[32k + p] for tap k and phase p; h[2048] is taken as zero. For tap k the
coefficient is interpolated between phase p and the next prototype entry,
which is the piecewise linear interpolation of the impulse response of Wenzel
and Speidel, section 3.2:

.. code-block:: none

   n     = 32k + p
   d     = h[n+1] - h[n]                          (25 bits)
   c[k]  = h[n] + ((d * f) >>> 16)                (24 bits, exact, no saturation needed)
   y     = round( sum_{k=0..63} c[k] * x4[i - k] )

Here x4 is the channel's 4x-rate history, indexed modulo 128, products are 48
bits and the sum is kept in 56-bit accumulators, one a lane, added in a lane
sum. ``round`` is the same as above: add 2^22, shift right by 23, saturate to
24 bits.

Lane L of the LANES lanes computes taps k = L + LANES j. With four lanes the
table is split into four coef_ram banks, bank L holding h[32k + p] for
k = 4j + L at address 32j + p; the software address of h[n] is simply n
("ASRC block interface", section Register map). The RW port reads h[n] and the
R port h[n+1]; at p = 31 h[n+1] is phase 0 of tap k + 1, which is in the next
bank, and that bank's R port serves it in that step. History bank b
(hist_ram b) holds indices with index mod 4 = b at address 32c + index/4.
Lane L reads bank (i - L) mod 4 for the whole channel-sample.

In step j of a channel-sample every lane reads the same phase p, so each RW
port does one read at address 32j + p and each R port one read. At p = 31
every R port serves the lane to its left, and bank 0's serves lane 3 at
address 32(j + 1). No port is ever asked for two accesses in one cycle.

Ratio loop and NCO
------------------

The loop is the all-digital PLL of Wenzel and Speidel, section 4, with a
Gray-coded input counter, a loop filter with two characteristics and a
limiter ahead of the filter.

The input frame count F is the FIFO's 10-bit Gray write pointer, synchronized
to dsp_clk and converted to binary every cycle. Frame F's 4x-rate samples go
to history indices 4F to 4F + 3, so the read index trails the write side by a
target of 32 samples (8 input frames), which keeps the 64-sample window inside
written data with room for the loop's error.

The NCO advances once an output frame, phi <- phi + R, at the frame's first
cycle, and the frame's eight channel-samples all use that phi. Within a frame
an accumulator A adds R every cycle (A = R t at cycle t), so the NCO phase at
cycle t is phi + A/432. A new R takes effect only at a frame boundary. The R in
force at a frame's first cycle serves that frame's A and the phi advance at
the next frame's first cycle, so the phase is continuous across frames. When the synchronized count shows a new frame F at
cycle t, the phase detector forms, in units of 2^-25 sample / 432:

.. code-block:: none

   diff = ((4F - 32) << 25) - phi          (modulo 2^32, taken as signed)
   e    = 432 * diff - A

so the detector resolves 1/432 of an output frame (DR-3). e fits in 41 bits.
Before the filter, e is limited to plus or minus 432 * 2^27 (four samples), so
that a phase step, such as frames lost while dsp_clk was stopped, cannot swing
R far from the rate. The filter updates at each new frame with the limited e:

.. code-block:: none

   I <- I + (e >>> ki)
   R <- I + (e >>> kp)

with (kp, ki) the acquisition pair until lock and the tracking pair after it
(register LOOP_CTRL). After a restart the loop first measures the input rate:
it counts the dsp_clk cycles C over 8 new frames and sets
I = R = (4 * 432 * 8 * 2^25) / C, computed by a serial divider, and loads
phi = (4F - 32) << 25 at the next frame boundary. Lock is declared after 64
consecutive new frames with ``|e|`` below 432 * 2^24 (half a sample) and dropped
when ``|e|`` exceeds 432 * 2^27 (four samples). Both tests use e before the
limiter.

I and R are unsigned 32-bit values that saturate at 0 and 2^32 - 1. Both
updates of one frame use the pair chosen by the lock state before that
frame's lock test, so the frame that declares lock is still filtered with the
acquisition pair.

Loop gains
~~~~~~~~~~

With r = fout/fin output frames per input frame, the proportional gain per
update is 432 r / 2^kp and the integral gain 432 r / 2^ki. Because the loop
updates at fin, its bandwidth, about 432 fout / (2 pi 2^kp), does not depend
on the input rate. Its damping is about 2^((ki - 2kp)/2) sqrt(432 r) / 2 and
grows with r, so the pairs are chosen for the lowest r (192 kHz into F44,
r = 0.919). The reset value of LOOP_CTRL is 0x000D45EB:

=============  ======  =====  ================  ==================
Pair           Field   Value  Bandwidth (F48)   Damping, r 0.92..6
=============  ======  =====  ================  ==================
acquisition    kp      11     about 6.4 kHz     0.88 to 2.25
acquisition    ki      15
tracking       kp      17     about 100 Hz      0.62 to 1.59
tracking       ki      26
=============  ======  =====  ================  ==================

The integrator truncates e >>> ki, which leaves a dead band of
2^ki / (432 * 2^25) samples. At a tracking ki of 26 that is 0.005 samples,
about the detector's own resolution. A narrower tracking pair (kp 19, ki 31)
would attenuate word-clock jitter from about 25 Hz instead of 100 Hz, but its
dead band is 0.15 samples and it settles so slowly that it misses the phase
bound below at 192 kHz into F44. With the pairs above, jitter is attenuated by
about 10 dB at 300 Hz and 20 dB at 1 kHz.

The reference model runs these equations at dsp_clk cycle resolution for
every input rate from 32 to 192 kHz in both families, with input offsets up to
200 ppm either way. It gives lock 2.25 ms after the first word clock at the
latest (32 kHz), and from 2 ms after lock a phase error of at most 0.124
samples and R within 64 ppm of 4 fin/fout. For a steady input clock with an
offset up to 200 ppm either way, the design must meet the bounds below, which
the reference model checks in full. The bench checks them through RATIO_NOW
and the events for one input, 48 kHz and 20 ppm fast, in its workload run:

- lock within 3 ms of the start of the measurement,
- from 2 ms after lock, ``|e|`` below 432 * 2^23 (a quarter sample) and
  RATIO_NOW within 100 ppm of 4 fin/fout (4 fin/fout * 2^25 as a register
  value),
- no LOCK_LOST and no SLIP.

In manual mode (DSP_CTRL.MANUAL) R is the RATIO register, I and the filter
are frozen, and the loop counts as locked; phi is loaded with (4F - 32) << 25
at the first frame boundary after manual mode is entered. After a reset the
output still stays muted until frame 67 has been written (see Mute), because
a loop that counts as locked at once would otherwise read samples from before
the reset. Register NCO_LOAD
shows the last value loaded into phi in either mode. The history distance
check below stays active in manual mode. A failure there raises SLIP, mutes
that frame and reloads phi at the next frame boundary instead of measuring.
LOCK_LOST is not raised and STATUS.LOCKED stays set, since manual mode counts
as locked. Leaving manual mode restarts the
loop (measurement, then load).

History distance check
~~~~~~~~~~~~~~~~~~~~~~

At every output frame the loop compares the newest history index written by
the half-band unit, W, with the read index i. If the distance (W - i) mod 128
lies outside 8 to 56 samples the window would read unwritten or overwritten
samples, so the loop drops lock, mutes, raises the SLIP event and restarts
(measurement, then load). A source or family change restarts the loop in the
same way. This also catches an input that stops, since the read index then
runs into the newest sample.

The check is made in the first cycle of each output frame, after phi has
advanced and before the frame's first read. W is 4Fh + 3, where Fh is the
newest frame that the half-band unit has written for all eight channels, and
both bounds are inclusive. The check is off while the loop is restarting and
starts with the first load of phi.

The bounds follow from the window and the write rate. A channel-sample reads
x4[i - 63] to x4[i], and i is fixed for the whole frame while W only grows.
During one output frame the half-band unit completes at most two more input
frames (192 kHz into F44 brings 1.09 a frame), so it writes at most up to
W + 8 and overwrites back to W - 120. A frame that starts with a distance
from 8 to 56 therefore reads only samples up to W - 8 and none older than
W - 119. The lower bound keeps two input frames in hand, which also covers the
half-band unit's lag of up to one frame behind the frame count. While locked
the distance lies between 27 and 35 (4 for the position within the input
frame and 4 for that lag), near the middle of the range.

Two examples. If the source jumps from 48 kHz to 192 kHz, W gains about 4.35
samples an output frame in F44 while i still gains about 1, so the loop loses
lock within two frames. The acquisition pair then speeds i up, since the
limited e alone adds about 0.84 samples a frame to R, so the distance leaves
the range only about 10 to 11 output frames after the jump (12 to 13 in F48).
If the input stops, W stays still and i gains R a frame, so the distance
falls from 31 to 35 below 8 after 24/R to 28/R output frames. That is 24 to
28 frames at 48 kHz in F48 and at most 42 frames (219 us) at 32 kHz.

Mute
~~~~

The output carries zeros, still with mod_valid, while any of these holds:
the loop is not locked, the loop is restarting, DSP_CTRL.TABLE_VALID is
clear, or the half-band unit has written fewer than 67 input frames since the
last dsp_rst_n or in_rst_n. The last condition keeps samples from before a
reset off the port. A channel-sample of frame n reaches back to input frame
n - 37 through the half-band history (hb_ram), and a window with the largest
distance the check allows, 56, reaches 119 samples, about 30 frames, behind
W. So from frame 67 on every window holds only samples written since the
reset. In automatic mode lock comes later than that, and the condition
matters in manual mode, which counts as locked at once. STATUS.MUTED shows
the mute. TABLE_VALID is cleared by dsp_rst_n, so a datapath reset requires
software to reload (or at least rewrite TABLE_VALID after checking) the
coefficient table.

The mute state is sampled in the first cycle of each output frame, after the
distance check, and holds for the frame's eight channel-samples, so a frame is
never partly muted by the loop or TABLE_VALID. in_rst_n is the exception. It
sets the mute at once, and the channel-samples of the frame in progress that
reach rounding after it are zeros, because they would come from a cleared
phase. TABLE_VALID is set only by software. It is kept through
hresetn and in_rst_n, and power-up always clears it because dsp_rst_n is
asserted then, so random SRAM contents never reach the port. Table writes are
accepted while TABLE_VALID is set, but the output then uses a partly new
table, so software clears TABLE_VALID before reloading in operation.

Output stage
------------

Each channel-sample is rounded, saturated and placed in the port register,
or in an 8-entry FIFO behind it, channel 0 to 7 in order. The port register
reloads from the FIFO one cycle after a transfer, so in the worst phase (a
stall of 431 cycles that starts on the edge that loads the port register)
the FIFO holds the next seven channel-samples and takes an eighth in the
transfer's own cycle. The modulator port is a valid/ready interface on
dsp_clk. While DSP_CTRL.PORT_EN is clear, mod_valid is low, mod_ready is
ignored and the buffer is kept empty. PORT_EN is cleared by dsp_rst_n and by
any change of the active family, so after either the port stays silent until
software has set the family and enabled the port again. When the buffer is
full, a new channel-sample is dropped and the OUT_OVERRUN event is raised.
This does not happen for any stall shorter than an output frame.

A change of the active family is the dsp clock mux opening the other PLL's
branch. PORT_EN is cleared in the first dsp_clk cycle from the new PLL, and
the buffer is emptied in the same cycle. A write of CLOCK_CTRL.FAMILY with the
value already active changes nothing. Software therefore waits until
BUS_STATUS.ACTIVE_BRANCH shows the new PLL before it sets PORT_EN again, or
the switch would clear it once more. With an empty buffer the rounded sample
goes straight to the port register, which is always the case without
back-pressure.

Latency from the phase sample (frame start) to the output register is fixed
at 27 cycles for channel 0 with four lanes: address 1, macro read 1,
transport 1, coefficient interpolation 3, product 2, accumulation 16, lane
sum 1, rounding 1, output register 1. The limit is 29. Register PERF keeps the
largest latency and the largest MAC cycle count of a channel-sample seen.

Each channel-sample takes phi at the first cycle of its own slot, so channel c
has the same 27 cycles counted from cycle 54c, and PERF counts this way for
every channel. The lanes never wait, because AHB table accesses use only idle
port cycles, so the latency is the same in every slot and the two cycles of
margin are spare. The transport cycle carries each bank's read data from the
registers at its pins to the lanes, across the lane band for the R port that
serves a neighbouring lane.

Register access
---------------

Dsp-side registers and the coefficient table are reached through the
four-phase handshake described in "ASRC block interface", section AHB-Lite
slave. In the worst case the request takes three dsp_clk cycles to cross, a
table access waits 16 cycles for an idle RW port cycle and takes two more, and
the acknowledge takes three hclk cycles back. For an access that finds the
handshake idle, that is about 360 ns or 18 hclk cycles in F44 (28 with two
lanes).

An access issued right behind another also waits for the previous handshake
to return to idle. The old request falls one hclk cycle before the edge that
takes the new address phase. The dsp side takes up to three dsp_clk cycles to
see it low and drop its acknowledge, and the bus side up to three hclk cycles
to see that fall and raise the new request. Counted from that edge, the new
request thus rises up to three dsp_clk cycles and two hclk cycles later, where
an idle handshake raises it after one hclk cycle. The extra 60 ns make the
longest wait about 415 ns or 21 hclk cycles in F44 (31 with two lanes, 20 in
F48 with four). These bounds are derived, not measured. Either way the
timeout of 64 hclk cycles fires only when dsp_clk has stopped.

hresetn ends the bus transfer in progress but leaves the handshake to the dsp
side: a request already handed over is kept until the dsp side answers it,
and the next dsp-side access waits until the handshake is idle again. The
handshake's state is cleared only by dsp_rst_n. This way an acknowledge left
over from before the reset can never complete a new access with an old
response. The bus side sees dsp_rst_n and in_rst_n through two-flop
synchronizers on hclk that assert as well as release at hclk edges, so the
handshake state and the reset flags that the transfer logic reads never
change between hclk edges. A request that timed out stays pending, with its
address and data, until the dsp side answers it or a reset clears it, and may
still take effect then. The interface gives what the bus sees meanwhile.

Because the bus side sees in_rst_n two to three hclk cycles late, the dsp side
decides an INPUT_CTRL access against that reset itself. INPUT_CTRL's domain
has a ready flag, cleared by in_rst_n and set in the first dsp_clk cycle after
its release. The dsp registers take an INPUT_CTRL write only while the flag is
set, and from the same flag mark their answer as an error, which the bus side
ends as a two-cycle ERROR. An INPUT_CTRL access thus ends OKAY exactly when it
took effect.

Clocks
------

==============  =====================================  ===========  ===========================
Clock           Source                                 Period       Reaches
==============  =====================================  ===========  ===========================
pll48_clk       port, south edge                       12.056 ns    dsp clock mux
pll44_clk       port, south edge                       13.122 ns    dsp clock mux
dsp_clk         dsp clock mux output                   as selected  datapath, loop, all macros
i2s_bclk        port, west edge                        81.38 ns     bit-clock mux
aes_bclk        port, west edge                        81.38 ns     bit-clock mux
in_bclk         bit-clock mux output                   as selected  input capture, FIFO write
hclk            port, north edge                       20 ns        AHB slave, registers
scan_clk        port, south edge                       40 ns        every scan flop in shift
==============  =====================================  ===========  ===========================

In the constraints dsp_clk is a generated clock at the mux output whose master
is the selected PLL, and in_bclk is two generated clocks, in_bclk_i2s and
in_bclk_aes, which are physically exclusive. All other domains are
asynchronous to each other. Every crossing passes a synchronizer and is
bounded to 12 ns of data delay, ignoring clock latency, with no hold check.
The three crossings that a bit-clock switch waits on have tighter bounds,
derived below. The exclusive pair behind the bit-clock mux is the only clock
group.

The block is timed in three modes on one netlist and one layout.

=======  ======================================================  =============================================
Mode     Case analysis                                           Clocks timed
=======  ======================================================  =============================================
f48      scan_mode 0, scan_en 0, dsp mux branch of pll44 off     pll48_clk, pll44_clk, dsp_clk from pll48_clk,
                                                                 both bit clocks, hclk
f44      scan_mode 0, scan_en 0, dsp mux branch of pll48 off     as f48, with dsp_clk from pll44_clk
shift    scan_mode 1, scan_en 1                                  scan_clk through every mux's scan branch, with
                                                                 the raw clocks defined for the mux flops
=======  ======================================================  =============================================

Either bit clock may be live in either functional mode, so both generated bit
clocks are timed in f48 and f44.

Both muxes are glitch-free with three branches of identical cells: a clock
gate (sky130_fd_sc_hd__dlclkp), an AND whose second input can force the
branch off, and one OR3 joining the branches. scan_mode forces the scan_clk
branch on and both functional branches off, so shift sees the same cells as
f48 and f44 (DR-9). hclk passes through a plain test mux, because its tree
has only an upper bound on insertion delay.

The dsp clock mux takes its select from CLOCK_CTRL.FAMILY, a flop on hclk
cleared by dsp_rst_n, so the family can be written while dsp_clk is stopped.
Each PLL branch has its own half of the control, clocked by that PLL, and the
select and the other half's state reach it through two-flop synchronizers. A
branch opens only while it holds a token that the two halves pass between
them and sees the other branch closed. If the old PLL has stopped, the new
half counts 64 of its own cycles with no edge seen from the old clock and then
cuts the old branch's AND, which cannot make a runt because the old clock has
been still for the whole window (DR-7).

A cut stays until the cut branch has acknowledged it. The branch sees the cut
through its synchronizer, holds its request low and reports itself parked
once its gate has closed. The other half lifts the cut only after that, and
only when it no longer needs the cut to keep its own branch open, and the
parked branch opens again only after it has seen the cut lifted. An AND is
cut while two bits differ, one kept by each half, so that either half can
change it. If the PLL that made a cut has stopped since, the cut branch lifts
the cut itself, after 64 of its own cycles without an edge from that PLL and
only while its own gate is closed. A PLL that is off, even from power-up,
therefore never keeps the other branch from opening.

The bit-clock mux takes its select from INPUT_CTRL.SOURCE, a dsp_clk flop
cleared by in_rst_n. Each branch's enable is retimed in a flop on the falling
edge of its own bit clock, so it settles during the low phase before the gate
latch closes; that flop's state returns to dsp_clk through two flops, and
the other branch opens only after the old one is seen closed. A branch that is
not selected and is still seen open after its bit clock has shown no edge for
64 dsp_clk cycles (longer than the slowest bit-clock period of 488 ns) has its
AND cut. The cut holds the branch's request low, and it is lifted once the
branch is seen closed, which happens at the first falling edge when the clock
comes back.

A switch from I2S to AES3 goes through the steps below, and a switch back is
the same with the branches exchanged. We count it from the dsp_clk edge that
changes the select at its register to the first rising edge of aes_bclk at
the mux output, with nominal periods and bit clocks of 50% duty cycle. T_old
and T_new are the periods of the old and the new bit clock, and T_dsp that of
dsp_clk. Each step ends at an edge of the register that takes the new value,
and the bit clocks are asynchronous to dsp_clk, so once the value has arrived
a step can take up to one period of that register's clock.

====  ==========================================================  ===================
Step  Event                                                       Longest time
====  ==========================================================  ===================
1     request_i2s falls and reaches the D pin of enable_i2s       d_request, 3.5 ns
2     a falling edge of i2s_bclk takes it and closes the I2S      T_old
      gate
3     enable_i2s reaches the first flop of its synchronizer       d_return, 2.0 ns
4     two dsp_clk edges bring it to seen_i2s, and request_aes     2 T_dsp + s
      rises
5     request_aes reaches the D pin of enable_aes                 d_request, 3.5 ns
6     a falling edge of aes_bclk takes it and opens the AES gate  T_new
7     the next rising edge of aes_bclk passes the gate, AND and   T_new / 2 + m
      OR
====  ==========================================================  ===================

Steps 1, 3 and 5 are crossings. The constraints bound them as path delays
from the clock pin of the launching register, setup included, with clock
latency ignored. Latency does not belong in these bounds, because the step
after each one is counted from the capturing register's own clock edge. The
term s is the skew between the two synchronizer flops, at most the 0.6 ns
skew limit of dsp_clk. The term m is the arrival of the rising edge at the mux
output less that of the falling edge at the enable flop, both measured from
the bit clock's pin. It is below the 3.5 ns insertion-delay limit of the
bit-clock tree, since the mux output lies ahead of every in_bclk sink.

The worst case is a switch from 2.048 MHz (32 kHz I2S) to 12.288 MHz (192 kHz
AES3) in F44 (DR-6):

.. code-block:: none

   T_switch = 2 d_request + d_return + T_old + 2 T_dsp + 1.5 T_new + s + m
            = 7.0 + 2.0 + 488.28 + 26.24 + 122.07 + 0.6 + 3.5
            = 649.69 ns

This is 7.98 cycles of 81.38 ns, 1.35 ns inside the 651.04 ns of eight cycles.
In F48 two dsp_clk cycles take 24.11 ns and the sum is 647.56 ns. Without the
crossings, s and m the steps take 636.59 ns, which leaves 14.45 ns for those
five terms together. At the 12 ns of the other crossings the three alone
could take 36 ns (R3-5), so the constraints give them 3.5 and 2.0 ns instead.

In both muxes the flop on the branch clock's falling edge is the only driver
of the gate's enable, and the gate latch is transparent only while the clock
is low, so the enable can never change near the rising edge that the gate
passes.

scan_mode is a static test input. It may change only while scan_clk is low
and at least 1 us after dsp_rst_n, in_rst_n and hresetn have all been
asserted, which the test program ensures when it enters or leaves test mode.
By then every branch whose clock runs has closed its gate, since the slowest
bit clock has a period of 488 ns, a stopped clock has held its level for at
least 1 us, and the AHB slave is held in reset. A change at any other
time can cut a pulse short, since scan_mode drives the branch ANDs and the
hclk test mux directly.

A switch completes within eight cycles of the new clock, and no pulse at a
mux output is narrower than half the 82.944 MHz period (6.028 ns). The width
is measured with ideal sources of 50% duty cycle and equal rise and fall
delays through the mux cells, where a steady pll48_clk gives exactly 6.028 ns.
The eight cycles hold while the old clock runs. With the old clock stopped, a
switch completes within the 64-cycle window plus eight cycles of the new
clock.

A cut cannot be made safe against a clock that starts again just as the
window ends. The mux learns of an edge only through its synchronizers, two to
three cycles of the counting clock later, and of a bit clock's edge only at
its next falling edge. A PLL that starts again within that delay before its
cut, or a bit clock within that delay plus half its period, can pass a pulse
of any width. A PLL or bit clock that stops while its branch is open must
therefore not start again until the mux has cut that branch. After a select
change that is once BUS_STATUS.ACTIVE_BRANCH shows the other PLL, or once
STATUS.ACTIVE_SOURCE shows the other source with STATUS.SWITCHING clear. In a
reset it is once the reset has been asserted for 2 us with the other PLL, or
for the bit-clock mux dsp_clk, running.

Resets
------

=========  ============  ======================================================================
Reset      Kind          What it resets alone
=========  ============  ======================================================================
hresetn    AHB, sync     AHB slave state, IRQ_STATUS and IRQ_ENABLE. A request already on the
                         handshake completes. Family, source, loop, port and table settings are
                         kept, so audio continues unchanged (DR-8).
dsp_rst_n  async, sync   Datapath, loop, output stage, dsp clock mux (through synchronizers on
           release       both PLL clocks), CLOCK_CTRL, DSP_CTRL (PORT_EN, TABLE_VALID, MANUAL),
                         RATIO, LOOP_CTRL, PERF, and a restart of the FIFO, frame count,
                         history index, loop and mute.
in_rst_n   async, sync   Input capture, FIFO write side, bit-clock mux, INPUT_CTRL, and a
           release       restart of the FIFO read side, frame count, history index and loop.
=========  ============  ======================================================================

dsp_rst_n and in_rst_n are asserted asynchronously and released through
two-flop reset synchronizers on every clock that their logic runs on. The
clock muxes have their own synchronizers on the raw clocks they run on,
because a mux's output is stopped while it is in reset. In reset neither
branch of a mux is requested, and each closes at its own clock's next falling
edge (DR-4).

In the clock muxes a reset never reaches a gate's enable directly. It drops
every branch's request at once, but the enable changes only at its own
clock's falling edge, as in a switch, because an asynchronous clear could
reach the gate latch just before a rising edge and cut that pulse. A running branch therefore passes at
most the one high phase that starts within a period of the assertion. A
branch that is still seen open 64 cycles into the reset, counted on the other
PLL in the dsp clock mux and on dsp_clk in the bit-clock mux, has a stopped
clock, and its AND is cut then. This can only end a level that has been held
for that long. A cut stays while its branch is seen open, and the cut of a
branch that is seen closed in the reset is lifted there. Each
half of the dsp clock mux acts on a reset only after it has counted two of its
own clock edges in it, so a PLL that starts long after a reset never acts on
that reset or on what its synchronizers held from power-up. The gate
enables, the cut and release bits of the dsp clock mux and the blocks of the
bit-clock mux have no reset and must not get one. A clear at the branch
clock's falling edge would change nothing, because the request is already low
in reset. An asynchronous clear could cut a pulse as above, and on a clock
stopped high it would also show the branch closed while its latch still
passes the high level, so the reset would lift the branch's cut and the level
would return at the output (run record "Reset of the clock mux gate
enables"). In a four-state simulation the first reset must therefore last
until every running clock has fallen once. A mux half whose clock never runs
keeps unknown state, which reaches the other half through its synchronizers,
so such a simulation must start both mux modules from two-state values, as
the silicon starts from its power-up state. The mux simulation covers resets
at any phase with each clock running, stopped high and stopped low.

hresetn resets the AHB slave directly,
since AHB releases it synchronously with hclk, so a transfer in the first
cycle after its release is taken (DR-5). In scan_mode every reset
synchronizer's output follows its reset port.

The SRAM port gates (section Power) are the exception. Their enables are
cleared asynchronously by dsp_rst_n, and those of the half-band unit and
those that follow the phase also by in_rst_n, which restarts the half-band
unit and the loop. The half-band unit's issue_rw_en, issue_r_en and hist_we
are registers with that reset, and the polyphase unit's coef_rw_en,
coef_r_en and hist_r_en are decoded from the frame timer, the table request,
the step tags and the phase, which are all reset. A reset asserted inside a
gate's setup window, ahead of a rising edge that the dsp clock mux still
passes, can therefore cut an SRAM clock pulse. For example, dsp_rst_n
asserted while slot_cycle is 16 to 53 returns it to 0, and the enables of
every coefficient bank rise at once (design review P-2).

We leave this in the logic, because every memory that such a pulse can
reach is either checked by software after that reset or feeds an output that
stays muted until the loop has locked again. After dsp_rst_n software
reloads the table or reads it back before it sets TABLE_VALID. With four
lanes in_rst_n moves no coefficient bank's enable, and it mutes the output
that the half-band and history banks feed. A two-lane build would need the
table checked after in_rst_n as well, since there the reset of the phase
moves coef_r_en of banks 0 and 2 at phase 31. The register gates' enables
are built from valid and state flops that the resets clear too, and a pulse
cut there can only upset pipeline registers that hold no valid data after
the reset.

The resets may be released in either order and at any distance (DR-2). The
dsp clock mux leaves reset only once the selected PLL runs, and the bit-clock
mux, whose control runs on dsp_clk, opens only once dsp_clk runs. The coefficient
SRAMs keep their contents through every reset unless dsp_rst_n cuts a pulse
as above, and only TABLE_VALID says they are good. The software steps after
each reset are listed in "ASRC block integration notes", section Reset
sequencing.

Memories
--------

==============  ===================================  =============================================
Instances       Macro                                Use
==============  ===================================  =============================================
coef_ram[0..3]  sky130_sram_2kbyte_1rw1r_32x512_8    Coefficient bank L; RW port h[n] reads and
                                                     AHB writes in idle cycles, R port h[n+1]
hist_ram[0..3]  sky130_sram_1kbyte_1rw1r_32x256_8    4x-rate history bank b; RW port half-band
                                                     writes, R port lane reads
hb_ram          sky130_sram_2kbyte_1rw1r_32x512_8    Half-band histories; both ports read a
                                                     symmetric pair, writes on RW
==============  ===================================  =============================================

Read data arrives after the falling edge and is registered at the macro
pins, then takes one more cycle to its lane.

The wrappers (``sram_512x32``, ``sram_256x32``) gate each port's clock with
that port's enable, so an idle port gets no clock edge. Section Power gives
the reason, the gates' connections and what the read data does meanwhile.

The macros have a typical view only, which gives 0.38 to 0.53 ns from the
falling edge to read data. With the 10% derate for a typical-only view, 0.6
ns of skew and the 3% uncertainty, the half period of 6.03 ns in F48 leaves
about 4 ns for the wire to the pin register and its setup. This is an
estimate on that typical model. A read and a write on one history address in
the same cycle would return undefined data, and the distance check keeps them
apart while the output is not muted.

Floorplan
---------

Release 3.0 takes a fifth off release 2.0's die. The die-area goal of
4,591,000 um2 (2.0's 5,738,787 um2 less a fifth) sets the outline, and the
same netlist, macros, pins and clocks go into it:

.. code-block:: none

   height = sqrt(4,591,000 / 1.5) = 1,749.47 um,  width = 1.5 * height = 2,624.2 um
   core   = 2,583.82 x 1,708.16 um (628 rows) with a 20 um margin, 4,413,578 um2
   fill   = (314,756 um2 of cells after the scan swap + 36,603 um2 of taps
             + 2,185,543 um2 of macros) / core = 57.5%

Cells, taps and macros thus fill 57.5% of the core where the requirements
start at 46%, because the goal, not the starting utilization, sizes the core
(``flow/floorplan.py`` derives both from the netlist and the sign-off files).
The standard cells alone fill 16% of the core that the macros leave free.
The macros are five 683.1 x 416.54 um banks (coef_ram and hb_ram) and four
479.78 x 397.5 um banks (hist_ram). Taps are one 0.46 x 2.72 um cell every
28 um of row, staggered between rows, so that every cell lies within 14 um of
a tap (the limit is 15 um).

Four coefficient banks side by side need 2,732.4 um, more than the new core's
width, so release 2.0's row of coefficient banks over a row of history banks
cannot be kept. The arrangement follows the data flow instead, from the
serial inputs on the west edge through the half-band unit and the history
banks to the lanes, each beside its coefficient bank, and the output stage
at the modulator pins on the east edge:

.. code-block:: none

                             north edge: AHB pins, hclk
     +--------------------------------------------------------------------------+
     |                      north channel: AHB slave, R port capture             |
     | [hist_ram0 MX] | [hist_ram1 MX]  middle  [coef_ram0 R0]  |  [coef_ram1 R0] |
     |      R ports facing south         channel    RW ports facing south        |
     |                                                                          | east
     | [hb_ram R0]  half-band MAC,      trunk   lanes 0 and 1, loop, NCO,       | mod_ pins
     |              FIFO read side       |      registers, lane sum, output  ->|
     | input capture and FIFO            |      lanes 2 and 3, MAC control      |
     | (input band)                      |                                      |
     | [hist_ram2 R0] | [hist_ram3 R0]   |     [coef_ram2 MX]  |  [coef_ram3 MX] |
     |   R ports facing north            |       RW ports facing north          |
     |                      south channel: R port capture                        |
     +--------------------------------------------------------------------------+
      west: serial inputs    south edge: PLL and scan clock pins under the middle
            at the input band            channel, dsp_rst_n and scan ports beside them

The picture below is release 3.0's placed layout (``make floorplan-picture``
writes it from the placed database): the macros, the blocked channels and
corners left empty, the input region under hb_ram and the logic in the lane
band.

.. image:: floorplan.png
   :width: 100%

Each row holds two history banks on the west and two coefficient banks on
the east. Every macro keeps the port that the lanes read facing the lane band
between the rows, and the other port facing the core's edge:

===============  ======  =====================  ================================  ===================================
Bank             Orient  Lower left (um)        Facing the lane band              Facing the core edge
===============  ======  =====================  ================================  ===================================
hist_ram0, 1     MX      (19.78, 1,266.2),      R port (dout1, clk1, csb1)        RW port (half-band writes)
                         (551.08, 1,266.2)
hist_ram2, 3     R0      (19.78, 93.2),         R port                            RW port
                         (551.08, 93.2)
coef_ram0, 1     R0      (1,147.24, 1,247.16),  RW port (dout0, din0, mask,       R port (dout1, addr1 on the east
                         (1,920.5, 1,247.16)    addr0 on the west side)           side near the band)
coef_ram2, 3     MX      (1,147.24, 81.06),     RW port                           R port
                         (1,920.5, 81.06)
hb_ram           R0      (19.78, 743.46)        RW port south, R port north       west pins (addr0, clk0, csb0, web0)
                                                                                  to the die margin
===============  ======  =====================  ================================  ===================================

The lanes read both ports of their coefficient bank and the R port of every
history bank, since lane L reads bank (i - L) mod 4, so the history banks'
read data cross to all four lanes. The RW port of a history bank is written
by the half-band unit from one shared bus (a 24-bit word and an 8-bit
address, with a write enable for each bank), and the R port of a coefficient
bank serves one lane and, at phase 31, its neighbour. The ports facing the
edge therefore carry the least: the history banks' shared write bus and the
coefficient banks' R ports, whose read data the R port capture registers in
the north and south channels take as they did in release 2.0. A macro in MX
keeps its pins on the same sides, mirrored top to bottom: its R port address
pins lie on the side and edge that face away from the band in either
orientation (addr1[1..3] on the east side 68 to 83 um from the outer edge,
addr1[4..7] on the outer edge), so every history bank's read address runs the
full 397.5 um height of the channel beside it, nine nets a bank, while its
read data leave the band-side edge straight into the band.

No macro takes a quarter turn. A port's 32 data pins, on met4, would then
stand in a column along a side, parallel to met4's direction, so every wire
would have to reach them on met3 through a column of vias at the macro's
edge, and the lanes' wide buses would meet the macro on its short side. The
macros' met4 supply rings would still meet the met5 straps, which cross
whichever of their sides then run north to south.

Widths, from the south edge up, are the south channel (74.2 um under the
history banks, 62.0 um under the coefficient banks), the south row (397.5 and
416.54 um), the lane band (749.56 um between the coefficient rows), the north
row and the north channel (63.5 um). hb_ram stands flush with the west edge
between the history rows, 106.2 um under the north row and 252.8 um over the
south row. Under it lies the input band: the bit-clock mux at the west pins
and the input capture and sample FIFO in a region over it, which stops 60 um
short of hb_ram's south-east corner and 30 um under its south edge. The FIFO
hands the half-band a whole frame of 192 bits, so the input band opens east
onto the half-band's logic beside hb_ram, and hb_ram's RW port wires leave its
south edge eastward over the region. With the input side in a strip west of
hb_ram (run A1 of the run record "Floorplan of release 3.0") the frame's wires
went round the macro and the strip overflowed by 724 tracks, and with the
region up to hb_ram's corner 8 tracks remained there (run A3).

Across, the rows leave 2,583.82 - 2 x 479.78 - 2 x 683.1 = 258.06 um for three
channels, sized from the nets that crossed the corresponding channels of
release 2.0's routed layout (``make channel-nets``, run record "Channel nets
of release 2.0"):

=====================================  ==========  ==================================================  ====================
Channel                                Width (um)  What crosses it                                     2.0's counterpart
=====================================  ==========  ==================================================  ====================
hist_ram0 | hist_ram1, hist_ram2 | 3   51.52       the write bus to the outer RW ports, read           outer coefficient
                                                   addresses of hist_ram0 and 2                        channels, 20 to 43
                                                                                                       nets in 35.9 um
hist_ram1 | coef_ram0, 3 | 2 (middle)  116.38      the dsp trunk from the clock pins' mux, the hclk    centre channel,
                                                   and scan_clk chains, read addresses of hist_ram1    140 nets in 89.7 um
                                                   and 3, the RW port controls of coef_ram0 and 2      (45% of met2,
                                                                                                       52% of met4)
coef_ram0 | coef_ram1, 2 | 3           90.16       R port data and addresses of two banks, and the     outer channels
                                                   AHB slave's register port (86 nets in 2.0) from     (one bank and a
                                                   the AHB pins over it                                half) and the
                                                                                                       centre channel
=====================================  ==========  ==================================================  ====================

Every channel between two banks of a row, the middle one included, carries a
soft placement blockage, so that the placer does not fill it with logic whose
wires then overflow its mouths. So does the band at each band-side corner of
the eight row banks and at hb_ram's two east corners, where the channels'
wires turn into the band beside the macros' side pins. Each of these
blockages reaches 20 um into the band and 20 um to either side of the
corner, so it is 40 x 20 um, or 20 x 20 um where the core's edge cuts it.
Release 2.0's overflow sat at two such corners. The dsp clock mux stands
under the middle channel in the south channel, outside the blockage, and the
trunk is one wire up the channel. The coefficient banks stand flush with the east edge, and the
history banks and hb_ram with the west edge, where the die's 20 um margin
carries the wires to their side pins. Every macro's top edge lies 0.8 um
above a multiple of 6.9 um, where the SRAMs' pins routed. That pattern is ten
met3 pitches and 0.1 um, so it leaves some positions with the met3 side pins
between tracks. ``flow/floorplan.py`` therefore moves a macro away from the
core's edge in steps of 6.9 um until a met3 track crosses each of its side
pins at least 0.05 um inside the pin (design review F3-2), which moves the
south history banks up by 13.8 um.

Pins keep the edges of release 2.0. The three dsp clock pins sit
8.28 um apart under the middle channel's centre (x = 1,089.28 um), where the
dsp clock mux stands and the trunk starts, with dsp_rst_n and the scan ports
within 150 um of them. hclk sits at the same x on the north edge, so that the
scan_clk repeater chain to the hclk test mux runs straight up the middle
channel. The serial inputs and their bit clocks sit on the west edge at the
input band (510.7 to 723.5 um), the AHB-Lite pins and irq on the north edge
from 55% to 85% of its width, over the coefficient channel, so that the
register port comes straight down into the lanes' half of the band and turns
at no corner of the middle channel, and the modulator port on the east edge
from 42% to 58% of its height, in the lane band beside the output stage.

Utilization counts standard cells, taps and macros over the core. Signals use
met1 to met4, and the power grid uses met4 and met5.

Spare cells
~~~~~~~~~~~

A functional fix found after the base layers are made has to be done in metal
only, on cells that are already there. ``flow/spare_cells.tcl`` places 324
spare cells after global placement, about 1% of the 35,000 or so logic cells
of the routed layout, in 27 clusters of twelve. Every cluster holds the same mix:

==========================  =====  ======================================================
Cells                       Count  Use in a fix
==========================  =====  ======================================================
inv_2                       2      an inverted enable or select, a polarity fix
nand2_2, nor2_2             2 + 2  a gating term, or with the inverters any small function
a21oi_2, o21ai_2, a22oi_2   3      a term added to or taken from a sum of products
mux2_2                      1      a register's next state chosen between old and new
buf_2, buf_4                2      more fanout, or a long wire to a moved load
==========================  =====  ======================================================

Size 2 lets a spare drive a net across its unit, and a fix seldom spans more.
The clusters sit where fixes land, each found by the names of its unit's cells:

============  ========  ======================================  ===============================================
Place         Clusters  Units (name prefix)                     Why
============  ========  ======================================  ===============================================
``ahb``       2         ``u_ahb_slave``                         AHB decode and response, next to the north pins
``regs``      2         ``u_dsp_core.u_regs``, ``u_dsp_port``   control and status registers, access port
``lane0-3``   3 each    ``u_dsp_core.g_lane[L]``,               MAC lane, table address and phase of each lane
                        ``u_dsp_core.u_polyphase.g_lane[L]``
``loop``      2         ``u_dsp_core.u_ratio_loop``             loop filter, lock test and NCO
``input``     3         ``u_input_capture``, ``u_sample_fifo``  frame capture and FIFO, in the input region
``halfband``  3         ``u_dsp_core.u_halfband``               half-band sequencing and rounding
``output``    2         ``u_dsp_core.u_output_stage``           rounding, saturation and output sequencing
``port``      1         ``u_dsp_core.u_output_stage.mod_``      modulator port registers and handshake
============  ========  ======================================  ===============================================

The script takes the cells of a place as global placement left them, halves
them along the longer side of their box until there is one group for each
cluster, and puts each cluster at its group's median point, so the clusters
follow the floorplan when it changes. A cluster fills two adjacent rows from
the nearest free sites, passing over taps, fixed cells, macro halos,
placement blockages and region edges, and one that lands in a region joins
its group. The cells are placed FIRM, so that legalization moves the
surrounding logic instead. Each cluster has its own tie cell (conb_1) in its
first row with a free site on either side, as every tie cell keeps, and every
spare input is tied low to it. Outputs are left open. The cells, the tie
cell and its net are dont_touch, so that no repair, the ECO's included, sizes,
buffers or removes them.

Names follow ``spare_<place>_<cluster>_<n>``, with n from 0 to 11 in the
order of the mix above (``spare_lane2_1_9`` is the mux of lane 2's second
cluster). The tie cell is ``spare_<place>_<cluster>_tie`` and its net
``spare_<place>_<cluster>_low``, so a fix script finds the free cells near a
unit by name and master. The clusters take 2,432 um2, 0.055% of release 3.0's core.
``make cell-kinds`` counts the cells of the final database by kind (logic,
spare cells and their ties, taps, fill and antenna diodes).

Release 1.2 wires six spares of the input clusters for its change of input
capture: in ``spare_input_2`` the buffer, the mux, one inverter, one NOR gate
and the buf_4, and in ``spare_input_1`` the mux (run record "Release 1.2
ECO"). The other 318 are free, among them every spare of the other 24
clusters.

There are no spare flip-flops. A flop with its clock pin tied is an
unclocked register, which the timer's setup check reports and sign-off does
not pass. A flop on a live clock has to be a scan flop on one of the eight
balanced chains, with its clock, scan data and scan enable wired and timed,
so it is neither free nor tied. A dont_touch flop would also stop the tree
builder. A fix that needs a new register therefore changes the base layers.

Clock trees
-----------

The dsp tree and the bit-clock tree are our own design
(``flow/clock_tree.tcl``); the tree builder builds only hclk's tree and the
small trees of the muxes' own flops on the raw clocks. At the slow corner a
clkbuf_16 takes about 0.25 ns on a light net and twice that on a net across a
column, and a clkinv_16 loads its input with 38 fF, five times a clkbuf_16, so
the dsp tree is planned for few levels, each on a net of bounded length, with
few inverters on any one net. Delays are early arrivals at ss on sign-off's
extraction of the layout of commit 40ac967 (partial run, run I of the run
record "Closure of the shift window"):

=====  ===============================================  ======================  ================  ==============
Level  Cells                                            Cell                    Wire              Delay (ss)
=====  ===============================================  ======================  ================  ==============
0      dsp clock mux, PLL pin to OR output              mux cells               tens of um        0.97 ns
1      root beside the mux, trunk north                 clkinv_16               1,190 um          0.46 ns
1      south branches beside the mux                    clkbuf_16               up to 1,300 um    0.44 ns
2      hubs on the trunk                                clkinv_16 or clkinv_8   up to 1,500 um    0.48 to 0.68 ns
3      parts, or clock gate and part buffers            clkbuf_16/8, sdlclkp_4  up to 800 um      0.43 to 0.59 ns
4      leaves of at most 24 sinks within 150 um         clkbuf_16 or clkbuf_8   about 400 um      0.22 to 0.40 ns
=====  ===============================================  ======================  ================  ==============

In release 3.0 the trunk runs from the mux under the south row's middle
channel up that channel to the centre of the lane band, about 1,060 um
(the level figures above are release 2.0's). The hubs stand at the band's
centre: one for the registers of each column (a quarter of the core's width)
and one for the SRAM branches of each half (clkinv_8, so that the trunk
carries less input load). A column hub drives its seven nearest parts, and a
column's other parts, and any part farther than 1,500 um from the band's
centre, hang on a second hub beside the column's own, so that neither net
carries the whole column's wire. The clock gates, whose registers sit a level
deeper than the rest, are taken in compact groups, one for every four gates,
and each group hangs on a branch of its own from the mux, a clkbuf_16 beside
it that drives the wire straight to its gates. Below a hub the registers are split into leaves of at most
24 sinks within 150 um, which a clkbuf_16 drives under the 150 ps clock slew
limit at the typical corner. A net drives up to twelve leaves within 800 um;
more are first split into two, four or eight compact parts behind a clkbuf_16
each, and a part that eight leave too large is halved beside the others, so
that no register sits a level deeper. A clock gate moves to the middle of its
registers' box, or, where that
falls on a macro, to the macro's edge on the side of its registers' centroid.
It drives a buffer beside it for each of its parts; leaves more than 400 um
from the gate go on parts of their own, in compact groups of about four, and a
part of near leaves serves only those within 400 um. A part of three leaves or
more whose estimated load (a clkbuf_16 input for each leaf and 0.18 fF for each
micron of the box round the gate and the leaves' centres) exceeds 0.14 pF is
halved until none is left. The gate, a sdlclkp_4, takes about 3 ns a pF at the
slow corner, three times a clkbuf_16, so a part estimated under 0.10 pF gets a
clkbuf_8, whose input is half a clkbuf_16's, and the heavier ones a clkbuf_16:
the half-band gate then drives 0.09 pF in 0.68 ns (layout of commit 72b1167,
run t10 of the run record "Global routing overflow").

Each SRAM port's clock gate is placed beside the macro's clock pin and takes
the pin's place at the end of a branch of its own. The branch is one
clkbuf_16, driven by the SRAM hub of its half, which stands at the middle of
that half of the core on the hub's line and drives the wire straight to the
gate. In release 3.0 that point of the west half lies on hb_ram, so its
buffers stand at hb_ram's east edge. The gate is a stage that release 1.2's branches did not have, so the
branch keeps a single cell where release 1.2 had two inverters, and the hub
drives light buffer inputs. On the first layout with the gates, where the
far branches kept release 1.2's two clkinv_16 ahead of the gate, one hub's
clkinv_8 drove nine clkinv_16 inputs and SRAM pins landed at up to 3.63 ns
(run gates_1). The buffers stand away from the hubs, because with all
eighteen beside them the wires out of the centre channel added global-route
overflow at the corners of coefficient bank 1 and history bank 2 (second
layout with the gates).

The nets above the leaves are routed at twice the width and spacing on met3
and met4, which halves their resistance, except the SRAM branches, the nets
below the clock gates and the branches from the mux, which keep the default
rule. Parts and leaves are found by halving the sinks
along the longer side of their box and moving each sink to the nearest part's
centre, so the same placement always gives the same tree, and one tree serves
all three modes.

Every leaf whose mean arrival lies below the target gets pad cells (clkbuf
and clkdlybuf4s sizes) in front of it: 3.0 ns on placement estimates after the
tree, and 3.28 ns in the ECO on parasitics extracted with sign-off's rules,
where every pad is sized again. An SRAM port's gate, which drives a macro's
clock pin alone, ends its branch as the pin would, so an early SRAM branch
gets its pads in front of the gate. A pad that leaves its leaf further from the
target than the leaf stands without it is taken out again, and a leaf of at
most twelve sinks that no pad serves may take a clkbuf_8 for its clkbuf_16
where that lands it nearer. Leaves later than the target keep their arrival,
and nothing stands between the mux and the root, so the latest leaves set the
top of the window and the target its floor. The ECO's target reads about
0.1 ns higher than sign-off's clock table reads the same leaves. On release
3.0's smaller die the trunk and the hubs' nets are shorter, so more leaves
land under the target, and the release layout has 860 pad cells where
release 2.0's had 626. Its clock network still draws less, 10.76 mW against
11.11 mW on the workload, because the shorter wires save more than the pads
add (run release_3_0_record).

The bit-clock tree is built the same way: two clkbuf_16 roots beside the
bit-clock mux, one for each compact half of the sinks, and our own subtree over
the input capture and the sample FIFO. The bit-clock mux's gates, ANDs and OR
take size 4 in layout, the drive of the dsp clock mux's cells; the RTL names
size 2, and the function is the same. The clock muxes' gates take the raw
clocks straight from the pins, so neither the tree builder nor the muxes' own
flops add to the trees behind the muxes, and both PLL pins carry the same
light load (the first cell of the mux flops' tree is a clkbuf_4 or clkinv_4).

Every sink's insertion delay from the PLL pins, mux included, lies in 3.0 to
3.6 ns at ss with at most 0.6 ns of skew in f48 and f44. In shift, scan_clk
is one of the other domains of the requirements (insertion at most 3.5 ns,
skew at most 0.8 ns) while the dsp tree's own skew limit holds in every mode,
so in shift every sink of the dsp tree lies 3.0 to 3.5 ns after the scan_clk
pin with at most 0.6 ns of skew. The three mux branches have the same cells and
their pins sit side by side on the south edge, so the modes differ by a few
tens of picoseconds.

The window sits around the modulator's clock, which lands 3.3 ns after the
PLL pins, so the port registers launch and capture within 0.3 ns of the
modulator's edge. Every other tree has at most 3.5 ns of insertion delay and
0.8 ns of skew, scan_clk into the bit-clock and hclk trees in shift included.
The project's own scripts measure insertion delay and skew on the routed
database and write one table of WNS, TNS, worst hold, insertion delay and skew
for each mode and clock (``runs/timing_table.rst``).

Port budgets
------------

Every port is driven by sky130_fd_sc_hd__buf_4 and loaded with 20 fF.
Budgets count against the mean clock arrival at the registers, except the
serial inputs, which count against their bit clock at the pin. The last column
is what remains inside the block for clock-to-output or input wire, logic and
setup, after the setup uncertainty of 3%. For the serial inputs the capture
clock's insertion delay comes on top.

================  =====  ===================  ======================  ===============  ==============
Ports             Edge   Clock                Input delay             Output delay     Left inside
================  =====  ===================  ======================  ===============  ==============
``mod_*`` (f48)   east   dsp_clk, 12.056 ns   7.8 ns (mod_ready)      7.8 ns           3.89 ns
``mod_*`` (f44)   east   dsp_clk, 13.122 ns   8.49 ns (mod_ready)     8.49 ns          4.24 ns
``i2s_*``         west   i2s_bclk, 81.38 ns   45%, 36.62 ns                            42.3 ns
``aes_*``         west   aes_bclk, 81.38 ns   40%, 32.55 ns                            46.4 ns
AHB, irq          north  hclk, 20 ns          45%, 9.0 ns             40%, 8.0 ns      10.4 / 11.4 ns
``scan_*``        south  scan_clk, 40 ns      40%, 16 ns              40%, 16 ns       22.8 ns
any port (shift)         its clock            40%                     40%
================  =====  ===================  ======================  ===============  ==============

The modulator port keeps the same fraction of the period in both families
(64.7%). Its registers sit at the east edge. mod_ready enters only the next
state of the mod_valid register, which drops after each transfer, so the
buffer sees the transfer one cycle later.

A script of our own also times the port against the modulator's clock itself,
setup at ss and hold at ff. At ss that clock lands 3.3 ns after the PLL pins.
An output path then loses whatever the port registers' insertion delay lies
above 3.3 ns, so at the top of the window it keeps 3.59 ns in F48. At ff the
modulator's own tree is faster too, so we take it to be built to the same
3.3 ns at ss and to track the corner as our tree does. Its latency at ff is
then 3.3 ns times our mean dsp_clk arrival at the port registers at ff over
that at ss, both measured by the script on the layout in each mode. For
example, means of 3.251 ns at ss and 1.189 ns at ff put the modulator's edge
at 1.207 ns. Held at 3.3 ns, that edge would come some 2.1 ns after our own
port registers see the clock at ff, and every output would fail hold by about
1.8 ns.

Every minimum delay is zero with a hold uncertainty of 50 ps. For the serial
inputs, timed against the pin, this means the path from pin to capture flop
must be longer than the bit clock's insertion delay at that flop, which the
router meets with delay cells on the ten serial inputs. dsp_rst_n and in_rst_n
are asynchronous inputs bounded to 12 ns. hresetn has an input delay against
hclk like the other AHB inputs, so its recovery and removal are timed.

Timing exceptions
-----------------

Every exception in the constraints stands under a comment that gives its
reason, and the commands under one comment form a group. Most groups bound a
crossing to 12 ns with no hold check. The others cut the checks that the clock
muxes' ANDs would otherwise get, keep the two bit clocks behind the mux apart,
and bound the reset and scan ports, which have no input or output delay in
the modes where those groups apply.

A group covers an endpoint in a mode when the endpoint is timed differently
with the group alone than with no exception at all. For some launching clock
edge, or from an input port, and for setup or hold, its worst path then has
another required time, becomes a path-delay bound or loses its check. We time
each mode of the routed database with sign-off's ss extraction once without
exceptions, once with each group alone and once with each command alone
(``make -f tools/checks.mk exception-counts``). The flow column is the layout
tool's own mode, f48 with scan_en free. A bound that only names ports to start
from also ends at pins that have no check of their own, namely the antenna
diodes on those ports' nets and the scan bypass inputs of the reset
synchronizers, which case analysis cuts in the functional modes. The table gives those
pins in parentheses. The bound of each group is the count of what its reason
names, without them, and the target fails when a group covers no endpoint or
more than its bound. The table below is timed on release 3.0's layout. Since
release 1.2 the AES select also reaches the sample FIFO's write side through
the frame write, so the AES select group and its shift counterpart cover 790
more endpoints than on release 1.1's. On release 3.0's layout the scan input
group reaches one more antenna diode than on 2.0's.

.. include:: ../runs/exception_counts.rst

Two scan links are covered twice. Each lockup latch feeds the scan input of a
flop on another tree, so the crossing bound of that clock pair (register
access or sample FIFO) reaches it as well as the lockup latch group, whose
bound from the latch takes precedence. The hold cuts from the reset, scan_in
and scan_out ports change nothing on their own, because those ports have no
input or output delay in the modes where the cuts are read, and the bounds
beside them already leave hold unchecked.

Sign-off counts 39,409 timed endpoints over f48, f44 and shift, the same as
the timed rows here, and 11,498 excepted ones on the constraints of release
1.0. Its figure is a sum over single commands, so an endpoint under a bound
and a hold cut counts twice. Our sum over single commands on the same
constraints is 10,098. Sign-off also counts the hold cuts from the reset,
scan_in and scan_out ports, which change no check (60 endpoints in each
functional mode and 1,298 in shift, 1,418 in all). It does not count the mux
ANDs that the clock-to-clock bounds also reach, nor the two commands that cut
the ANDs' inferred gating checks (9 in each functional mode, 18 in all), and
1,418 less 18 is the difference of 1,400. Moving the AES block bit from the
sample FIFO group to the AES select group leaves the sum over commands as it
was, and takes 199 endpoints in each functional mode off the sum over groups,
because both groups covered them before.

Power grid
----------

Standard-cell rows have met1 rails. Vertical met4 straps over the cell areas
connect the rails to horizontal met5 straps, which run the full width of the
core and cross the macros, where they join the macros' met4 supply pins
(vccd1 and vssd1). The chip feeds every met5 strap at both ends, on the west
and east edges, and power.sources in the sign-off configuration names those
points.

The static drop is limited to 3% of the supply on each rail, counting 4 mW
for each SRAM. Sign-off computes the drop at the typical corner, 1.80 V, so
the budget is 54 mV on VDD and 54 mV on VSS. Timing uses the slow corner's
1.60 V, 200 mV below nominal, which covers this drop.

Feeding both ends keeps the straps short in effect. A strap loaded evenly and
fed at both ends drops I R / 8 at its middle, a quarter of the drop with one
feed. A 1.6 um met5 strap (0.0285 ohm a square) across release 3.0's 2,584 um
core has 46.0 ohm, so with 62 straps a rail at a 27.2 um pitch the straps
alone would reach 54 mV only at about 1 W. The smaller die has shorter straps
and fewer of them, and the two effects nearly cancel. The nine SRAMs draw 36 mW, and the logic's
power comes from the workload run, so most of the drop lies in the met4
straps, the via stacks and the chip's own grid up to the feed points. The
share of the chip's budget that the block takes is given in "ASRC block
integration notes", section Power.

Power
-----

Sign-off takes the block's power on the testbench's workload run
(``+test=workload``) in f48 at tt_025C_1v80, and the table splits it by kind.
Release 1.2's figures come from the power check of its release run (commit
9714fcd), as split in the run record "Power of release 1.2 by unit and
kind". Release 2.0's come from run release_2_0_record of commit d2872e2.

=======================  ===============  ================
Kind                     Release 1.2, mW  Release 2.0, mW
=======================  ===============  ================
SRAMs, 4 mW each         36.00            36.00
SRAM clock pins          35.63            8.22
Clock network            11.33            11.11
Registers                10.42            10.36
Combinational            8.44             7.88
Total                    102.07           73.81
=======================  ===============  ================

The fixed 4 mW per macro is what the sign-off limits add for each SRAM. The
rows leave out 0.25 mW of each total, the macros' read data nets
and leakage, which sign-off counts with the macros. The SRAM figures rest on
the macros' typical-only view, so they are estimates. The sign-off
configuration holds release 2.0 to at most 88.9 mW, which takes a fifth off
release 1.2's 66.1 mW besides the fixed 36 mW.

In release 1.2 the nine SRAMs took 71.88 mW, and their clock pins drew more
than half of the power that was not fixed. The macros' Liberty charges
13.81 pJ (512x32) or 9.59 pJ (256x32) on every edge of clk0 and clk1 whether
the port is selected or not, and every port took dsp_clk in every cycle,
although no port is selected in more than 29.8% of the cycles. Clocked only
when selected, the ports would draw 8.22 mW instead of 35.63 mW by the run
record's estimate.

SRAM port gates
~~~~~~~~~~~~~~~

Each SRAM wrapper puts a clock gate (the ``clock_gate`` wrapper of
sky130_fd_sc_hd__sdlclkp_4) in front of each clock pin of its macro. The
gate in front of clk0 takes rw_en on GATE, the one in front of clk1 takes
r_en, and both take scan_en on SCE. csb0 and csb1 follow the same enables as
before, and the two read-data registers stay on the ungated clock.

An enable that is set for a cycle passes the latch while the clock is low
ahead of that cycle, so the gate passes the whole pulse of the access cycle,
high and low phase. The macro sees the same pulse as without the gate, its
read data still follows the falling edge, and the wrapper registers it at
the next rising edge as before. An idle port gets no edge at all. The macro's
model turns the read data unknown after every edge until a read drives it,
so without the gate the data went unknown after each idle edge, and a gated
port keeps its last read data instead. Every consumer takes the wrapper's
register only in the cycle after an access, so no consumer sees the
difference. Note that a consumer that read a cycle late would now take stale
data without a sign, where the bench used to see unknown values.

The ports' accesses on the workload are given below, out of 432 cycles a
frame (run record "Power of release 1.2 by unit and kind", section SRAM
ports). The lanes read each coefficient bank and each history bank 128 times
a frame (8 channel-samples of 16 steps). The RW ports of the coefficient
banks also take the table loads over the bus, and the half-band macro and the
history writes follow the workload's input rate.

==============  ====  ===========  ==========================
Macros          Port  Enable       Accesses per output frame
==============  ====  ===========  ==========================
coef_ram[0..3]  RW    coef_rw_en   128.7
coef_ram[0..3]  R     coef_r_en    128.0
hb_ram          RW    issue_rw_en  84.2
hb_ram          R     issue_r_en   76.1
hist_ram[0..3]  RW    hist_we      2.7
hist_ram[0..3]  R     hist_r_en    128.0
==============  ====  ===========  ==========================

Register clock gates
~~~~~~~~~~~~~~~~~~~~

The pipeline registers of the half-band unit, the lanes, the interpolators
and the lane sum already ran on gated clocks in release 1.2, behind the 14
gates below (with four lanes). Each is the same ``clock_gate`` wrapper, and
its enable is built from valid and state flops that reset clears.

========================  ======================================  ==============================================
Gate                      Instance                                Enabled while
========================  ======================================  ==============================================
half-band pipeline        ``u_halfband.u_gate``                   a frame is in work, an operation or MAC stage
                                                                  is in flight, or a history write is due
                                                                  (pipe_active)
MAC lane product, each    ``g_lane[L].u_mac_lane.``               a sample, product or partial sum of the lane
lane                      ``u_product_gate``                      is valid
MAC lane accumulate,      ``g_lane[L].u_mac_lane.``               a sum reaches the accumulator
each lane                 ``u_accumulate_gate``                   (accumulate_valid)
interpolator, each lane   ``u_polyphase.g_lane[L].``              an entry or one of the three stages behind it
                          ``u_interpolator.u_gate``               is valid
polyphase lane sum        ``u_polyphase.u_sum_gate``              the last step of a channel-sample reaches the
                                                                  lane sum (sum_enable)
========================  ======================================  ==============================================

The instances lie under ``u_dsp_core``.

Test
----

The design is full scan with eight chains, balanced to within one flop of each
other, so that each chain holds the number of scan flops divided by eight,
rounded up or down. The chains are stitched by location after the first
global placement. Where a chain passes from one clock tree to another (dsp,
bit clock, hclk) a lockup latch (sky130_fd_sc_hd__dlxtn) is inserted, because
scan_clk reaches the three trees with different insertion delays. No chain
begins or ends on the first stage of a synchronizer.

Clock gates are sky130_fd_sc_hd__sdlclkp with the test enable on scan_en, so
every gate is open in shift. The SRAM port gates open with scan_en as well,
so in shift each macro port takes scan_clk in every cycle, with its select,
write enable and address coming from the chains, and the macros' contents
are lost. In capture each SRAM gate follows its port's enable. In scan_mode
each reset synchronizer's output follows its reset port, so the tester
controls every reset directly. The flops
that run on raw clocks ahead of the muxes (the dsp clock mux's synchronizers
and the bit-clock mux's falling-edge enable flops) stay off the chains. The
mux simulation covers them. A scan shift simulation pushes a pattern through
every chain.

Measured figures
----------------

The sustained workload run of the testbench prints two figures, which the
sign-off limits hold to four-lane values.

====================================  =====================================================  =====
Figure                                Meaning                                                Limit
====================================  =====================================================  =====
``FIGURE channel_sample_cycles N``    largest MAC cycle count of a channel-sample            16
``FIGURE phase_to_output_cycles N``   largest latency from phase sample to output register   29
                                      in runs without back-pressure
====================================  =====================================================  =====
