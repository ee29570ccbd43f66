Clock mux switching
===================

Both glitch-free muxes meet the switching limits for every change of their
select input, in 44,000 timed switches each. They do not yet meet the pulse
limit around resets and scan_mode changes. Four faults, listed under
Failures, one with scan_mode and three with resets, give runts down to
0.106 ns, and one of them also leaves dsp_clk stuck high after a reset. The
testbench therefore ends in ``BENCH FAIL`` for most seeds.

The limits come from "ASRC block specification", section Clocks. No pulse at a
mux output may be narrower than half the 82.944 MHz period (6.028 ns). A switch
must complete within eight cycles of the new clock, or within the 64-cycle
window plus eight cycles when the old clock has stopped.

Testbench
---------

``tb/clock_mux_tb.sv`` drives the dsp clock mux and the bit-clock mux side by
side from their ports, with independent random streams. Each mux gets 200
timed select switches. Between them, randomly interleaved, come resets,
scan_mode entries and bursts of quick select reversals:

=====================  =====  =====================================================================
Step                   Share  What it does
=====================  =====  =====================================================================
Switch                 84%    Select toggled at a random time after random phase stretches of the
                              sources. The old clock runs, or is stopped high or low beforehand
                              (one switch in ten each) and restarted after the switch.
Reset                  5%     Reset asserted at a random time for a random length, and the select
                              cleared with it. On the bit-clock mux half of them are 2 to 4
                              dsp_clk cycles long and start inside the selected clock's high phase.
Reset, clock stopped   3%     The selected clock stops high or low, the mux may switch away from
                              it, then a reset comes before the clock restarts.
scan_mode              4%     scan_mode set for 4 to 16 scan_clk cycles, then cleared.
Reversals              4%     Two to four select changes closer together than a switch takes.
=====================  =====  =====================================================================

The dsp clock mux runs from 12.056 ns and 13.122 ns PLL clocks, with the select
changing at any time, as it does from the hclk register. The bit-clock mux takes
its select on a dsp_clk edge, with dsp_clk at either period. Its bit clocks run
at 64 times 32, 44.1, 48, 88.2, 96, 176.4 or 192 kHz. A new bit clock is often
taken from the far end of the range, so that 2.048 MHz to 12.288 MHz switches
run about 2,000 times in each direction and family over the seeds below.
The bench fails if a direction, a stopped-clock switch, a 2.048/12.288 MHz pair,
a reset or a scan_mode step never ran.

A switch is complete at the first rising edge at the mux output that comes from
the new clock and after which every rising edge comes from the new clock.
Completion time runs from the select change at the mux's select input to that
edge and is given in cycles of the new clock. An output edge is taken to come
from a source when it follows a rising edge of that source by the source-to-output
delay, 0.25 to 0.35 ns here. Edges that fit two sources (under 1% of the
output rises checked) count for both. Every other edge, every output X and every
pulse narrower than 6.028 ns (at 1 ps resolution) is a violation.

The cells are the kit's sky130_fd_sc_hd timing models, read in place. An SDF
file from ``scripts/unit_delay_sdf.py`` gives every dlclkp, and2 and or3 a unit
delay of 0.1 ns, rise and fall alike, so that a source reaches the output 0.3 ns
later and the gate, the AND and the OR switch one after another rather than in
one time step. The flops of the RTL have
no delay, and the models' timing checks stay on with their zero limits (none
fired). Because the rise and fall delays are equal, a steady pll48_clk gives
6.028 ns pulses exactly, which is the limit.

Running
-------

``make -f tools/mux.mk`` holds the commands (``MUX_BUILD`` sets the output
folder):

============================  ====================================================================
Target                        Run
============================  ====================================================================
``mux-sim SEED=n``            The bench with scan_mode changed at random phase.
``mux-sim-scan-in-reset``     scan_mode changed only with the mux's reset asserted and scan_clk low.
``mux-sim-fault``             The same with the old branch's AND forced low at each select change.
``mux-sim-verilator``         A zero-delay run in Verilator with the functional cell models.
``mux-sim-seeds``             ``mux-sim`` for each seed in ``SEEDS``.
============================  ====================================================================

A run passes only if the simulator exits cleanly and the bench prints
``BENCH PASS``. ``MUX_NETLIST`` replaces the RTL with netlist files,
``MUX_NETLIST_SDF`` replaces the unit delays with back-annotation, and
``MUX_PATH`` (for example ``+path_min=0.8 +path_max=2.5``) gives the window of
source-to-output delay that then applies. The netlist must keep
``dsp_clock_mux`` and ``bclk_mux`` as modules with their RTL ports, because the
bench drives only those ports. Note that a netlist with unequal rise and fall
delays shortens one phase of a steady 82.944 MHz clock below 6.028 ns, which
this bench reports as a violation.

