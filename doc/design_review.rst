ASRC block design review
========================

The architecture was reviewed before any design work, against nothing but the
requirements and the architecture itself. The review worked concrete cases
through it and reported only faults that it could show with a failing case. A second round on the specification and the interface
worked five more cases (R2-1 to R2-5). Every finding of the two rounds is
fixed in the specification or the interface, except DR-12, which stands with
its reason.

Four later cases (S-1 to S-4) were found by the clock mux switching
simulation, not by a review. Three are reset faults of the clock muxes, fixed
in the RTL. The fourth is a change of scan_mode at random phase, which cuts
pulses and which the specification now forbids. The run record "Clock mux
switching" gives the failing seeds and the figures before and after the fix.

The last column names what covers each case:

- A bench run is a run of the top-level testbench, named by its plusarg
  (``+test=NAME``: workload, bitexact, fullscale, resets, switches or ahb).
  Its tone check fits every output channel to the tone that was sent, with
  the amplitude within 5% and the residual under 1/2048 of full scale, and
  holds output frames to 432 cycles apart, give or take 27.
- The mux simulation (``tb/clock_mux_tb.sv``) switches each clock mux 200
  times a seed at random phase, with resets, stopped clocks and scan_mode
  steps in between, and fails on any output pulse narrower than 6.028 ns or
  any switch slower than the specification allows. Its figures in the last
  column are from seeds 1 to 500 with scan_mode changed only in reset.
- The clock table (``scripts/clock_table.py``) gives WNS, TNS, worst hold,
  insertion delay and skew for each mode and clock of the routed database.
  The floorplan check (``scripts/check_floorplan.py``) holds the placed
  design to the floorplan and scan targets on every landing.

