ASRC block specification
========================

The block converts eight 24-bit audio channels from any input rate between
32 kHz and 192 kHz to the modulator's rate, 192 kHz in the 48 kHz family
(F48) or 176.4 kHz in the 44.1 kHz family (F44). It is one flat sky130hd
level named ``asrc`` with nine SRAM macros. The signal path follows
"A Digital Asynchronous Sample-Rate Converter for Video" (Wenzel and Speidel),
sections 3 and 4: two half-band interpolators raise the rate fourfold, a
64-tap polyphase filter with linearly interpolated coefficients computes each
output sample, and a digital PLL driven by a Gray-coded count of input word
clocks steers the NCO that picks the history position and the filter phase.

Ports, registers and the rules at each interface are in ``interface.rst``.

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

An input frame (one sample of each of the eight channels) arrives every
dsp_clk period times fdsp/fin, which is 397 cycles in the worst case (192 kHz
input, F44). The half-band unit needs 31 cycles a channel (28 multiplies and
3 history writes), 248 a frame, so it keeps up with every input rate.

Number formats
--------------

Samples are 24-bit two's complement fractions (Q1.23). Coefficients, of both
the half-band filters and the polyphase table, are 24-bit two's complement
fractions (Q1.23). Every rounding below is "add half, then shift right
arithmetically" (round half up), followed by saturation to
[-2^23, 2^23 - 1].

Half-band interpolators
-----------------------

The first stage is a 63-tap half-band filter on the input rate fs, with 16
symmetric coefficient pairs g1[0..15]; the second is a 23-tap half-band on
2fs with 6 pairs g2[0..5]. Both have a center tap of exactly one half, so the
even outputs of each stage are delayed copies of its input. For input frame n
of one channel, with input x[n] and stage-1 output y1:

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

The coefficient table is a prototype h[0..2047] of 64 taps at 32 phases,
h[32k + p] for tap k and phase p; h[2048] is taken as zero. For tap k the
coefficient is interpolated between phase p and the next prototype entry:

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
k = 4j + L at address 32j + p; the software address of h[n] is simply n (see
``interface.rst``). The RW port reads h[n] and the R port h[n+1]; at p = 31
h[n+1] is phase 0 of tap k + 1, which is in the next bank, and that bank's R
port serves it in that step. History bank b (hist_ram b) holds indices with
index mod 4 = b at address 32c + index/4. Lane L reads bank (i - L) mod 4 for
the whole channel-sample.

Ratio loop and NCO
------------------

The input frame count F is the FIFO's 10-bit Gray write pointer, synchronized
to dsp_clk and converted to binary every cycle. Frame F's 4x-rate samples go
to history indices 4F to 4F + 3, so the read index trails the write side by a
target of 32 samples (8 input frames), which keeps the 64-sample window inside
written data with room for the loop's error.

The NCO advances once an output frame, phi <- phi + R, at the frame's first
cycle, and the frame's eight channel-samples all use that phi. Within a frame
an accumulator A adds R every cycle (A = R t at cycle t), so the NCO phase at
cycle t is phi + A/432. When the synchronized count shows a new frame F at
cycle t, the phase detector forms, in units of 2^-25 sample / 432:

.. code-block:: none

   diff = ((4F - 32) << 25) - phi          (modulo 2^32, taken as signed)
   e    = 432 * diff - A

so the detector resolves 1/432 of an output frame (DR-3). The filter updates
at each new frame:

.. code-block:: none

   I <- I + (e >>> ki)
   R <- I + (e >>> kp)

with (kp, ki) the acquisition pair until lock and the tracking pair after it
(register LOOP_CTRL). After a restart the loop first measures the input rate:
it counts the dsp_clk cycles C over 8 new frames and sets
I = R = (4 * 432 * 8 * 2^25) / C, computed by a serial divider, and loads
phi = (4F - 32) << 25 at the next frame boundary. Lock is declared after 64
consecutive new frames with |e| below 432 * 2^24 (half a sample) and dropped
when |e| exceeds 432 * 2^27 (four samples).

In manual mode (DSP_CTRL.MANUAL) R is the RATIO register, I and the filter
are frozen, and the loop counts as locked; phi is loaded with (4F - 32) << 25
at the first frame boundary after manual mode is entered. Register NCO_LOAD
shows the last value loaded into phi in either mode.

History distance check
~~~~~~~~~~~~~~~~~~~~~~

