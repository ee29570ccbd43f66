SRAM port gates under dsp_rst_n
===============================

Release 2.0 puts a clock gate (sdlclkp_4) in front of every SRAM port clock.
The enables of the coefficient banks, coef_rw_en and coef_r_en, are decoded
from the frame timer, the polyphase step tags and the bus access flags, all
of which dsp_rst_n clears asynchronously. Design review P-2 found that
dsp_rst_n asserted while slot_cycle is 16 to 53 raises the enables of all four
banks at once, and that at some phases the new enable reaches a gate inside
its setup window ahead of the last rising edge that the dsp clock mux still
passes. We ran that case on the routed netlist of release 2.0 at ss and ff,
with the layout's SDF and the kit's timing checks on the clock gates.

The gates are flagged as the review said, in every slot from 16 to 53 and in
no slot from 0 to 15, at 15 of the 242 phases of a period at ss and at 5 or 6
at ff. A flagged gate's output turns unknown for that one high phase, so the
simulation cannot tell how wide the pulse at the macro would be. Every pulse
that it could measure was a whole clock phase, 5.545 ns or more, against the
macro's minimum of 0.978 ns.

Testbench
---------

``tb/sram_gate_reset_tb.sv`` instantiates the whole routed netlist and drives
its ports as below.

==================  =============================================================
Input               Drive
==================  =============================================================
pll48_clk           12.056 ns, selected, since dsp_rst_n clears CLOCK_CTRL.FAMILY
pll44_clk           13.122 ns, running and asynchronous
hclk                20 ns, no transfer
in_rst_n, hresetn   released after the first reset of 2 us
bit clocks          stopped low, with no input data
scan_mode, scan_en  low
dsp_rst_n           asserted once a step, held for 16 pll48_clk periods
==================  =============================================================

For each value S of slot_cycle from 0 to 53 the bench runs 242 steps. In each
step it releases dsp_rst_n, waits until slot_cycle has settled at S - 1, and
takes the next rising edge at the clock pin of coef_ram[0]'s RW gate as the
reference, which is the edge that loads S. It asserts dsp_rst_n k times 50 ps
after that edge (k = 0 to 241, so up to 12.05 ns) and holds it for 16 periods.
We take the reference at a gate and not at slot_cycle itself, because at ss
the six bits of slot_cycle change at different times, and passing codes were
still seen 1.45 ns after the edge, so the offsets would move with the code.
Each corner ran 13,068 steps.

For every one of the 18 SRAM ports the bench records in each step the enable
before and after the reset, whether it moved, every failed timing check of the
gate cell (its notifier), and each high and low pulse at the macro's clk0 or
clk1 between two known levels. A pulse through an unknown level is counted
without a width. The bench fails on a pulse shorter than the macro's minimum
pulse width, which the make target reads from the macros' Liberty (0.978 ns
for the 512x32 macros and 0.8955 ns for the 256x32). That Liberty is typical
only, so both limits are estimates. ``scripts/sram_gate_summary.py`` then
fails on a missing step or an unread line, on a bench error, and on a
coefficient port flagged in a step where the reset did not move its enable.

Netlist and SDF
---------------

We simulated the whole routed netlist (36,005 cells and the nine macro models)
instead of cutting it as for the clock mux runs. The path that matters runs
from the dsp_rst_n port through the reset synchronizer and its scan bypass to
the frame timer, the step tags and the access flags, and the frame timer must
count to reach each slot. coef_r_en also depends on the NCO phase, so a cut
would have to keep most of the dsp core's registers or replace them with
bench drivers. The simulator runs the whole netlist at about 55 us of
simulated time a second in this state, so a corner (7.5 ms) takes a little
over two minutes.

The SDF is the one the routed mux runs use, written from the routed database
with sign-off's parasitics of the corner. ``scripts/gate_checks_sdf.py`` keeps
the checks of the 38 clock gates and the nine macros (1,382 checks) and sets
the other 80,076 to zero. Otherwise the synchronizer flops of the dsp clock mux
would turn unknown on their crossings and stop dsp_clk. Every cell took its SDF
entry, and the only wires left unresolved are the 99 into antenna diodes,
whose model has no input. The macros' own checks are reported by the
simulator but do not change the macro model's state.