Cases that name the clock table or sign-off's timing are covered by the whole
sign-off of the layout of commit 40ac967 and the clock table on its
parasitics (run records "Closure of the shift window" and "Sign-off at the
die-area goal").

.. list-table::
   :header-rows: 1
   :widths: 6 29 7 29 29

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
     - ``+test=fullscale``, bit for bit against the reference model on a case
       in which every expected sample changes if the pre-add wraps at 24 bits.
       The model's own test of the full-scale pre-add.
   * - DR-2
     - The word clocks were counted in the input capture while the half-band
       wrote history at its own index. in_rst_n released 10 frames before
       dsp_rst_n left the read window 9 samples ahead of the newest write,
       locked and unmuted, on stale data.
     - high
     - The FIFO's Gray write pointer, widened to 10 bits, is the one frame
       count. The half-band writes frame F at 4F, and a reset of either side
       restarts FIFO, history index, loop and mute together.
     - ``+test=resets``, in mid-traffic: in_rst_n released ten input frames
       before dsp_rst_n, and dsp_rst_n released about four frames before
       in_rst_n, each followed by relock and the tone check over 24 frames.
       The output after a reset is not compared with the model.
       ``+test=bitexact`` and ``+test=fullscale`` hold the frame count and the
       4F mapping to the model through NCO_LOAD and the output.
   * - DR-3
     - Sampling the frame count once an output frame quantizes the phase to
       one output period. A 48 kHz input 20 ppm fast then gives a 3.84 Hz
       sawtooth of 5.2 us, about 16 dB under a 20 kHz tone, which the
       tracking filter passes.
     - medium
     - The synchronized count is sampled every dsp_clk cycle and each new
       frame is time-stamped within the output frame, so the detector
       resolves 1/432 of an output frame.
     - The loop model in this case: NCO phase within 0.82 ns peak-to-peak over
       0.8 s, and a model test of lock and ripple. ``+test=workload`` with the
       same input and up to 5 ns of random jitter on every bit-clock edge:
       RATIO_NOW within 100 ppm at eight readings from 2 ms after lock, the
       tone check and no event. The run lasts milliseconds, far less than one
       period of the sawtooth, so only the model shows the fix itself.
   * - DR-4
     - dsp_rst_n cleared both clock muxes and was released by a synchronizer
       on the dsp_clk that the cleared mux had stopped, so the block never
       left reset. Resetting to "pll48 on" instead gave a 0.5 ns runt when
       asserted in F44.
     - high
     - Each mux's flops are reset through synchronizers on the raw clocks
       they run on, and in reset neither branch is enabled.
     - Every bench run leaves the power-up reset with BUS_STATUS showing the
       pll48 branch. ``+test=resets`` asserts dsp_rst_n alone in F44 in
       mid-traffic, and the mux comes back on pll48. The mux simulation
       asserts resets at random times, also with the selected clock stopped.
   * - DR-5
     - A write in the first cycle after hresetn rises met the slave's reset
       synchronizer still in reset, was answered OKAY and was lost.
     - high
     - The AHB slave is reset directly by hresetn, which has an input delay
       against hclk so that recovery and removal are timed.
     - ``+test=resets``: accesses to bus-side and dsp-side registers in the
       first hclk cycle after hresetn rises, three times, each answered OKAY
       and taken. After
       in_rst_n and dsp_rst_n a first-cycle write may end either way, and its
       effect must match its response.
   * - DR-6
     - A standard bit-clock mux switching from 32 kHz I2S (2.048 MHz) to
       192 kHz AES3 took 8 to 15 cycles of the new clock, against eight.
     - high
     - The bit-clock mux is controlled from dsp_clk and each branch's enable
       is retimed on a falling edge of its own clock. The worst switch is
       2 d_request + d_return + T_old + 2 T_dsp + 1.5 T_new + s + m,
       649.69 ns or 7.98 new cycles in F44 ("ASRC block specification",
       section Clocks).
     - The mux simulation, with over 4,300 switches between 2.048 and
       12.288 MHz each way in each family: 7.76 cycles at worst against
       eight.
       ``+test=switches`` changes the source under traffic (192 kHz I2S to
       176.4 kHz AES3, three writes during the switch) and checks that the
       output keeps running and relocks. It does not time the switch.
   * - DR-7
     - A clock that stops while high holds its gate's output high, so
       dsp_clk or in_bclk sticks and a dsp-side AHB wait hangs the bus.
     - high
     - An AND after each gate is cleared by a timeout once the old clock has
       shown no edge for 64 cycles, and every dsp-side AHB wait ends in ERROR
       after 64 hclk cycles.
     - The mux simulation, one switch in ten with the old clock stopped high
       and one in ten stopped low: 68.87 of 72 cycles at worst in the dsp
       clock mux, and 6.39 cycles of slack at least in the bit-clock mux.
       ``+test=switches`` stops pll48 high, then pll44 low and high, sees
       each dsp-side wait end in ERROR after 64 cycles and the mux leave a
       stopped PLL for the other, and stops the I2S bit clock high before
       moving to AES3. ``+test=ahb`` sweeps a read across the 64-cycle limit.
   * - DR-8
     - hresetn alone cleared the family and source selects, moving dsp_clk to
       pll48 under running audio in F44 and the input to a possibly absent
       I2S clock.
     - medium
     - Family, source, loop and table settings are cleared only by the
       datapath's resets. hresetn resets bus-side state only.
     - ``+test=resets``: hresetn alone, three times in mid-traffic in F44 from
       AES3, with family, source and DSP_CTRL kept, the tone check across the
       resets, and no LOCK_LOST or SLIP. ``+test=switches`` checks the family
       kept through hresetn while an access is pending.
   * - DR-9
     - scan_clk bypassed the mux's gate and OR, so every sink arrived about
       0.5 ns earlier in shift, and 3.0 to 3.6 ns could hold in all modes
       only with 0.13 ns of skew.
     - high
     - scan_clk is a third branch of each mux with the same cells, and
       scan_mode forces it on and the others off.
     - The clock table in f48, f44 and shift on the routed database, on
       sign-off's parasitics of the layout of commit 40ac967.
   * - DR-10
     - With 60 um on every side of each macro, the coefficient row was
       4 x 683.1 + 5 x 60 = 3,032 um, wider than the 2,959 um core.
     - high
     - 60 um where the met4 buses face and 30 um beside the met3 side pins
       make the row 2,882 um, which fits down to about 362,000 um2 of cells
       and taps. Utilization counts taps.
     - The floorplan check on the placed design (keep-outs, orientation,
       utilization), which also fails as it should on a floorplan with a
       quarter-turned bank
   * - DR-11
     - The locked goals of 16 cycles and 29 cycles of latency fail a two-lane
       build, which the requirements accept at 32 and 45.
     - medium
     - Two lanes are chosen only if the first synthesis puts four lanes
       further from 38,000 cells. That synthesis kept four lanes (24,511
       cells against 17,882 with two), so the goals of 16 and 29 stand.
     - The first synthesis at both lane counts (``make lanes``), in the run
       record "First synthesis and placement". ``+test=workload`` and
       ``+test=ahb`` hold PERF to 16 cycles and exactly 27 of latency with
       four lanes, or 32 and at most 45 with two.
   * - DR-12
     - A size setting of 76,000 cells lets synthesis reach 114,000 logic
       cells before the sign-off size check fails.
     - medium
     - None. The planned count is an estimate, and synthesis settings alone
       move it by half, so the locked size bound is twice it.
     - The cell count in each synthesis log, and the sign-off size check,
       which is still listed as pending
   * - R2-1
     - The mute depended on a FIFO slip, which cannot happen. What slips is
       the history, when the source jumps from 48 to 192 kHz or the input
       stops, and the output went on unmuted with the window outside written
       data.
     - high
     - A history distance check at every output frame holds (W - i) mod 128
       in 8 to 56. A failure drops lock, mutes, raises SLIP and restarts the
       loop.
     - ``+test=workload``, at its end: a jump from 48 to 192 kHz raises SLIP
       within 16 output frames, then relock and the tone check. An input stop
       raises SLIP between 24/R - 1 and 28/R + 2 output frames after the last
       frame, and STATUS then shows the loop unlocked and muted, with zeros at
       the port.
   * - R2-2
     - The bit-clock mux's enable could change near the rising edge of the
       clock that it gates, so the gate latch could close on a changing
       input.
     - high
     - Each branch's enable is retimed in a flop on the falling edge of its
       own bit clock and settles during the low phase.
     - The mux simulation at random phase, in which the flops have no delay,
       so the race is only as good as the zero-delay ordering. Setup and hold
       of each gate's enable in the sign-off timing of f48 and f44, not yet
       run on a routed layout.
   * - R2-3
     - After power-up or a dsp reset the output was unmuted with random
       coefficients once the loop locked.
     - high
     - DSP_CTRL.TABLE_VALID is cleared by dsp_rst_n and is required for
       unmute.
     - ``+test=workload``: locked without TABLE_VALID, STATUS shows locked and
       muted and the port carries zeros, and clearing TABLE_VALID while locked
       mutes whole frames. ``+test=resets``: after dsp_rst_n, PORT_EN alone
       gives zeros until TABLE_VALID is set.
   * - R2-4
     - A dsp reset alone returned the family to F48 and could restart the
       port on the wrong PLL while the modulator ran in F44.
     - high
     - DSP_CTRL.PORT_EN is cleared by dsp_rst_n and by any change of the
       active family, and the port stays silent until software enables it
       again.
     - ``+test=resets``: mod_valid stays low through dsp_rst_n and after it,
       and PORT_EN still reads 0 once the family is set again.
       ``+test=switches``: after a family switch mod_valid stays low and
       DSP_CTRL shows PORT_EN clear until it is set, and PORT_EN also reads
       clear after the mux leaves a stopped PLL.
   * - R2-5
     - A write that timed out stayed pending on the dsp side and could be
       taken with the data of the next access.
     - medium
     - The timed-out request is held with its address and data. Until its
       handshake finishes or a reset clears it, BUS_STATUS.STALE reads 1 and
       every dsp-side access ends in ERROR. The timed-out write may still take
       effect.
     - ``+test=switches``: a coefficient write times out with pll48 stopped,
       STALE reads 1, dsp-side accesses end in ERROR at once, hresetn clears
       STALE but keeps the request, and the write takes effect once the mux
       has moved to pll44. A write refused while stale has no effect, and
       dsp_rst_n clears a pending write, which never takes effect.
       ``+test=ahb``: a read times out with pll48 stopped and STALE clears
       once it runs again.
   * - S-1
     - dsp clock mux, reset with pll44 stopped high and its gate open. The
       reset reopened pll44's AND, so dsp_clk stayed high until pll44 ran
       again (347 cases in seeds 1 to 220). The same reopening gave runts of
       0.106 ns after a forced takeover and 0.243 ns when pll44 restarted.
     - high
     - Each branch keeps a flop on its own clock's falling edge that mirrors
       its gate, set to open by a reset, and the other branch opens only once
       it has seen that branch closed or has cleared its AND. The flags that
       clear the ANDs have no reset. They are set by the 64-cycle window or
       two cycles into a reset and cleared once their branch is seen closed.
       A flag left by a PLL that never runs is cleared by the blocked side
       after 64 cycles.
     - The mux simulation: no violation, and 6.028 ns as the narrowest pulse
       at a reset (0.106 ns before the fix). ``+test=switches`` releases
       dsp_rst_n with pll44 stopped high and its gate last open, and the dsp
       side answers from pll48.
   * - S-2
     - Bit-clock mux, a short reset inside the high phase of a 2.048 MHz
       aes_bclk. i2s_bclk opened while the aes_bclk gate still
       passed its high phase, a 0.153 ns runt.
     - high
     - The retimed enable of each branch counts as open until its clock has
       fallen once after the reset, and both ANDs are cleared two dsp_clk
       cycles into a reset.
     - The mux simulation, half of whose bit-clock mux resets last 2 to 4
       dsp_clk cycles and start inside the selected clock's high phase:
       24.688 ns as the narrowest pulse at a reset.
   * - S-3
     - Bit-clock mux, a reset with aes_bclk stopped high. The reset reopened
       its AND until the 64-cycle window blocked it again at a random point,
       a 0.801 ns runt.
     - high
     - As S-2. The flags that clear the ANDs have no reset and are cleared
       only once their branch is seen closed.
     - The mux simulation, with resets while the selected clock is stopped
       high or low: no violation
   * - S-4
     - scan_mode drives the branch ANDs directly. Changed at random phase, it
       cuts a high phase short on entry and can reopen a functional AND on
       exit: 299 dsp and 99 bit-clock mux violations in seeds 1 to 20, down
       to 0.114 ns.
     - medium
     - None in the logic. scan_mode is a static test input that may change
       only while dsp_rst_n and in_rst_n are asserted and scan_clk is low
       ("ASRC block specification", section Clocks).
     - The mux simulation keeps the rule and passes. Its variant that breaks
       the rule still fails and is kept as a record. ``+test=ahb`` enters and
       leaves scan_mode in reset with scan_clk stopped low.

The review also recomputed the frame arithmetic (432 cycles, 54 a
channel-sample, 16 used), one access a cycle on every coefficient and history
port including phase 31, the NCO fields against the 128-sample history, the
half-band load of 248 of 397 cycles, the latency of 27 of 29 cycles, the
56-bit accumulator, the SRAM read slack, the port budgets and the static drop
with straps fed at both ends, and found them sound.

Review of the clock mux reset scheme
------------------------------------

The reset scheme that followed S-1 to S-3 changed the clock muxes, so it was
reviewed in the same way, against nothing but the requirements, the
specification and the interface. Each case became a directed case of the mux
simulation (``make -f tools/mux.mk mux-sim-review``).

.. list-table::
   :header-rows: 1
   :widths: 7 34 8 31 20

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R3-1
     - A cut AND is never released if its branch reopens before it is seen
       closed: in_rst_n alone with I2S silent, or pll48 stopping low, a
       timeout switch to pll44 and back, then pll48 restarting.
     - high
     - A cut branch holds its request low and is lifted only once it is
       closed; it reopens only after it has seen the lift. The RTL before
       the fix already passed both cases.
     - ``late_source`` and ``restart_after_takeover``: pass before and after
   * - R3-2
     - A reset cleared a gate's enable asynchronously, so the GATE pin could
       change 50 ps before a rising edge (setup of the latch broken); a fixed
       two-cycle clear would instead cut a slow bit clock's high phase.
     - high
     - The enable is driven only by a falling-edge flop of its own clock with
       no reset; a reset drops the request, and an AND is cut only after its
       branch has stood still for the 64-cycle window.
     - ``reset_phase`` with a 0.3 ns setup check on the gates: 54 X outputs
       before, none after
   * - R3-3
     - A PLL that starts long after the reset acts on the old reset and cuts
       the running branch.
     - high
     - Each side counts a reset only on its own synchronized reset, and a
       live side can lift a stale cut of a dead PLL.
     - ``late_pll`` and ``power_up``, and the gate-level runs from random
       starts
   * - R3-4
     - A stopped clock that restarts within a synchronizer delay of the
       window's end leaves a runt (0.372 ns dsp, 0.631 ns bit-clock mux).
     - medium
     - Cannot be excluded in logic. The specification makes it an
       integration rule: a stopped PLL or bit clock restarts only after the
       switch has moved.
     - ``restart_after_cut`` holds the rule; ``mux-probe-restart`` reports
       the runts when it is broken
   * - R3-5
     - The bit-clock switch bound leaves out the crossing paths, each bounded
       to 12 ns, which could add 36 ns (8.27 cycles).
     - low
     - The three crossings of a switch are bounded on their own, the requests
       into the enable flops to 3.5 ns and the enables into their
       synchronizers to 2.0 ns. With the dsp_clk skew and bit-clock
       insertion-delay limits the worst switch is then 649.69 ns, 7.98 cycles
       ("ASRC block specification", section Clocks).
     - Sign-off timing in f48 and f44, where the bounds are path delays. A
       timing run on the routed layout of commit 5c4bbd5 with sign-off's
       extraction at ss: +0.56 ns on the requests and +0.51 ns on the
       enables in both modes, the 12 ns bound kept in shift, and 7.89 cycles
       for the worst switch from the measured paths (run record "Bit-clock
       switch crossings").
   * - R3-6
     - The scan_mode rule had no minimum time after the resets, and a bit
       clock's gate can pass a high phase for up to 488 ns after in_rst_n.
     - low
     - scan_mode changes only at least 1 us after dsp_rst_n, in_rst_n and
       hresetn are all asserted, with scan_clk low. The hclk test mux is
       covered by the same rule.
     - ``scan_after_reset``
   * - R3-7
     - The 6.028 ns limit equals pll48's nominal high phase, so any duty
       error or unequal rise and fall flags every pulse.
     - low
     - The specification states the limit for ideal 50% sources and equal
       rise and fall delays, which the mux simulation uses.
     - The mux simulation's delay model

Closure at the die-area goal
----------------------------

The outline at the die-area goal and the planned dsp_clk tree changed the
floorplan and the clocking, so their plan was worked through the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - C-1
     - At the goal the coefficient row keeps 161.5 um of gaps. With 30 um
       outer gaps the centre channel, which carries the AHB traffic and half
       the R-port data of banks 1 and 2, narrows to 39.6 um.
     - medium
     - The outer banks stand flush with the core's edges, and the three
       channels share the 161.5 um (53.8 um each). The die margin carries the
       wires to the outer banks' side pins.
     - Global route: 361 against 250 to 270 tracks of overflow; sign-off's
       LVS and DRC on the flush floorplan (record "Closure at the die-area
       goal")
   * - C-2
     - A tree whose leaves drive 40 to 54 sinks over 580 um breaks the
       150 ps clock slew limit at the typical corner (319 ps on 546 pins).
     - high
     - Leaves of at most 24 sinks within 150 um.
     - Sign-off's clocks check
   * - C-3
     - The flow's placement estimates and its final SPEF read 0.15 to
       0.19 ns below sign-off's extraction on the tree's long nets, so a tree
       balanced on them lands late and uneven.
     - high
     - The tree pads only up to 3.0 ns on estimates; the ECO pads every early
       leaf to 3.25 ns on parasitics extracted with sign-off's rules (3.2 ns
       until commit f8488c5).
     - Clock table on sign-off's parasitics
   * - C-4
     - The clock gates' registers sit a level deeper than the others, and the
       half-band gate's 32 registers at hb_ram's south-west corner are reached
       only through the gap between hb_ram and hist_ram0.
     - medium
     - Gates hang on hubs of their own and stand at the middle of their
       registers' box, with a buffer beside the gate for each part; the nets
       below the gates keep the default rule, since the wide rule made them
       detour in that gap.
     - Clock table on sign-off's parasitics
   * - C-5
     - The modulator port check held the modulator's clock at 3.3 ns also at
       ff, where every output then fails hold by 1.8 ns.
     - medium
     - At ff the modulator's clock is taken to scale with the corner as our
       own tree does (3.3 ns times our mean arrival at ff over that at ss).
       The chip team has to confirm this.
     - ``make -f tools/checks.mk modulator-port`` (record "Modulator port at
       two corners")
   * - C-6
     - In shift the dsp tree lands 18 ps after f48, so the shift window's top
       is the f48 tree's top, and on the layout of commit c2c82e3 that was
       3.53 ns. The latest leaves hung below clock gates, a level deeper than
       the rest, on hubs at the band's centre: the half-band's gate,
       south-west of the trunk's middle, took its clock up the trunk and back,
       one hub drove nine gates (0.40 pF), and the root drove nine clkinv_16
       inputs (0.47 pF).
     - high
     - Gate hubs stand on the trunk at their gates' height, one for every
       three gates; a south branch from the mux serves the half-band's gate;
       gates stand off macros and their far leaves get parts of their own;
       pads that overshoot go, and nothing stands behind the mux, so the
       latest leaves set the window's top and the ECO's target its floor.
     - Clock table on sign-off's parasitics (record "Closure of the shift
       window")
   * - C-7
     - The ECO's own extraction read the half-band's 1,300 um south branch,
       on the wide rule, at 0.20 pF where sign-off's read 0.11 pF, so the ECO
       padded the half-band's leaves to land 0.19 ns early at sign-off and the
       f48 tree fell to 2.98 ns (run H of that record).
     - high
     - The south branches keep the default rule, on which both extractions
       agree.
     - Clock table on sign-off's parasitics (run I and the whole sign-off)
   * - C-8
     - In shift the bit-clock tree took 0.83 ns of repeater chain, 1.15 ns in
       the bit-clock mux's size-2 cells and a root that drove 0.36 pF, and
       reached 3.55 ns against 3.5 ns.
     - medium
     - The bit-clock mux's cells take size 4 in layout (same function) and the
       tree has two roots, one for each half of its sinks.
     - Clock table on sign-off's parasitics; the routed mux simulation at ss
       and ff on the layout with the larger cells

Base layout of release 1.1
--------------------------

Release 1.1 changes the floorplan, the input side's region, the dsp tree's
hubs and the ECO's hold margin, and adds spare cells, on the frozen netlist.
The plan was worked through the same way, against nothing but the
requirements, the changed specification and the run record "Global routing
overflow"; the cases marked with a run were found in the runs themselves.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - B-1
     - Three equal 53.8 um channels: 149 nets cross the centre one (86 of
       the AHB traffic, 51 of the R ports of banks 1 and 2) against about
       93 met2 and 52 met4 tracks, while the outer ones carry 28 and 30.
       Global routing overflowed by 868 tracks there.
     - medium
     - Outer channels of 36 um, the centre one takes the rest (89.7 um).
     - Global route, runs 1.0 and r1 of that record
   * - B-2
     - The input side's region held only the units' registers, and the
       placer put 361 of their gates and 252 repair cells in the 30 um
       channel west of hb_ram; 194 nets crossed under hb_ram's foot.
     - medium
     - Gates whose nets lead mostly to the units' registers join the region.
     - Global route, run r1
   * - B-3
     - With the gates in their region, the 64.8 um gap under the history
       row overflowed by 130 tracks at hb_ram's north-west corner.
     - medium
     - The history row stands 34.5 um higher (99.3 um gap), and the lane
       band keeps 460 um.
     - Global route, run r2
   * - B-4
     - Column 0's hub drove six parts from the west edge to the north strip,
       and the far ones saw 0.97 ns of slew against 0.75 ns.
     - high
     - Parts beyond 1,500 um from the band's centre hang on a second hub.
       The review showed that this hub drives the same long wire and adds
       38 fF to the trunk; sign-off's electrical check on the rebuilt tree
       decides it.
     - Sign-off's electrical check; clock table
   * - B-5
     - A part that mixed the north strip's capture registers with the ratio
       loop spanned the coefficient row, took a third level and landed
       0.44 ns late; on the next layout a lane-band part did the same. The
       gated registers, a level deeper, then set the top behind gate hubs on
       a root that drove thirteen inputs, and the half-band gate's parts of
       seven leaves after that.
     - high
     - A part that eight parts leave too large is halved beside the others, a
       column hub drives at most seven parts, each group of four gates hangs
       on a branch of its own from the mux, and a gate's part drives at most
       four leaves; with that the shift window's top was still missed by
       16 ps. Then the gates were found to take 3 ns a pF at the slow corner,
       most of it their parts' clkbuf_16 inputs: a gate's light parts take a
       clkbuf_8 and its parts of three leaves or more over 0.14 pF are
       halved. The dsp tree lies 3.12 to 3.39 ns from scan_clk in shift.
     - Clock table on sign-off's parasitics (runs t1 to t10 of the record
       "Global routing overflow")
   * - B-6
     - In shift at ff the ECO read the FIFO's write pointer into its
       synchronizer, from the bit-clock tree into the dsp tree, at +0.08 ns
       of hold where sign-off read -0.02 ns.
     - medium
     - The ECO keeps 0.15 ns of hold on its own timing.
     - Sign-off's slack check
   * - B-7
     - A functional fix after the base layers are made needs gates where it
       lands, or every mask is made again.
     - medium
     - 324 spare cells in 27 clusters at the units where fixes land, inputs
       tied, dont_touch and placed FIRM; no spare flops (a tied clock is an
       unclocked register).
     - ``make cell-kinds``; sign-off's structure, equivalence and LVS checks
       with the spares in place
   * - B-8
     - The outline files still gave 313,946 um2 of cells, from a netlist
       before the freeze; the frozen netlist takes 314,178 um2.
     - low
     - The generated files and the specification give the frozen netlist's
       figure; the die is the goal's either way.
     - ``make outline``
   * - B-9
     - After the floorplan changes global routing still overflows by one or
       two tracks on about twenty gcell edges, with raw tracks free on each:
       along the coefficient row's foot and at hist_ram2's upper corners on
       the layout of commit 780afdc, and under coefficient bank 1's south-east
       corner, where the register port's wires turn into the centre channel,
       on that of commit 72b1167 (20 tracks on 19 edges).
     - low
     - Five more plans did no better (runs r3 to r7). It stays open with its
       figure in ``signoff/pending``; detailed routing, DRC and LVS are
       clean.
     - Global route of the release layout

Release 1.2: AES3 word-clock polarity
-------------------------------------

AES3 receivers mark channel A, which the block numbers 2L on line L, with
lrclk high, and release 1.1 took their data with the I2S polarity. Release 1.2
takes aes_lrclk inverted when INPUT_CTRL.SOURCE is AES3, as a metal-only
change on release 1.1's database (run record "Release 1.2 ECO"). The change
was worked through against the new requirement, the interface, the
specification's input capture and FIFO sections and the RTL of input capture,
the FIFO, the bit-clock mux, the resets and the register access. Four cases
were followed cycle by cycle: a source switch in each direction, in_rst_n
alone in mid-traffic with an access right after it, the frame count across
both, and the bit-clock mux switching under capture.

E-2 and E-3 were confirmed with a bench of input capture alone, in a scratch
copy, which switched the source 4,096 times in each direction at every stop
bit of the old source and every start bit of the new one, and with directed
top-level runs. The scratch bench is not in the repository; the top-level
cases are now part of ``+test=aes_polarity``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - E-1
     - An AES3 receiver that sends channel A with lrclk high, on release
       1.1: channel 2L carries channel B of receiver frame k and channel
       2L + 1 channel A of frame k + 1, and the frame is written when lrclk
       falls, so left and right are swapped and half a frame apart.
     - high
     - aes_lrclk is taken inverted ahead of the lrclk sampling flop, so a
       stored level is always in its own source's polarity. In the layout,
       the inverter that synthesis put behind the word clock's input buffer
       is bypassed; no spare is needed.
     - ``+test=aes_polarity``: each output channel must carry its own input
       tone, all eight the same input instant within 0.05 frames, and
       FRAME_COUNT must step once a frame at the end of the second slot. On
       release 1.1's RTL every AES3 window fails ("FRAME_COUNT steps from
       198 to 199 between the two slots of a frame", "output channel 0
       carries the tone of input channel 1").
   * - E-2
     - I2S stops in its second slot (last sampled level 1) and AES3 starts
       inside its first (level 0). At the second edge of the new bit clock
       ``lrclk_last`` still holds the I2S level, which looks like a falling
       lrclk: ``framed`` is set one edge after the source change cleared it,
       the slot position restarts mid-slot, and the next frame carries
       broken samples in channels 0, 2, 4 and 6 (0xB00064 written as
       0x003400). AES3 to I2S is the same with the levels the other way.
       In automatic mode the restart mutes for 73 to 78 output frames and
       nothing reaches the output. In manual mode nothing is muted, and one
       output frame per such switch is off by up to full scale.
     - medium
     - A source change loads ``lrclk_last`` with 0, as reset does, so the
       second edge can only show a false rising lrclk. This is logic only:
       a spare buffer takes up the registered select, a spare mux compares
       it with the select, and a second mux in front of ``lrclk_last``.
     - ``+test=aes_polarity`` times its switches from the old source's bit
       position: FRAME_COUNT must not step at the new source's first lrclk
       fall, and in manual mode each of 46 output frames after I2S to AES3
       must hold the new source's levels on all eight channels or on none.
       On the polarity change alone: "output frame 36 channel 0 is 919a1d in
       a frame of the new source, sent 399999". The input capture bench
       failed 992 of 1,024 switches of this kind in each direction, and
       passed all 8,192 with the fix.
   * - E-3
     - The old source's last sampled edge is the first bit after its lrclk
       fall (1 switch in 64). The fall is seen at the first edge of the new
       clock, ``framed`` is still 1, and the old source's last frame is
       written there, off the new source's frame grid. That count starts
       the loop's rate measurement, whose eight intervals then span eight
       to nine frames, so the starting ratio is up to 11% low.
     - low
     - The frame write at the first edge after a source change is held off
       by the same comparison: a spare inverter and NOR gate hold
       ``framed`` low for its loads there, and a spare buffer drives the
       FIFO's write enables. The frame belongs to the old source, which the
       restart discards anyway.
     - ``+test=aes_polarity``: after a switch that stops the old source on
       the bit after its lrclk fall, RATIO_NOW read after the next NCO load
       must lie within 1% of 4 fin/fout. On the polarity change alone it was
       5.0% low (I2S to AES3) and 6.4% low (AES3 to I2S).
   * - E-4
     - INPUT_CTRL written with AES3 in the first hclk cycle after in_rst_n
       rises, the natural step since in_rst_n returns the source to I2S. The
       interface promised ERROR only while in_rst_n is asserted; the slave
       refuses INPUT_CTRL until BUS_STATUS.IN_RESET clears, up to three hclk
       cycles after the release, and a bench written from the interface would
       expect the write to be taken.
     - low
     - No change to the RTL. The interface's table of requests that meet
       gives the outcome, and the same for dsp_rst_n, and the outcome of a
       read of another dsp-side register during in_rst_n.
     - ``+test=aes_polarity`` and ``+test=resets`` write INPUT_CTRL in the
       first cycle after in_rst_n; the response may be either, and its
       effect must match it. The read values during in_rst_n (FRAME_COUNT
       0, STATUS restart bits) rest on reasoning and are not checked by the
       bench.
   * - E-5
     - While writing ``+test=aes_polarity``: the bench's source model reset
       its tone settings at time zero after the test had set them, so
       ``+test=workload``, ``+test=switches`` and the first two windows of
       ``+test=resets`` sent silence, and the tone check passed on zeros.
       The power figure of release 1.1 comes from that silent workload.
     - medium
     - The source model sets its tone settings where they are declared, and
       the tone check fails on a channel that was sent no tone. Release 1.1's
       bench (``tb/``) stays as it was; the fix is in the ECO's patch.
     - The tone check on the old source model stops at "I2S in F48: no tone
       was sent on channel 0". With real tones ``+test=resets`` and
       ``+test=switches`` fail on release 1.1's RTL in their AES3 windows.
   * - E-6
     - The top-level bench does not run in the four-state simulator: every
       run stops at 2,963 ns with "dsp clock mux shows branch 0, expected
       1", since the clock gates' enables have no reset and stay unknown.
       From a random two-state start it stops at 72 ns with "mod_valid is
       high during dsp_rst_n".
     - low
     - No change to the RTL, because no reset of the gate enables is both
       safe and of use. A clear at the branch clock's own falling edge is
       safe, but the request is already low whenever the branch's reset is
       asserted, and it never acts on a clock that does not run. An
       asynchronous clear can reach the gate latch just before a rising edge
       (R3-2), and on a clock stopped high it shows the branch closed while
       the latch still passes the level, so the reset lifts the cut and the
       level returns at the output. The stop comes from pll44, which the
       bench leaves off in every test but resets: the enable, cut and
       release bits of the pll44 half never see an edge and stay unknown,
       and reach the pll48 half through its synchronizers. In silicon they
       hold a value, and the pll48 half lifts a stale cut after its window
       (R3-3). The second symptom (a random two-state start of the whole
       design stops at 72 ns on mod_valid) was not looked into.
     - In a copy of the RTL with the enables cleared asynchronously,
       ``reset_phase`` gave 60 unknown outputs and 54 gate setup
       violations, and without the setup check 97 of seeds 1 to 100 of
       ``mux-sim-scan-in-reset`` failed, on branches stopped high in a
       reset. Clearing the cut and release bits as well let
       ``+test=workload`` pass in four states but failed the same runs. With
       both mux modules started from random two-state values every test of
       the bench passes in four states, three draws each, a run that is not
       a make target (run record "Reset of the clock mux gate enables").
   * - E-7
     - With E-3 mended, the retimed AES select reaches the FIFO's write side
       through the frame write. The constraints' aes_select exception, a
       12 ns bound from the select's block bit into the input bit-clock
       domains, then covers 989 endpoints in f48 and f44 where its reason
       names 199 (line samples, shift registers and framing flops), and
       its shift counterpart 1,003 where it names 213.
     - low
     - The exception holds for the new endpoints for the same reason: the
       select changes only while the input bit clock stands still. The
       paths meet the bound (+0.865 ns at ss). Closed by the constraints of
       commit bd024c9, whose reason for aes_select names the sample FIFO's
       write side, with count bounds of 989 and, in shift, 1,003.
     - ``make -f tools/checks.mk exception-counts`` on release 1.2's
       database with the constraints of commit bd024c9 passes, with 989
       endpoints in f48 and f44 and 1,003 in shift (specification, section
       Timing exceptions). On the ECO's database with release 1.1's
       constraints it failed on both groups. On release 2.0's database
       (layout of commit d2872e2, parasitics of run release_2_0_record) it
       passes with the same 989 and 1,003 endpoints
       (``runs/exception_counts.rst``).

Cases that work out:

- The frame count across in_rst_n alone restarts at 0 on both sides of the
  FIFO together with the history index and the loop, and no frame is written
  before the read side runs. Across a source switch the FIFO is not
  restarted, so F and the history index run on, and the restarted loop loads
  its phase from the running count.
- dsp_rst_n alone with AES3 kept: capture comes out of reset with both lrclk
  levels 0, which after the inversion is channel 2L, so only a false rising
  lrclk is possible, as after in_rst_n.
- The bit-clock mux changes ``aes`` only while the input bit clock is
  stopped, half a bit period before the first edge of the new branch, so
  every capture edge sees the select of the clock that it comes from. The
  first edge of the new source is the only mixed one; it is where E-2 and
  E-3 start.

Release 2.0: clock gates on the SRAM ports
------------------------------------------

The SRAMs' typical view charges each port 13.81 pJ (512x32) or 9.59 pJ
(256x32) on every edge of its clock, whether the port is selected or not. In
release 1.2's sign-off power check (configuration asrc_aes_polarity, 102.07 mW
at tt in f48 with ``+test=workload``) that made 35.88 mW. Release 2.0 puts a
clock gate (sdlclkp_4 through the clock_gate wrapper, with scan_en on SCE) in
front of each of the 18 port clocks, enabled by the port's own enable, and
moves each gate beside its pin at the end of that port's branch of the dsp tree.

The plan "Release 2.0 power recovery", its changes to the SRAM wrappers and
their callers, and its changes to ``flow/clock_tree.tcl`` and
``flow/clock_trim.tcl`` were worked through against the RTL of commit
83038fb, the specification (sections Clocks, Resets, Memories and Clock
trees), the interface, and the kit's views: the macros' behavioural model,
typical Liberty and netlist, and the gate's ss_100C_1v60 Liberty. Nothing was
simulated, synthesized or laid out for this review. Delays are Liberty
look-ups at ss before the 5% derate, with 0.18 fF and 0.16 ohm per micron of
wire and the port positions of the floorplan in the specification, so they are
estimates. Release 1.2's arrivals come from its clock table (3.10 to 3.37 ns
in f48, 3.12 to 3.39 ns in shift) and, for the SRAM pins, from the plan (3.14
to 3.34 ns).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - P-1
     - Every SRAM branch gains the gate as a stage. On the floorplan of the
       specification 16 of the 18 ports lie over 700 um from the SRAM hub.
       Their two clkinv_16 stay and the gate follows the second, so the gate
       replaces nothing there. Its CLK to GCLK delay is 0.31 to 0.34 ns at ss
       into the pin's 6.9 fF, and the port lands 0.30 to 0.34 ns later. The
       two near ports (coef_ram2's RW port at about 320 um, hist_ram1's R port
       at about 410 um) trade two clkinv_8 for a clkbuf_8 and the gate, and
       land about 0.42 ns later. The SRAM pins move from 3.14 to 3.34 ns to
       about 3.44 to 3.76 ns in f48. The latest lands at 3.64 ns or later
       against 3.6, up to 0.66 ns after the earliest registers. In shift,
       where the tree lands about 20 ps later, every port that landed after
       3.18 ns in f48 passes 3.5 ns. The balancing only pads early groups, so
       it cannot bring a late port back.
     - high
     - None in the plan. Taking one stage out of each far branch (a clkbuf_16
       hub and one clkinv_16 driving the whole wire to the gate) still leaves
       the ports about 0.17 ns later than in release 1.2 by the same
       estimate, so the SRAM hubs must be fed earlier as well. The fix taken
       after the first layout: each SRAM branch is one clkbuf_16, driven by
       its half's SRAM hub and standing at the middle of that half of the
       core on the hub's line, which drives the wire straight to the gate
       beside the pin. The balancing step ends a branch at a gate that drives
       a macro, so early branches get pads in front of the gate. Hold into
       the macros' input pins at ff also loses the gate's delay there, which
       the flow's hold repair has to take up.
     - Confirmed by the first layout with the gates (run gates_1): SRAM pins
       landed at up to 3.63 ns at ss, and our clock table put dsp_clk
       outside the window in f48, f44 and shift (3.131 to 3.632 ns in f48,
       3.147 to 3.648 ns in shift). On the fourth layout (run gates_4), with
       the fix, it gave dsp_clk 3.05 to 3.37 ns in f48, 3.07 to 3.39 ns in
       f44 and 3.07 to 3.39 ns from scan_clk in shift, with every SRAM pin
       inside. Sign-off's hold check at ff follows in release 2.0's sign-off
       run.
   * - P-2
     - dsp_rst_n asserted while slot_cycle is 16 to 53, at a phase where its
       clear reaches the coefficient banks' gates 0.21 to 0.49 ns (the
       gate's setup at ss) before the last rising edge that the dsp clock mux
       still passes. slot_cycle returns to 0, so coef_rw_en and coef_r_en of
       all four banks rise inside the latch's setup window. A latch that
       closes on the changing enable can start GCLK late, and clk0 and clk1
       get a pulse shorter than the macro's 0.978 ns minimum while csb falls
       and the address changes. This is the case of R3-2 at the SRAM gates.
       In release 1.2 the same reset broke only the setup of csb and the
       address, the pulse stayed whole, and the macro's registered select had
       half a period to settle before its wordline opened. Either reset clears
       the half-band's enables (issue_rw_en, issue_r_en, hist_we) the same
       way.
     - low
     - None in the logic while four lanes are built. After dsp_rst_n software
       reloads the table or reads it back before it sets TABLE_VALID ("ASRC
       block integration notes", section Reset sequencing). in_rst_n moves no
       coefficient bank's enable, and the half-band's memories and the
       history banks feed an output that stays muted until the loop has
       locked again. The specification's Resets section names the SRAM
       gates as the exception to its rule that no reset reaches a gate's
       enable, and gives this reason. With two lanes in_rst_n also clears
       the phase, which moves coef_r_en of banks 0 and 2 at phase 31, and
       that build would need the table checked after in_rst_n as well.
     - The gate-level run ``make -f tools/mux.mk sram-gate-reset``, part of
       ``make signoff``, on the routed netlist at ss and ff with sign-off's
       parasitics (run record "SRAM port gates under dsp_rst_n") asserts
       dsp_rst_n at 242 phases 50 ps apart in every value of slot_cycle,
       13,068 steps a corner. On release 3.0's layout (run
       release_3_0_record) the coefficient banks' gates are flagged in every
       slot from 16 to 53 and in none from 0 to 15, at 16 or 17 of the 242
       phases at ss and at 8 at ff, always at the one rising edge that the
       mux still passes; on release 2.0's layout the same held at 15 and 5
       or 6 phases. The gate model turns a flagged pulse unknown, so the run
       does not give the width of a cut pulse. Every pulse it measured at a
       macro clock pin was a whole clock phase, 5.568 ns or more. The
       top-level bench was not changed. After dsp_rst_n alone,
       ``+test=resets`` reads back COEF[0] to COEF[3] and COEF[2044] to
       COEF[2047] against its own copy, expects zeros once PORT_EN is set
       without TABLE_VALID, and checks the tones after it sets TABLE_VALID
       and the loop locks again. After the two windows that assert both
       resets it sets TABLE_VALID without a read-back. A cut pulse would
       select address 0 on the RW port and address 1 on the R port of every
       bank (COEF[0], [1], [32], [33], [64], [65], [96] and [97]), and of
       these the read-back covers only bank 0's two.