Results
-------

The figures are from seeds 1 to 220 of ``mux-sim-scan-in-reset``, 200 timed
switches a mux each. The switches of seeds 1 to 20 of ``mux-sim`` stay within
the same worst cases. Seed 1 is the reference run and passes:

.. code-block:: text

   dsp clock mux: 163 switches with the old clock running, 37 with it stopped, 14 reversal bursts,
     15 resets, 17 scan_mode entries, 12786 pulses measured, 52 ambiguous output rises
     dsp clock mux narrowest high 6.028 ns, narrowest low 6.028 ns, 0 violations
   bit-clock mux: 163 switches with the old clock running, 37 with it stopped, 4 reversal bursts,
     18 resets, 9 scan_mode entries, 12852 pulses measured, 16 ambiguous output rises
     bit-clock mux narrowest high 20.000 ns, narrowest low 20.000 ns, 0 violations
   BENCH PASS seed 1

Completion of the dsp clock mux, in cycles of the new clock:

==================================  ========  =====  =====  =====
Switch                              Count     Mean   Worst  Limit
==================================  ========  =====  =====  =====
pll48 to pll44, old running         18,772    4.80   5.77   8
pll44 to pll48, old running         16,463    5.21   6.28   8
pll48 to pll44, old stopped high    2,272     67.53  68.71  72
pll48 to pll44, old stopped low     2,436     67.52  68.24  72
pll44 to pll48, old stopped high    2,006     67.55  68.68  72
pll44 to pll48, old stopped low     2,051     67.53  68.02  72
==================================  ========  =====  =====  =====

Completion of the bit-clock mux, both directions between i2s_bclk and aes_bclk
together. With the old clock stopped the limit is eight new-clock cycles plus
64 dsp_clk cycles, so it lies between 8.3 and 18.3 cycles, and the least slack is
given instead:

==============================  ======  =====  =====  ===============
Switch                          Count   Mean   Worst  Limit or slack
==============================  ======  =====  =====  ===============
2.048 to 12.288 MHz, F44        1,968   4.27   7.76   8
2.048 to 12.288 MHz, F48        1,929   4.23   7.72   8
12.288 to 2.048 MHz, F44        2,011   1.13   1.71   8
12.288 to 2.048 MHz, F48        1,995   1.12   1.70   8
other rate pairs, F44           13,657  1.83   7.11   8
other rate pairs, F48           13,624  1.82   7.01   8
old stopped high                4,536   2.86   11.24  slack 6.60
old stopped low                 4,280   3.23   11.61  slack 6.51
==============================  ======  =====  =====  ===============

The slow-to-fast bit-clock switch is the tight one, as the specification
expects. It measured up to 7.76 cycles, a little above the 7.6 that the
specification's T_old + T_new + 4 dsp_clk cycles gives. The extra comes from
where the select lands within a dsp_clk cycle and from the 0.3 ns path, and it
leaves 0.24 cycles (20 ns) to spare.

Narrowest pulses at the outputs, in ns, over the same runs:

===================  ==============  ==============  ==============  ==============
Step                 dsp mux high    dsp mux low     bit mux high    bit mux low
===================  ==============  ==============  ==============  ==============
Switch               6.028           6.028           40.690          40.690
Switch, old stopped  6.028           6.028           40.690          40.690
Reversals            6.028           6.028           40.690          40.690
scan_mode            6.028           6.028           20.000          20.000
Reset                6.028           **0.106**       40.690          **0.153**
===================  ==============  ==============  ==============  ==============

Reset release brings the reset value of the select (pll48_clk, i2s_bclk) to
the output within 4.02 pll48 cycles and 3.27 i2s_bclk cycles. Leaving scan_mode
in reset brings it back within 8.31 and 2.39 cycles after scan_mode falls,
reset time included.

Failures
--------

**scan_mode at random phase.** With ``mux-sim``, every seed from 1 to 20 fails
on scan_mode steps, on both muxes. In seed 8 the dsp clock mux gives a 0.114 ns
high pulse ending at 14347.054 ns, 0.2 ns after scan_mode rose. In seed 14 the
bit-clock mux gives a 0.231 ns low pulse ending at 979607.631 ns, just after
scan_mode fell. scan_mode drives the branch ANDs directly, so it cuts a high
phase short on the way in. On the way out it reopens a functional AND on a gate
that may be passing a high phase. Changing scan_mode only in reset and with
scan_clk low avoids this entirely (``mux-sim-scan-in-reset``, 4,164 scan_mode
steps, no violation). Either the specification states that rule, or scan_mode
is synchronized per branch like the select.

