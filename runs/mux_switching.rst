Clock mux switching
===================

Both glitch-free muxes meet the switching and pulse limits for every change
of their select input and around every reset, in 100,000 timed switches each.
All 500 seeds of the testbench pass with scan_mode changed in reset. The three
reset faults of the first run, which gave runts down to 0.106 ns and could
leave dsp_clk stuck high, are fixed in the RTL and described under Failures.
scan_mode changed at random phase still gives runts, and the specification now
forbids it, so that run is kept only as a record.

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
run between 4,352 and 4,565 times in each direction and family over the
seeds below (table under Results).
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
``BENCH PASS``. ``mux-sim-verilator`` passes ``MUX_OPTIONS`` to the bench, so
its cross-check of ``mux-sim-scan-in-reset`` is run with
``MUX_OPTIONS=+scan_in_reset``. ``MUX_NETLIST`` replaces the RTL with netlist
files, ``MUX_NETLIST_SDF`` replaces the unit delays with back-annotation, and
``MUX_PATH`` (for example ``+path_min=0.8 +path_max=2.5``) gives the window of
source-to-output delay that then applies. The netlist must keep
``dsp_clock_mux`` and ``bclk_mux`` as modules with their RTL ports, because the
bench drives only those ports. Note that a netlist with unequal rise and fall
delays shortens one phase of a steady 82.944 MHz clock below 6.028 ns, which
this bench reports as a violation.

Results
-------

The figures are from seeds 1 to 500 of ``mux-sim-scan-in-reset``, 200 timed
switches a mux each, and every run ends in ``BENCH PASS``. Seed 1 is the
reference run:

.. code-block:: text

   dsp clock mux: 163 switches with the old clock running, 37 with it stopped, 14 reversal bursts,
     15 resets, 17 scan_mode entries, 12538 pulses measured, 51 ambiguous output rises
     dsp clock mux narrowest high 6.028 ns, narrowest low 6.028 ns, 0 violations
   bit-clock mux: 163 switches with the old clock running, 37 with it stopped, 4 reversal bursts,
     18 resets, 9 scan_mode entries, 12808 pulses measured, 16 ambiguous output rises
     bit-clock mux narrowest high 20.000 ns, narrowest low 20.000 ns, 0 violations
   BENCH PASS seed 1

Completion of the dsp clock mux, in cycles of the new clock:

==================================  ========  =====  =====  =====
Switch                              Count     Mean   Worst  Limit
==================================  ========  =====  =====  =====
pll48 to pll44, old running         42,793    4.79   5.77   8
pll44 to pll48, old running         37,395    5.21   6.28   8
pll48 to pll44, old stopped high    5,148     67.54  68.87  72
pll48 to pll44, old stopped low     5,456     67.53  68.42  72
pll44 to pll48, old stopped high    4,585     67.54  68.71  72
pll44 to pll48, old stopped low     4,623     67.53  68.13  72
==================================  ========  =====  =====  =====

Completion of the bit-clock mux, both directions between i2s_bclk and aes_bclk
together. With the old clock stopped the limit is eight new-clock cycles plus
64 dsp_clk cycles, so it lies between 8.3 and 18.3 cycles, and the least slack is
given instead:

==============================  ======  =====  =====  ===============
Switch                          Count   Mean   Worst  Limit or slack
==============================  ======  =====  =====  ===============
2.048 to 12.288 MHz, F44        4,487   4.22   7.76   8
2.048 to 12.288 MHz, F48        4,352   4.21   7.72   8
12.288 to 2.048 MHz, F44        4,538   1.13   1.71   8
12.288 to 2.048 MHz, F48        4,565   1.11   1.70   8
other rate pairs, F44           31,051  1.83   7.11   8
other rate pairs, F48           31,012  1.81   7.02   8
old stopped high                10,139  2.85   11.48  slack 6.58
old stopped low                 9,856   3.26   11.92  slack 6.39
==============================  ======  =====  =====  ===============

The slow-to-fast bit-clock switch is the tight one, as the specification
expects. It measured up to 7.76 cycles, within the 7.8 that the
specification's T_old + 1.5 T_new + 2 dsp_clk cycles gives, and leaves 0.24
cycles (20 ns) to spare.