Cases that work out:

- Power. With both edges at 82.944 MHz the 18 ports draw 35.63 mW ungated,
  and the plan's port fractions leave 8.21 mW, a saving of 27.4 mW. The
  gates' own clock inputs add about 0.06 mW at tt, so the workload power
  would fall to about 74.7 mW against the goal of 88.9 mW. This rests on the
  typical view, which charges every edge the same whatever csb is, so it is an
  estimate.
- Enable timing. A sdlclkp_4 needs its GATE 0.21 to 0.49 ns before CLK at ss
  (clock slews up to 0.36 ns, enable slews up to 0.2 ns), against 0.103 ns at
  a macro's csb, and its CLK comes 0.31 to 0.36 ns ahead of the pin it drives.
  With the gate's clock at release 1.2's earliest pin arrival, 3.14 ns, an
  enable must arrive by 12.056 + 3.14 - 0.49 - 0.362 = 14.34 ns in f48. The
  enables are flops (issue_rw_en, issue_r_en, hist_we) or a few gates behind
  flops (coef_rw_en from slot_cycle, coef_req, coef_index and the access
  flags, coef_r_en and hist_r_en from slot_cycle, the step tags and the
  phase), launched at 3.10 to 3.37 ns, which leaves about 11 ns for
  clock-to-output, logic and wire. The gate's hold requirement is -0.06 to
  -0.43 ns, no larger than the macro's -0.056 ns. A fix of P-1 that brings
  the gates' clocks earlier by their own delay still leaves over 10 ns.