**dsp clock mux, reset with a PLL stopped high.** A reset taken while pll44_clk
was stopped high left dsp_clk high from the reset until pll44_clk ran again, in
every such case of seeds 1 to 20 and 347 times over the 220 seeds. pll48_clk
never reached the output in that time (seed 3: reset released at 2738.810 ns,
pll48_clk seen only after pll44_clk restarted at 3703.290 ns).
A gate latch holds its enable while its clock is high, and the reset clears
pll44_blocked, so the pll44 branch passes the held level. After reset the pll48
side holds the token at once, so no timeout runs to block pll44 again. Where
the stopped PLL had already been forced off, the reset reopens its AND in
mid-cycle (seed 92: a 0.106 ns low pulse ending at 102150.528 ns, 0.2 ns after
the reset). The restart of the stuck PLL makes further runts (seed 9: 0.243 ns at
35221.904 ns).

**Bit-clock mux, reset while a slow bit clock is high.** A reset of a few
dsp_clk cycles inside the 244 ns high phase of a selected 2.048 MHz aes_bclk
clears enable_aes, but the gate latch keeps passing that high phase. After the
release i2s_bclk is enabled at its next falling edge while aes_bclk is still
high, and when aes_bclk falls just before an i2s_bclk rise the output shows a runt
(seed 120: a 0.153 ns low pulse ending at 866676.907 ns). Four of the 220 seeds
hit it. A reset with aes_bclk stopped high does the same on a larger scale. The
aes branch passes the held level until the 64-cycle stop detection blocks it
again, at a random point of the i2s_bclk cycle (seed 200: a 0.801 ns low pulse
ending at 684048.658 ns, 23 seeds).

The three reset faults share a cause. A reset forgets that a branch's latch may
still pass a high level, which lasts until the branch's own falling edge. A fix
has to count a branch as open after reset until its clock has shown a low phase
or the stop window has passed, and keep the AND of a stopped-high branch
cleared through the reset. The RTL is unchanged here. Each case above is
reproduced by its seed with ``mux-sim-scan-in-reset`` (``mux-sim`` for the
scan_mode cases).

Check of the bench
------------------

``mux-sim-fault`` forces the old branch's AND low at each running switch, which
is what a mux that drops the old clock too early would do. Seed 1 then fails
with 84 violations, all at switches, for example:

.. code-block:: text

   dsp clock mux VIOLATION seed 1 at 590.606 ns: high pulse of 5.590 ns ending at 590.606 ns (switch from pll48 selected at 590.406 ns)
   dsp clock mux narrowest high 0.160 ns, narrowest low 6.028 ns, 74 violations
   bit-clock mux narrowest high 0.437 ns, narrowest low 20.000 ns, 10 violations

A copy of the muxes outside the repository with the closed-check taken out of
each branch's enable (holds_pll48, holds_pll44, ~on_aes, ~on_i2s) failed as
well at seed 1, with 98 and 15 violations at switches and reversals and pulses
down to 0.100 ns and 2.339 ns.

The same bench in Verilator (zero delay, functional models, edge window 0 to
0.05 ns) follows the same steps for seed 1 and passes. Its completion times are
shorter by the 0.3 ns path, and it finds the failures of seeds 3 and 120 in the
same steps, 0.2 to 0.3 ns earlier. A netlist of the two muxes alone,
synthesized outside the repository and run through ``MUX_NETLIST`` with the
unit delays, gave figures identical to the RTL for seed 1 and the same failures
for seed 120.

Not checked
-----------

The routed netlist has not been run. It is flat, so the muxes must first be kept
as modules or cut out with their ports. Pulse widths with real, unequal rise and
fall delays are therefore unmeasured, and so is the 6.028 ns limit against
duty-cycle distortion. The flops of the RTL have no clock-to-output delay, so
races between an enable flop and its gate's clock are only as good as the
zero-delay ordering (the gate closes before the flop changes). A switch towards
a stopped clock, and a clock stopping during a switch, are not exercised.
Reversals have no completion limit in the specification and are only checked
for pulses and for ending on the selected clock. The test clock mux on hclk is
a plain mux2 and is not switched here.
