ASRC block design review
========================

The architecture was reviewed before any design work by reviewers who had no
part in it and saw only the requirements and the architecture itself. They
worked concrete cases through it and reported only faults that they could show
with a failing case. A second round
on the specification and the interface worked five more cases (R2-1 to R2-5).
Every finding below is fixed in the specification or the interface, except
DR-12, which stands with its reason.

Bench runs are named by their plusarg (``+test=NAME``). The mux simulation
switches each clock mux 200 times at random phase and checks the narrowest
output pulse and the switch time. The insertion-delay script writes the table
of WNS, TNS, worst hold, insertion delay and skew for each mode and clock from
the routed database.

.. list-table::
   :header-rows: 1
   :widths: 7 34 8 31 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - A 1 kHz sine at -0.5 dBFS gives a half-band pre-add of 15,804,800,
       which wraps in 24 bits and puts the product off by 1.27 full scale.
     - high
     - The half-band multiplier is 25 x 24 behind a 25-bit pre-adder, and the
       sum is kept in 54 bits.
     - ``+test=fullscale``, bit-exact against the reference model
   * - DR-2
     - The word clocks were counted in the input capture while the half-band
       wrote history at its own index. in_rst_n released 10 frames before
       dsp_rst_n left the read window 9 samples ahead of the newest write,
       locked and unmuted, on stale data.
     - high
     - The FIFO's Gray write pointer, widened to 10 bits, is the one frame
       count. The half-band writes frame F at 4F, and a reset of either side
       restarts FIFO, history index, loop and mute together.
     - ``+test=resets``, each reset alone in mid-traffic, released in both
       orders and at different delays, output equal to the model after relock
   * - DR-3
     - Sampling the frame count once an output frame quantizes the phase to
       one output period. A 48 kHz input 20 ppm fast then gives a 3.84 Hz
       sawtooth of 5.2 us, about 16 dB under a 20 kHz tone, which the
       tracking filter passes.
     - medium
     - The synchronized count is sampled every dsp_clk cycle and each new
       frame is time-stamped within the output frame, so the detector
       resolves 1/432 of an output frame.
     - Reference model of the loop, and ``+test=tracking`` with a 20 ppm
       offset against the specification's tracking bounds
   * - DR-4
     - dsp_rst_n cleared both clock muxes and was released by a synchronizer
       on the dsp_clk that the cleared mux had stopped, so the block never
       left reset. Resetting to "pll48 on" instead gave a 0.5 ns runt when
       asserted in F44.
     - high
     - Each mux's flops are reset through synchronizers on the raw clocks
       they run on, and in reset neither branch is enabled.
     - ``+test=resets`` from power-up, and the mux simulation with resets
       asserted at random phase
   * - DR-5
     - A write in the first cycle after hresetn rises met the slave's reset
       synchronizer still in reset, was answered OKAY and was lost.
     - high
     - The AHB slave is reset directly by hresetn, which has an input delay
       against hclk so that recovery and removal are timed.
     - ``+test=ahb`` and ``+test=resets``, an access in the first cycle after
       each reset
   * - DR-6
     - A standard bit-clock mux switching from 32 kHz I2S (2.048 MHz) to
       192 kHz AES3 took 8 to 15 cycles of the new clock, against eight.
     - high
     - The bit-clock mux is controlled from dsp_clk and each branch changes
       just after a falling edge of its own clock. The worst switch is
       T_old + T_new + 4 dsp_clk cycles, 7.6 new cycles.
     - Mux simulation, 200 switches at random phase including the 32 and
       192 kHz pairs both ways, and ``+test=switches``
   * - DR-7
     - A clock that stops while high holds its gate's output high, so
       dsp_clk or in_bclk sticks and a dsp-side AHB wait hangs the bus.
     - high
     - An AND after each gate is cleared by a timeout once the old clock has
       shown no edge for 64 cycles, and every dsp-side AHB wait ends in ERROR
       after 64 hclk cycles.
     - Mux simulation with the old clock stopped high and low, and
       ``+test=stopped`` with the running family's PLL stopped
   * - DR-8
     - hresetn alone cleared the family and source selects, moving dsp_clk to
       pll48 under running audio in F44 and the input to a possibly absent
       I2S clock.
     - medium
     - Family, source, loop and table settings are cleared only by the
       datapath's resets. hresetn resets bus-side state only.
     - ``+test=resets``, hresetn alone in mid-traffic in F44 from AES3 with
       the output unchanged
   * - DR-9
     - scan_clk bypassed the mux's gate and OR, so every sink arrived about
       0.5 ns earlier in shift, and 3.0 to 3.6 ns could hold in all modes
       only with 0.13 ns of skew.
     - high
     - scan_clk is a third branch of each mux with the same cells, and
       scan_mode forces it on and the others off.
     - Insertion-delay script in f48, f44 and shift on the routed database
   * - DR-10
     - With 60 um on every side of each macro, the coefficient row was
       4 x 683.1 + 5 x 60 = 3,032 um, wider than the 2,959 um core.
     - high
     - 60 um where the met4 buses face and 30 um beside the met3 side pins
       make the row 2,882 um, which fits down to about 362,000 um2 of cells
       and taps. Utilization counts taps.
     - Floorplan check (keep-outs, orientation, utilization)
   * - DR-11
     - The locked goals of 16 cycles and 29 cycles of latency fail a two-lane
       build, which the requirements accept at 32 and 45.
     - medium
     - Two lanes are chosen only if the first synthesis puts four lanes
       further from 38,000 cells. The goals are then re-locked at 32 and 45,
       and stand as pending until then.
     - Synthesis report of the first synthesis at both lane counts, with a
       run record
   * - DR-12
     - A size setting of 76,000 cells lets synthesis reach 114,000 logic
       cells before the sign-off size check fails.
     - medium
     - None. The planned count is an estimate, and synthesis settings alone
       move it by half, so the locked size bound is twice it.
     - Synthesis report at every run, with the count in the run table
   * - R2-1
     - The mute depended on a FIFO slip, which cannot happen. What slips is
       the history, when the source jumps from 48 to 192 kHz or the input
       stops, and the output went on unmuted with the window outside written
       data.
     - high
     - A history distance check at every output frame holds (W - i) mod 128
       in 8 to 56. A failure drops lock, mutes, raises SLIP and restarts the
       loop.
     - ``+test=slip``, source jump and input stop, with the mute and SLIP
       inside the specified number of frames
   * - R2-2
     - The bit-clock mux's enable could change near the rising edge of the
       clock that it gates, so the gate latch could close on a changing
       input.
     - high
     - Each branch's enable is retimed in a flop on the falling edge of its
       own bit clock and settles during the low phase.
     - Mux simulation at random phase, and the clock-gating check of the
       timing in every mode
   * - R2-3
     - After power-up or a dsp reset the output was unmuted with random
       coefficients once the loop locked.
     - high
     - DSP_CTRL.TABLE_VALID is cleared by dsp_rst_n and is required for
       unmute.
     - ``+test=resets``, zeros at the port until software sets TABLE_VALID
   * - R2-4
     - A dsp reset alone returned the family to F48 and could restart the
       port on the wrong PLL while the modulator ran in F44.
     - high
     - DSP_CTRL.PORT_EN is cleared by dsp_rst_n and by any change of the
       active family, and the port stays silent until software enables it
       again.
     - ``+test=resets`` and ``+test=switches``, mod_valid low after each until
       PORT_EN is set
   * - R2-5
     - A write that timed out stayed pending on the dsp side and could be
       taken with the data of the next access.
     - medium
     - The timed-out request is held with its address and data. Until its
       handshake finishes or a reset clears it, BUS_STATUS.STALE reads 1 and
       every dsp-side access ends in ERROR. The timed-out write may still take
       effect.
     - ``+test=stopped`` and ``+test=ahb``, a timeout, then ERROR and STALE,
       then the write taking effect once the clock returns

The reviewers also recomputed the frame arithmetic (432 cycles, 54 a
channel-sample, 16 used), one access a cycle on every coefficient and history
port including phase 31, the NCO fields against the 128-sample history, the
half-band load of 248 of 397 cycles, the latency of 27 of 29 cycles, the
56-bit accumulator, the SRAM read slack, the port budgets and the static drop
with straps fed at both ends, and found them sound.