- Read data. A gated macro gets no edge in an idle cycle, so the behavioural
  model no longer turns its output unknown one time unit after every rising
  edge and holds the last read instead. Every consumer takes the wrapper's
  register in the cycle after the access: the pre-add, y1_even_sample and
  hist_wdata in the half-band unit, entry and next_entry at stage 2 and the
  lane samples at stage 5 in the polyphase unit, and resp_rdata from
  coef_rdata at access_read for a table read. A write goes on an enabled
  edge, and the model writes on the falling edge that follows it, as before.
  The gates therefore only turn unknown values into stale ones in cycles that
  nothing reads. Note that a consumer that read a cycle late would then no
  longer show unknown values in the bench.
- Throughput. The gates change no enable and no cycle, so the workload keeps
  16 cycles a channel-sample and 27 cycles of latency, which
  ``+test=workload`` and ``+test=ahb`` check through PERF.
- Scan. In shift scan_en holds SCE high, so every gate passes scan_clk and the
  macros see what they saw in release 1.2: a clock every cycle, with select,
  write enable and address from the chains, so their contents are lost in
  shift as before. In capture each gate follows its port's functional enable,
  and an edge it withholds would only have been an unselected one. The new
  SCE pins take scan_en as the register gates do, and the latch takes it only
  while the clock is low.