At every output frame the loop compares the newest history index written by
the half-band unit, W, with the read index i. If the distance (W - i) mod 128
lies outside 8 to 56 samples the window would read unwritten or overwritten
samples, so the loop drops lock, mutes, raises the SLIP event and restarts
(measurement, then load). A source or family change restarts the loop in the
same way. This also catches an input that stops, since the read index then
runs into the newest sample within 24 output frames.

Mute
~~~~

The output carries zeros, still with mod_valid, while any of these holds:
the loop is not locked, the loop is restarting, or DSP_CTRL.TABLE_VALID is
clear. TABLE_VALID is cleared by dsp_rst_n, so a datapath reset requires
software to reload (or at least rewrite TABLE_VALID after checking) the
coefficient table.

Output stage
------------

Each channel-sample is rounded, saturated and placed in an 8-entry buffer,
channel 0 to 7 in order. The modulator port is a valid/ready interface on
dsp_clk. While DSP_CTRL.PORT_EN is clear, mod_valid is low, mod_ready is
ignored and the buffer is kept empty. PORT_EN is cleared by dsp_rst_n and by
any change of the active family, so after either the port stays silent until
software has set the family and enabled the port again. When the buffer is
full, a new channel-sample is dropped and the OUT_OVERRUN event is raised.

Latency from the phase sample (frame start) to the output register is fixed
at 27 cycles for channel 0 with four lanes: address 1, macro read 1,
transport 1, coefficient interpolation 3, product 2, accumulation 16, lane
sum 1, rounding 1, output register 1. The limit is 29. Register PERF keeps the
largest latency and the largest MAC cycle count of a channel-sample seen.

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

Both muxes are glitch-free with three branches of identical cells: a clock
gate (sky130_fd_sc_hd__dlclkp), an AND whose second input can force the
branch off, and one OR3 joining the branches. scan_mode forces the scan_clk
branch on and both functional branches off, so shift sees the same cells as
f48 and f44 (DR-9).

The dsp clock mux takes its select from CLOCK_CTRL.FAMILY, a flop on hclk
cleared by dsp_rst_n, so the family can be written while dsp_clk is stopped.
Each branch's enable passes a two-flop synchronizer on its own PLL clock; a
branch opens only after the other has been seen closed. If the old PLL has
stopped, the new side counts 64 of its own cycles with no edge seen from the
old clock, then clears the old branch's AND, which cannot make a runt because
the old clock has been still for the whole window (DR-7).

The bit-clock mux takes its select from INPUT_CTRL.SOURCE, a dsp_clk flop
cleared by in_rst_n. Each branch's enable is retimed in a flop on the falling
edge of its own bit clock, so it settles during the low phase before the gate
latch closes; that flop's state returns to dsp_clk through two flops, and
the other branch opens only after the old one is seen closed. A switch then
takes at most T_old + T_new + 4 dsp_clk cycles. A stopped old clock is
handled as in the dsp mux, with the window counted in dsp_clk cycles (64,
longer than the slowest bit-clock period of 488 ns).

A switch completes within eight cycles of the new clock, and no pulse at a
mux output is narrower than half the 82.944 MHz period (6.028 ns).

Resets
------

=========  ============  ======================================================================
Reset      Kind          What it resets alone
=========  ============  ======================================================================
hresetn    AHB, sync     AHB slave state, IRQ_STATUS, IRQ_ENABLE and the access handshake's bus
                         side. Family, source, loop, port and table settings are kept, so audio
                         continues unchanged (DR-8).
dsp_rst_n  async, sync   Datapath, loop, output stage, dsp clock mux (through synchronizers on
           release       both PLL clocks), CLOCK_CTRL, DSP_CTRL, RATIO, LOOP_CTRL, and a restart
                         of the FIFO and frame count.
in_rst_n   async, sync   Input capture, FIFO write side, bit-clock mux, INPUT_CTRL, and a
           release       restart of the FIFO read side, frame count, history index and loop.
=========  ============  ======================================================================

dsp_rst_n and in_rst_n are asserted asynchronously and released through
two-flop reset synchronizers on every clock that their logic runs on. The
clock muxes have their own synchronizers on the raw clocks they run on,
because a mux's output is stopped while it is in reset; in reset neither
branch of a mux is enabled (DR-4). hresetn resets the AHB slave directly,
since AHB releases it synchronously with hclk, so a transfer in the first
cycle after its release is taken (DR-5). In scan_mode every reset
synchronizer's output follows its reset port.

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