Narrowest pulses at the outputs, in ns, over the same runs:

===================  ==============  ==============  ==============  ==============
Step                 dsp mux high    dsp mux low     bit mux high    bit mux low
===================  ==============  ==============  ==============  ==============
Switch               6.028           6.028           40.690          40.690
Switch, old stopped  6.028           6.028           40.690          40.690
Reversals            6.028           6.028           40.690          40.690
scan_mode            6.028           6.028           20.000          20.000
Reset                6.028           6.028           24.688          40.690
===================  ==============  ==============  ==============  ==============

A bit clock's high phase that is in progress when a reset starts is now cut two
dsp_clk cycles into the reset, where the reset clears both branch ANDs. That
gives the 24.688 ns pulse (seed 91, 932749.928 ns), still four times the limit.

Times from a reset or a scan_mode exit to the reset value of the select
(pll48_clk, i2s_bclk) at the output, in cycles of that clock:

=======================================  =====  =====
Step                                     Mean   Worst
=======================================  =====  =====
Reset release to pll48                   6.27   9.55
Reset release to pll48, pll44 stopped    7.52   69.02
Restart of a stopped pll48 after reset   7.05   8.02
Scan exit to pll48                       11.06  13.77
Reset release to i2s                     2.00   2.50
Reset release to i2s, aes stopped        2.00   2.50
Restart of a stopped i2s after reset     2.01   2.50
Scan exit to i2s                         2.31   3.24
=======================================  =====  =====

After a reset each branch now waits until the other has shown a low phase, so
these times grew by three to four pll48 cycles and by about one i2s_bclk
cycle. A reset shorter than three pll48
cycles with pll44 stopped leaves the pll44 AND as it was, and pll48 then waits
for the 64-cycle window (the worst case of 69.02 cycles). The specification
sets no limit on these times.

Failures
--------

**scan_mode at random phase.** ``mux-sim`` changes scan_mode at any time. The
"ASRC block specification", section Clocks, now allows a change only while
dsp_rst_n and in_rst_n are asserted and scan_clk is low. Seeds 1 to
20 still fail on scan_mode steps alone, as before (299 dsp and 99 bit-clock
violations, for example a 0.114 ns high pulse ending at 14347.054 ns in seed 8),
and on nothing else. scan_mode drives the branch ANDs directly, so it cuts a
high phase short on the way in and can reopen a functional AND on a gate that
passes a high phase on the way out.

**Resets, fixed.** The first run found three reset faults with one cause. A
gate latch only closes on its own clock's falling edge, which a stopped clock
never gives and a 2.048 MHz bit clock gives up to 244 ns later, but a reset
made the other branch count it as closed at once, and cleared the block that
kept the AND of a stopped-high branch low. With pll44 stopped high the reset
reopened its AND, so dsp_clk stayed high until pll44 ran again (347 cases in
seeds 1 to 220, seed 3). The same reopening gave a 0.106 ns runt after a forced
takeover (seed 92) and a 0.243 ns runt when the stuck PLL restarted (seed 9).
In the bit-clock mux a short reset inside the high phase of a 2.048 MHz
aes_bclk let i2s_bclk open under it (0.153 ns, seed 120), and a reset with
aes_bclk stopped high reopened its AND until the 64-cycle window blocked it
again at a random point (0.801 ns, seed 200).

We now keep, for each branch, a flop on the falling edge of its own clock that
tells whether its gate passes the next high phase, and a reset sets it to
open. The other branch opens only once it has seen that branch closed, or
once it has cleared that branch's AND. In the bit-clock mux this status is the
retimed enable, counted as open until the clock has fallen once after the
reset. The block flags that drive the ANDs have no reset any more. A flag is
set by the 64-cycle window, or two control-clock cycles into a reset, when no
gate can start a pulse and a level held from before the reset has lasted two
cycles already. It is cleared only once its branch is seen closed. A block of
the dsp clock mux sits on the other PLL's clock, so it keeps its power-up
value when that PLL never runs. The blocked side therefore clears it itself
after 64 cycles without an edge from the other PLL, while its own gate is
closed.