- Clock switches. The dsp clock mux parks dsp_clk low between PLLs. The gate
  latches stay open while the clock is low, and no enable changes without a
  dsp_clk edge, so the first edge of the new PLL meets a settled enable. A PLL
  stopped high holds an enabled port's clock high until the 64-cycle cut, the
  same long high phase that every port saw in release 1.2. The move to
  scan_clk is made in reset with the clocks stopped, as the specification
  requires.
- hresetn alone during a table access. The request already on the handshake
  stays with the dsp side, and coef_rw_en depends only on dsp-side flops, so
  the access is issued and answered as in release 1.2.
- Four-state simulation. After reset every new enable is known: the
  half-band's come from flops with reset, coef_rw_en and coef_r_en from
  slot_cycle, coef_req, coef_index and the phase, which the resets clear, and
  hist_r_en from the step tags and the phase. Until dsp_clk has fallen once in
  reset, the gate latches and their clocks are unknown, and an unknown GCLK
  gives the model an edge with an unknown select, on which it neither reads
  nor writes, as an unknown csb did in release 1.2. The specification already
  asks the first reset to last until every running clock has fallen once.
- Equivalence. The gate is in the RTL through the clock_gate wrapper, so the
  reference and the netlist of the equivalence check hold the same cell in
  front of every macro clock pin, compared at the macros' pins with scan_en
  held at 0. Gate-level simulation uses the kit's model of the same cell, and
  the clock table walks through clock gates to the macro pins as it does for
  the register gates.