The clock gates' windows come from the SDF. At ss the coefficient gates need
their enable 0.256 to 0.320 ns before CLK and allow a hold of -0.105 to
-0.166 ns, so each gate can be hit only within about 0.15 ns. At ff the
window is 0.094 to 0.112 ns of setup less 0.034 to 0.044 ns, about 0.06 ns.

Results
-------

Offsets are from the reference edge, and the flagged edge is the gate's next
rising edge, counted from the fall of dsp_rst_n.

=========================================  =========================  =========================
Figure                                     ss_100C_1v60               ff_n40C_1v95
=========================================  =========================  =========================
steps                                      13,068                     13,068
dsp_rst_n to the coefficient enables       6.80 to 8.19 ns            2.36 to 2.78 ns
steps after which the mux passes one more  12,528                     8,586
rising edge
slots with a coefficient gate flagged      16 to 53                   16 to 53
flagged phases in each such slot           15 (14 in slots 32-47)     5 (6 in slots 32-47)
offsets flagged                            3.80-4.05 and 4.35-4.75    9.25-9.30 and 9.45-9.55
                                           ns                         ns
flagged phases per coefficient gate        3                          1 or 2
and slot
flagged edge after dsp_rst_n               7.26 to 8.30 ns            2.46 to 2.83 ns
unknown pulses at the coefficient macros   912                        352
narrowest high pulse measured              6.405 ns                   6.169 ns
narrowest low pulse measured               5.545 ns                   5.848 ns
pulses under the macro's minimum           none                       none
=========================================  =========================  =========================

Every flagged step came at the one rising edge that the mux still passed
after the reset. Where the reset came within 0.45 ns (ss) or 4.10 ns (ff)
after the reference edge the mux passed none, and nothing was flagged. At
ss a random assertion while slot_cycle is 16 to 53 hits at least one
coefficient gate with a chance of 15 in 242, or 6%, and at ff of 2%. Each
measured high pulse at a port had the same width in every step, to the
picosecond, so every pulse that the models could produce was a whole phase
of the clock at that pin.

These lines of the bench show one flagged stretch at ss in slot 20, shortened
to the offset and the flagged gates, each with its flagged edge after
dsp_rst_n:

.. code-block:: none

   offset=4.300 flagged=-
   offset=4.350 flagged=coef_ram[3].rw@7.760
   offset=4.450 flagged=coef_ram[0].r@7.722,coef_ram[3].rw@7.660
   offset=4.550 flagged=coef_ram[0].r@7.622,coef_ram[1].r@7.606,coef_ram[2].rw@7.506
   offset=4.650 flagged=coef_ram[0].rw@7.406,coef_ram[1].rw@7.445,coef_ram[2].rw@7.406
   offset=4.750 flagged=coef_ram[0].rw@7.306
   offset=4.800 flagged=-

The reset also reaches other gates:

- In slots 3 to 18 it clears the history read enables (hist_r_en), and each
  history bank's R gate is flagged at one phase of each of 16 slots at ss
  (64 in all), and those of banks 0 and 1 at ff (32).
- The register clock gates of the MAC lanes, the interpolators and the lane
  sum are flagged 215 times at ss and 81 at ff. Their registers hold no valid
  data after the reset.
- The macros' own setup checks on the pins that clk0 and clk1 sample failed
  359 times at ss and 341 at ff. The simulator only reports them.
- The half-band macro's ports and the history RW ports never moved, since no
  input arrived.

Cause
-----

The reset's way to the enables is long. An unconstrained path report of the
routed database with sign-off's ss parasitics, run by hand and not part of
the target, gives the path from the dsp_rst_n port to the GATE pin of
coef_ram[0]'s RW gate as 8.09 ns. Of that, 1.73 ns is the input buffers and
the asynchronous clear of the synchronizer's second stage, 2.69 ns its scan
bypass mux and a chain of buffers to the reset pin of access_read, and
3.67 ns that flop and the enable decode. The simulated 6.80 to 8.19 ns agree
with it. To hit a gate, dsp_rst_n must therefore fall about 7.3 to 8.3 ns (ss)
or 2.5 to 2.8 ns (ff) before the gate's edge. Each gate's own window is
0.15 ns at ss, narrower than the review's 0.21 to 0.49 ns, because the gate's
hold limit is negative.