The same seeds before and after the fix:

================================================  ===========  ==========
Seeds 1 to 220 of ``mux-sim-scan-in-reset``       Before       After
================================================  ===========  ==========
Runs ending in ``BENCH PASS``                     29           220
Pulse or edge violations, dsp / bit-clock mux     347 / 28     0 / 0
Resets leaving dsp_clk held by a stopped pll44    347          0
Narrowest pulse at a reset, dsp mux               0.106 ns     6.028 ns
Narrowest pulse at a reset, bit-clock mux         0.153 ns     24.688 ns
Worst completion, dsp mux, old running            6.28         6.28
Worst completion, dsp mux, old stopped            68.71        68.71
Worst completion, 2.048 to 12.288 MHz             7.76         7.76
Reset release to pll48, mean / worst cycles       3.52 / 4.02  6.23 / 9.55
Reset release to i2s, mean / worst cycles         1.10 / 3.27  2.00 / 2.50
================================================  ===========  ==========

Every switch completes in exactly the same time as before, seed for seed. In
the dsp clock mux a branch's status flop reports it closed half a cycle before
the token that it gives away, and the bit-clock mux reads the same retimed
enable as before.

Check of the bench
------------------

``mux-sim-fault`` forces the old branch's AND low at each running switch, which
is what a mux that drops the old clock too early would do. With the fixed RTL
seed 1 still fails with 84 violations, all at switches, and seeds 2 and 3 with
78 each, for example:

.. code-block:: text

   dsp clock mux VIOLATION seed 1 at 590.606 ns: high pulse of 5.590 ns ending at 590.606 ns (switch from pll48 selected at 590.406 ns)
   dsp clock mux narrowest high 0.160 ns, narrowest low 6.028 ns, 74 violations
   bit-clock mux narrowest high 0.437 ns, narrowest low 20.000 ns, 10 violations

The same bench in Verilator (zero delay, functional models, edge window 0 to
0.05 ns, ``MUX_OPTIONS=+scan_in_reset``) passes seeds 1 to 220 with the same
steps and the same switch figures, shorter by the 0.3 ns path. Its reset
figures differ in a few cases where the bench releases the bit-clock mux reset
on a dsp_clk edge: Verilator takes that edge as the first one out of reset,
the reset then looks a cycle shorter and does not clear the ANDs, and i2s_bclk
waits for a held aes_bclk level to fall (worst 6.40 cycles instead of 2.50).

A scratch bench, which is not kept in the repository and cannot be rerun
from a checkout, covered what this one does not:
power-up with one of the four clocks stopped high from time zero, resets of
0.05 ns to 2 us at random phase with each clock running or stopped high or
low, dsp_clk stopped during the bit-clock mux reset, and select changes from
the release on. It ran 300 times in Verilator from random start values and 24
times in the simulator with the unit delays, all without a violation. It finds
the old RTL's stuck dsp_clk and its runts, and a copy of the fixed RTL without
the stale-block clearing left pll48_clk off the output after power-up with
pll44 stopped in 8 of 10 random starts.

Not checked
-----------

The routed netlist has not been run. It is flat, so the muxes must first be kept
as modules or cut out with their ports. Pulse widths with real, unequal rise and
fall delays are therefore unmeasured, and so is the 6.028 ns limit against
duty-cycle distortion. The flops of the RTL have no clock-to-output delay, so
races between an enable flop and its gate's clock are only as good as the
zero-delay ordering (the gate closes before the flop changes). A switch towards
a stopped clock, and a clock stopping during a switch, are not timed. The
second bench selects a stopped PLL or bit clock after a reset and checks only
the pulses and the return to a running clock. Power-up with a PLL stopped from
time zero ran from random start values only, because in a four-state
simulation the other branch's block, which sits on the stopped clock, stays
unknown.
Reversals have no completion limit in the specification and are only checked
for pulses and for ending on the selected clock. The test clock mux on hclk is
a plain mux2 and is not switched here.