- Layout scripts. The detach step finds the gate on each macro pin's net and
  stops with an error where there is none, the gate nets are kept from the
  tree builder, and the balancing takes each branch's last tree cell as a
  group whose sink, found through the gate, is the macro pin. The gate is put
  at the pin's centre, inside the macro, and the tree step's detailed
  placement moves it to the nearest free site, as it moved release 1.2's
  inverters beside the pins.
- A port whose gate closes after an access keeps its last row selected until
  its next edge, because the kit's netlist of the macro drives the wordline
  from the low clock and the select registered at the rising edge. In release
  1.2 the next idle edge deselected it, but every reset and clock switch,
  which stop dsp_clk low, left a port in the same state. No view of the
  macro describes this, and we found no failing case.

Floorplan of release 3.0
------------------------

Release 3.0 puts the same netlist into a die a fifth smaller, with the macros
in two rows and new channels. Its floorplan, spare cells, clock trees, port
budgets and power grid in the specification were worked through against the
requirements, the macro placement, outline and pin scripts, the sign-off
limits and goals, release 2.0's congestion picture and its channel net count.
Nothing was laid out, routed or simulated for this review. Pin positions come
from the SRAM LEFs transformed by each macro's placement, tracks from the
kit's track definition (met3 at 0.34 + 0.68k um, met4 at 0.46 + 0.92k um from
the die origin), and cell delays and areas from the kit's Liberty and LEF.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run
   * - F3-1
     - The requirements start the outline at 46% utilization, and no target
       may be relaxed. At the die-area goal of 4,591,000 um2, cells
       (314,756 um2), taps (36,603 um2) and macros (2,185,543 um2) fill
       57.5% of the 4,413,578 um2 core. At 46% the core would need
       5,515,000 um2, a 1.5:1 die of about 2,926 x 1,951 um (5.71 mm2), 24%
       over the goal. The two targets cannot both hold, and the plan keeps
       the goal without saying which limit gives way.
     - high
     - The die-area goal stands, since taking a fifth off the die is what
       release 3.0 is for, and the floorplan check holds the placed design
       to the 57.5% that the goal gives. The requirements' starting
       utilization of 46% is not met, and it stands in ``signoff/pending``
       (``starting_utilization``) with that figure.
     - The floorplan check on the placed design (57.5% within 1 point);
       sign-off's ``die_area_um2`` goal; the pending row
   * - F3-2
     - The rule that every macro's top edge lies 0.8 um above a multiple of
       6.9 um does not fix where met3 tracks cross the side pins, because
       6.9 um is 10 met3 pitches plus 0.1 um. As placed, every met3 side pin
       of hist_ram2 and hist_ram3 (Y = 79.4 um, 13 pins each) misses the
       nearest met3 track by 0.12 um, and every one of hb_ram (Y = 722.76 um,
       16 pins) by 0.04 um. These include hb_ram's addr1[2..6] at its
       south-east corner, its ten west pins and hist_ram2's nine west pins in
       the die margin, and hist_ram3's addr1[1..3] at the middle channel's
       south mouth. The router must reach all 42 pins with off-track met3
       stubs, each of which blocks two tracks at a side or corner. The other
       six macros have a track 0.30 um above each pin's lower edge.
     - medium
     - Move hist_ram2 and hist_ram3 up 13.8 um and hb_ram up 6.9 um, which
       keeps the 6.9 um rule and puts a track 0.30 um (history banks) or
       0.32 um (hb_ram) above each pin's lower edge, inside its 0.38 um. The
       south channel under the history banks grows to 74.2 um, the input
       band shrinks to 239.0 um and the gap under the north row to 120.0 um.
       The floorplan script then takes the offset from the LEF and the
       tracks instead of a fixed rule.

       Done: ``flow/floorplan.py`` reads the side pins from the LEF and
       moves each macro away from the core's edge in 6.9 um steps until a
       met3 track crosses every side pin at least 0.05 um inside it.
       hist_ram2 and hist_ram3 moved up 13.8 um. hb_ram, which the input
       region's clearance had already moved, stands at 743.46 um.
     - Global route of run A5 of the run record "Floorplan of release 3.0",
       the first after the move (3 tracks, 1 after repair); the router's
       DRC and sign-off's DRC on the release layout. The floorplan check does
       not test the side pins against the tracks.
   * - F3-3
     - The floorplan repeats release 2.0's overflow corner, where many of a
       narrow channel's wires turn into the band beside met3 side pins. At
       coef_ram0's south-east corner (the 90.16 um channel's band mouth) the
       R0 512x32 macro has exactly 2.0's coef_ram1 pins, addr1[2..6] on the
       channel side 68.0 to 97.0 um above the band and addr1[7,8] on the band
       edge 66 um from the corner, with coef_ram1's csb0, clk0 and web0
       40.1 to 50.0 um up the other side. Under coef_ram0's south-west corner
       the register port (86 nets in 2.0) comes down the middle channel and
       turns, with coef_ram0's csb0, clk0 and web0 40.1 to 50.0 um up and
       hist_ram1's csb1 15.0 um up the opposite side. The lower mouth is its
       mirror (coef_ram2's controls 40.5 to 50.0 um down, hist_ram3's csb1
       15.3 um down) and takes the trunk. At hb_ram's south-east corner, where
       addr1[2..6] sit 68.0 to 97.0 um up, the FIFO's 192-bit frame and
       hb_ram's 70 south-edge RW pins turn north out of the input band.
       The middle channel is 116.38 um wide and so gets no soft blockage,
       although the 140 nets that size it were counted in 2.0's 89.7 um
       channel, which had one, so logic placed in it adds to every turn.
     - medium
     - Keep the middle channel under a soft blockage, except for the dsp
       clock mux's place at the south edge. Keep the first 20 um of band
       beside each of these five corners free of cells, and place the
       register block so that the register port turns under the middle of
       coef_ram0 rather than at its corner.

       Done, at every band-side corner of the row banks and both east
       corners of hb_ram, and by moving the AHB pins over the coefficient
       channel. Global routing went from 25 tracks (run A2, under
       coef_ram0's south-west corner and at hb_ram's south-east corner) to 8
       (run A3), all at hb_ram's south-east corner, where the input region
       then stopped 60 um short (run A4, 1 track).
     - Global route of runs A2 to A5 of the run record "Floorplan of release
       3.0", with the overflowed gcells listed and the congestion pictures.
       The floorplan check holds the placed design to every channel and
       corner blockage, and fails without the middle channel's blockages or
       hb_ram's south-east corner blockage.
   * - F3-4
     - The orientation table puts the read address (addr1) of hist_ram0 and
       hist_ram1 on the band side, and the text moves it only for the
       mirrored banks, by 300 um. In MX, addr1[4..7] lie on the north edge
       63.6 um from the channel, addr1[1..3] on the east side 68.0 to 83.3 um
       below the north edge, and only addr1[0], csb1 and clk1 face the band.
       The wires run 397.5 um up the channel and then along the north
       channel. The R0 banks of the south row do the same toward the south
       channel (addr1[4..7] on the south edge, addr1[1..3] 68.0 to 83.3 um
       above it), so all four read addresses run the full height of a
       channel.
     - low
     - Correct the table and text. The count is nine nets a bank, which the
       channel widths hold (see below). Done in the specification.
     - ``make channel-nets`` on the first 3.0 routed DEF
   * - F3-5
     - The spare clusters take 27 x 90.09 = 2,432 um2, which is 0.055% of
       release 3.0's core, not the 0.04% of release 2.0's.
     - low
     - Correct the figure. Done in the specification.
     - ``make cell-kinds`` on the 3.0 database