Nothing was changed. P-2 stands as reviewed, and software reloads or reads
back the coefficient table after dsp_rst_n before it sets TABLE_VALID.

Bad input
---------

``make -f tools/mux.mk sram-gate-reset-case`` runs four steps at ss in slot 20
with the SDF entry of coef_ram[1]'s R gate replaced from
``tests/cases/sram_gate_short_pulse.txt`` (a rise of 5.8 ns and a fall of 0).
The macro's clk1 then gets a high pulse of 0.617 ns in every cycle, and the
target passes only because the bench fails and names it::

   BENCH ERROR coef_ram[1].r: high pulse of 0.617 ns at 2547.159 ns, under the macro's 0.9780 ns

What was not run
----------------

- The kit's gate model has no delay inside, so a failed check gives an
  unknown high phase and never a late or short one. Our pulse check can only
  fail on a pulse that the cell delays themselves make short, as in the bad
  input. Whether a gate that closes on a changing enable starts GCLK late
  enough to cut the pulse under 0.978 ns is not measured here. That needs a
  transistor-level simulation of the gate.
- With no input, the half-band's enables and hist_we never moved, and no bus
  access was in flight, so the RW ports' bus path and the reset during a table
  access were not exercised.
- F44 and shift were not run, nor a PLL stopped during the reset. dsp_rst_n
  was released at one distance (16 periods) from its assertion.
- The flops' timing checks were off, so the setup of the registers behind the
  clear and the recovery of the release were not checked here. Sign-off times
  both.
- The SDF writer warned that 13,714 IOPATH rows repeat the pins of an arc of
  the other sense (a mux's select to its output, say), so the simulator may
  have taken only one of the two for those cells.
- The bench finds the gates, the macros and the slot_cycle nets by their names
  in the routed netlist. A netlist that renames them stops the compile.

Commands
--------

On release 2.0's routed layout, from the repository root, with BUILD the
build folder of a checkout of commit 92c1932 that has run ``make signoff``::

   make -f tools/mux.mk sram-gate-reset \
     MUX_RESULTS=BUILD/flow/results/sky130hd/asrc/base \
     MUX_PARASITICS=BUILD/signoff/asrc/parasitics MUX_ROUTER_THREADS=3
   make -f tools/mux.mk sram-gate-reset-case MUX_RESULTS=... MUX_PARASITICS=...

On the current layout ``make signoff`` runs the first of these with the
defaults, on sign-off's own parasitics.

Another layout needs only other values of those two variables. From an empty
build folder the first command took 4 min 24 s, of which the simulation took
2 min 16 s at ss and 2 min 4 s at ff, on one thread each. The bad input takes
a few seconds once the SDF of ss exists.

Release 3.0
-----------

``make signoff`` runs the sweep on every layout since release 3.0. On
release 3.0's routed netlist (the record run release_3_0_record, sign-off's
parasitics) it passed at both corners, with the same pattern as on 2.0:

======================================  ===================  ===================
Figure                                  ss_100C_1v60         ff_n40C_1v95
======================================  ===================  ===================
dsp_rst_n to the coefficient enables    6.33 to 8.48 ns      2.22 to 2.87 ns
Phases flagged per slot, 16 to 53       16 (17 in 32 to 47)  8
Slots 0 to 15                           none flagged         none flagged
History R gates flagged                 slots 3 to 18        slots 3 to 18
                                                             (banks 2 and 3)
Narrowest high / low pulse measured     6.399 / 5.568 ns     6.172 / 5.854 ns
======================================  ===================  ===================

The shorter wires of the smaller die moved the reset's arrival at the
enables by a few tenths of a nanosecond, and the flagged phases with it. What
the run cannot show is unchanged: a flagged gate's pulse is unknown, not
measured.