Cases that work out:

- Outline. The die, core, fill (57.48%), channel widths (51.52 + 116.38 +
  90.16 = 258.06 um), lane band (749.56 um), gaps over and under hb_ram
  (126.9 and 245.86 um) and edge channels (63.5, 60.36 and 62.02 um) agree
  with ``flow/macro_placement.tcl`` and ``flow/outline.mk``. The met4 pins
  on the macros' long edges sit on a 0.68 um grid against a 0.92 um track
  pitch, so about 60% of them are off track in any placement, as in 2.0.
- Channels. Each upper 51.52 um channel carries the history write bus (24
  data, 8 address, 4 mask), two selects, two write enables, two gated clocks
  and one bank's read address, about 50 nets against 112 met2 and 56 met4
  tracks (30%, against 37% in 2.0's 35.88 um channels). The middle channel
  carries the register port (86), hist_ram1's read address (9), at most
  coef_ram0's 24 read-data bits and a few clocks, about 125 nets against 253
  and 126 tracks (33%, against 48% in 2.0). The 90.16 um channel carries
  coef_ram1's read data and at most coef_ram0's, with their addresses and
  selects, about 55 nets against 196 and 98 tracks. The history read data
  (4 x 24) reach the lanes across the band's 749.56 um west side, which has
  about 1,100 met3 tracks, and cross no narrow channel. Of the R ports' reads
  at phase 31, banks 1 and 3 serve a lane in their own row, and banks 0 and
  2 cross the band diagonally in the transport cycle.
- Power grid. A 2,584 um met5 strap has 46.0 ohm, and with 62 straps a rail
  fed at both ends the straps drop 3.9 mV at 75 mW (54 mV allowed). With the
  pitch kept and the aspect ratio at 1.5:1, the drop per strap does not
  change with die size.
- dsp_clk window. The trunk shortens from 1,190 to about 1,060 um, and the
  hub and part wires by about 11%, so the early leaves land roughly 0.1 ns
  earlier, which resized or added pads take up. A clkbuf_2-size pad into a
  leaf's clkbuf_16 input draws about 4 uW at tt in f48, so the goal's
  1.2 mW covers some 300 of them. No failing case was found. The figure
  rests on the layout.
- Hold at ff. Per the Liberty at 20 fF, a clkdlybuf4s50_1 runs 2.39 times
  faster at ff than at ss, a clkdlybuf4s25_1 2.61 times and a clkbuf_16 2.34
  times. A leaf padded by 0.9 ns therefore lands at most about 40 ps earlier at
  ff than an unpadded leaf with the same arrival at ss. No failing path was
  shown against the 0.10 ns goal and the 50 ps uncertainty.
- Modulator port. At the top of the window an output keeps
  12.056 + 3.3 - 7.8 - 0.362 - 3.6 = 3.59 ns in F48, and mod_ready keeps the
  same at the bottom (3.0 ns). The 29 pins have 279.9 um of the east edge,
  all beside the lane band.
- Scan. The scan ports share 300 um of the south edge with the clock pins.
  About 16 chain-end wires, scan_en and scan_mode use the lower middle
  channel. The rule that no chain ends on a synchronizer's first stage
  belongs to the stitcher, and no case against it was found.
