Clock mux switching
===================

Both glitch-free muxes meet the switching and pulse limits for every change
of their select input and around every reset, in 100,000 timed switches each.
All 500 seeds of the testbench pass with scan_mode changed in reset, now with a
setup check on every clock gate. The three reset faults of the first run, which
gave runts down to 0.106 ns and could leave dsp_clk stuck high, are fixed in the
RTL and described under Failures. A later review of the reset scheme found
that a reset could still reach a gate latch just before its clock rose. Its
cases are now directed runs of the bench, and the fix that followed is
described under Reset scheme review. scan_mode changed at random phase still
gives runts, and the specification forbids it, so that run is kept only as a
record. On the routed netlists of the layouts of commits 5c4bbd5 and ab82330
both muxes meet both limits at ss and at ff in 100 seeds each (section Routed
netlist). On the routed netlist of release 1.0 with the layout's own rise and
fall delays, no switch leaves a pulse narrower than the mux makes of a steady
clock (section Release 1.0 on extracted edges).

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
one time step. The flops of the RTL have no delay. The SDF file also gives each
clock gate a setup limit of 0.3 ns for GATE before CLK rises, which is the
kit's figure for sky130_fd_sc_hd__dlclkp_4 at ss, 100 C, 1.60 V with sharp
slews (0.26 ns), rounded up. The simulator turns the gate's output unknown when
that check fails, and the bench reports the unknown at the mux output. The hold
limit stays at zero, because the RTL flops that drive GATE change in the same
time step as the clock edge. Because the rise and fall delays are equal, a
steady pll48_clk gives 6.028 ns pulses exactly, which is the limit.

The resets of the bench fall at 0.5 ns rather than start low, so that a flop on
a clock that never runs still takes its asynchronous reset. A reset lets a
running gate finish, as "ASRC block specification", section Resets, allows, so
one rising edge of the old clock within a period of the assertion is accepted
and none after it.

Running
-------

``make -f tools/mux.mk`` holds the commands (``MUX_BUILD`` sets the output
folder):

============================  ====================================================================
Target                        Run
============================  ====================================================================
``mux-sim SEED=n``            The bench with scan_mode changed at random phase.
``mux-sim-scan-in-reset``     scan_mode changed only 1 us into the mux's reset and with scan_clk low.
``mux-sim-fault``             The same with the old branch's AND forced low at each select change.
``mux-sim-verilator``         A zero-delay run in Verilator with the functional cell models.
``mux-sim-seeds``             ``mux-sim`` for each seed in ``SEEDS``.
``mux-sim-review``            Every directed case of the reset scheme review, one run each.
``mux-case-NAME``             One directed case (``+case=NAME``).
``mux-sim-power-up``          The power-up case in Verilator from random register values, one run
                              for each of ``MUX_START_SEEDS`` (1 to 20).
``mux-probe-restart``         Restarts of a stopped clock near the end of the 64-cycle window,
                              reported and not judged.
``mux-sim-routed``            The bench on the two muxes cut out of the routed netlist, with SDF
                              of the corner ``MUX_CORNER`` (``ss`` or ``ff``), scan_mode in reset.
``mux-sim-routed-seeds``      ``mux-sim-routed`` for each of ``MUX_ROUTED_SEEDS``, then the
                              narrowest pulses and slowest switches over all of them.
``mux-sim-routed-fault``      ``mux-sim-routed`` with the old branch's AND forced low.
``mux-routed-steady``         Each source held steady on its mux for 200 cycles (``+case=steady``),
                              the bit clocks at 12.288 MHz, on the routed netlist.
``mux-sim-routed-checks``     ``mux-sim-routed`` with the flops' own timing checks, reported by
                              instance and not enforced.
============================  ====================================================================

A run passes only if the simulator exits cleanly and the bench prints
``BENCH PASS``. ``mux-sim-verilator`` passes ``MUX_OPTIONS`` to the bench, so
its cross-check of ``mux-sim-scan-in-reset`` is run with
``MUX_OPTIONS=+scan_in_reset``. ``MUX_GATE_CHECK=0`` leaves the gates' setup
check out of the random runs. ``MUX_NETLIST`` replaces the RTL with netlist
files, ``MUX_NETLIST_SDF`` replaces the unit delays with back-annotation, and
``MUX_PATH`` (for example ``+path_min=0.8 +path_max=2.5``) gives the window of
source-to-output delay that then applies. The netlist must keep
``dsp_clock_mux`` and ``bclk_mux`` as modules with their RTL ports, because the
bench drives only those ports. Note that a netlist with unequal rise and fall
delays shortens one phase of a steady 82.944 MHz clock below 6.028 ns, which
this bench reports as a violation.

The routed targets read the database and netlist in ``MUX_RESULTS`` (the
flow's results by default) and the corner's SPEF from ``MUX_PARASITICS``
(sign-off's output folder by default), or from ``MUX_SPEF``. ``MUX_EDGES``
chooses equal or extracted rise and fall delays, as described under Routed
netlist, and each run must also find an SDF entry for every cell.

Results
-------

The figures are from seeds 1 to 500 of ``mux-sim-scan-in-reset`` on the RTL
after the reset scheme review, with the gates' setup check, 200 timed switches a
mux each, and every run ends in ``BENCH PASS``. Seed 1 is the reference run:

.. code-block:: text

   dsp clock mux: 163 switches with the old clock running, 37 with it stopped, 14 reversal bursts,
     15 resets, 17 scan_mode entries, 13542 pulses measured, 55 ambiguous output rises
     dsp clock mux narrowest high 6.028 ns, narrowest low 6.028 ns, 0 violations
   bit-clock mux: 163 switches with the old clock running, 37 with it stopped, 4 reversal bursts,
     18 resets, 9 scan_mode entries, 12853 pulses measured, 18 ambiguous output rises
     bit-clock mux narrowest high 20.000 ns, narrowest low 20.000 ns, 0 violations
   BENCH PASS seed 1

Completion of the dsp clock mux, in cycles of the new clock:

==================================  ========  =====  =====  =====
Switch                              Count     Mean   Worst  Limit
==================================  ========  =====  =====  =====
pll48 to pll44, old running         42,793    4.80   5.78   8
pll44 to pll48, old running         37,395    5.21   6.27   8
pll48 to pll44, old stopped high    5,148     67.54  68.96  72
pll48 to pll44, old stopped low     5,456     67.53  68.43  72
pll44 to pll48, old stopped high    4,585     67.55  68.85  72
pll44 to pll48, old stopped low     4,623     67.52  68.02  72
==================================  ========  =====  =====  =====

Completion of the bit-clock mux, both directions between i2s_bclk and aes_bclk
together. With the old clock stopped the limit is eight new-clock cycles plus
64 dsp_clk cycles, so it lies between 8.3 and 18.3 cycles, and the least slack is
given instead:

==============================  ======  =====  =====  ===============
Switch                          Count   Mean   Worst  Limit or slack
==============================  ======  =====  =====  ===============
2.048 to 12.288 MHz, F44        4,487   4.24   7.67   8
2.048 to 12.288 MHz, F48        4,352   4.24   7.72   8
12.288 to 2.048 MHz, F44        4,538   1.13   1.72   8
12.288 to 2.048 MHz, F48        4,565   1.12   1.70   8
other rate pairs, F44           31,051  1.83   7.10   8
other rate pairs, F48           31,012  1.82   7.20   8
old stopped high                10,139  2.85   11.14  slack 6.51
old stopped low                 9,856   3.26   11.97  slack 6.35
==============================  ======  =====  =====  ===============

The slow-to-fast bit-clock switch is the tight one, as the specification
expects. It measured up to 7.72 cycles (7.76 before the reset scheme review,
with other phases), within the 7.8 that the specification's T_old + 1.5 T_new +
2 dsp_clk cycles gives, and leaves 0.28 cycles (23 ns) to spare.

Narrowest pulses at the outputs, in ns, over the same runs:

===================  ==============  ==============  ==============  ==============
Step                 dsp mux high    dsp mux low     bit mux high    bit mux low
===================  ==============  ==============  ==============  ==============
Switch               6.028           6.028           40.690          40.690
Switch, old stopped  6.028           6.028           40.690          40.690
Reversals            6.028           6.028           40.690          40.690
scan_mode            6.028           6.028           20.000          20.000
Reset                6.028           6.028           40.690          40.690
===================  ==============  ==============  ==============  ==============

A running gate now finishes the high phase that is in progress when a reset
starts, so a reset no longer shortens any pulse. Before the review a bit
clock's high phase was cut two dsp_clk cycles into the reset (24.688 ns at
worst).

Times from a reset or a scan_mode exit to the reset value of the select
(pll48_clk, i2s_bclk) at the output, in cycles of that clock:

=======================================  =====  =====
Step                                     Mean   Worst
=======================================  =====  =====
Reset release to pll48                   3.49   4.02
Reset release to pll48, pll44 stopped    34.99  69.02
Restart of a stopped pll48 after reset   4.58   8.02
Scan exit to pll48                       6.79   8.38
Reset release to i2s                     1.38   6.59
Reset release to i2s, aes stopped        1.66   10.43
Restart of a stopped i2s after reset     2.01   2.50
Scan exit to i2s                         1.38   2.40
=======================================  =====  =====

A reset now leaves a running branch to close by itself, so pll48 comes back
about three cycles sooner than before the review (6.27 cycles on average). A
branch whose clock stopped while it was open is cut only 64 cycles into the
reset, and the reset value waits for that cut. The bench stops pll44 while
it is the open branch, and half the time switches away from it before the
reset, hence the mean of 34.99 and the worst case of 69.02 cycles. The bit-clock
figures are in cycles of i2s_bclk, which may run at 12.288 MHz while the old
aes_bclk closes at its next falling edge up to 488 ns later (6.59 cycles), or,
stopped, is cut after 64 dsp_clk cycles (10.43). The specification sets no
limit on these times.

Failures
--------

**scan_mode at random phase.** ``mux-sim`` changes scan_mode at any time. The
"ASRC block specification", section Clocks, now allows a change only while
scan_clk is low and at least 1 us after all three resets were asserted. Seeds
1 to 20 still fail on scan_mode steps alone, as before (299 dsp and 99
bit-clock violations, for example a 0.114 ns high pulse ending at 14347.054 ns
in seed 8), and on nothing else, also after the reset scheme review. scan_mode
drives the branch ANDs directly, so it cuts a high phase short on the way in
and can reopen a functional AND on a gate that passes a high phase on the way
out.

**Resets, fixed.** This is the first reset fix. The reset scheme review
changed the scheme again, as described in the next section. The first run
found three reset faults with one cause. A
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

Reset scheme review
-------------------

A design review of the clock mux reset scheme, which saw only the requirements,
the specification and the interface, worked seven faults through them, each
with a failing case. Cases 1 to 4 and 6 are now directed runs of the bench
(``+case=NAME``), which drive the muxes through their ports only and hold them
to the limits above. A clock that starts or restarts while it is selected is
given the stopped-clock limit (64 window cycles plus eight of its own), counted
from its first edge, since the specification sets no limit there. The cases
also fail when the output stops, and those with a late or restarted clock when
any rising edge of the selected clock does not reach the output.

============================  =====  ======  ==============================================================
Case                          Fault  Trials  What is driven
============================  =====  ======  ==============================================================
``late_source``               1 A    49      in_rst_n alone for 1 us with aes_bclk selected and running and
                                             i2s_bclk silent low or high, released with SOURCE at I2S, then
                                             i2s_bclk starts at 2.048 MHz 100 us or 1 ms later; also with
                                             i2s_bclk running, at 40 phases against the release.
``restart_after_takeover``    1 B    14      pll48 stops low or high in F48, FAMILY goes to 1 at 2 us and
                                             back at 4 us, pll48 restarts at 10 us. The same on the
                                             bit-clock mux with i2s_bclk and SOURCE.
``reset_phase``               2      315     A reset asserted 0.001 to 1 ns before a rising edge of the
                                             selected, running clock, at 23 further points of its period
                                             and just after the edge, short or long, with either clock
                                             selected on each mux, in F48 and F44.
``power_up``                  3      1       Power-up with pll44 off, dsp_rst_n released at 10 us, pll44
                                             started at 50 us. Registers start at zero, because a flop on a
                                             PLL that never runs stays unknown in four states.
                                             ``mux-sim-power-up`` repeats it from random register values.
``late_pll``                  3      48      pll44 stopped across a short or long dsp_rst_n and restarted
                                             40 us later at 12 phases of pll48; pll48 stopped across a
                                             reset, FAMILY at 1, pll48 restarted 40 us later.
``scan_after_reset``          6      32      scan_mode set and cleared 1 us after the reset, with scan_clk
                                             stopped low, the reset landing at 8 phases of the selected
                                             clock.
``restart_after_cut``         4      220     A stopped clock restarted 0 to 500 ns after the status ports
                                             show the other branch active, or 2 us into a reset.
``restart_probe``             4      602     A stopped clock restarted 650 to 1050 ns after its last fall,
                                             in 1 ns steps. Reported, not judged.
============================  =====  ======  ==============================================================

On the RTL before the fix only ``reset_phase`` failed. The old bit-clock mux
already masked the request of a blocked branch, and the old dsp clock mux
already kept a blocked branch's enable low and counted its reset cycles from
the reset pin, so the cases of faults 1 and 3, which the review derived from
the specification, pass there. Fault 2 showed as an unknown at the output in
every trial whose reset reached a gate within its 0.3 ns setup window, that is
at the six offsets from 0.001 to 0.29 ns before the rising edge in each of the
nine settings, and in none at 0.31 ns or more:

.. code-block:: text

   dsp clock mux VIOLATION seed 1 at 1561.552 ns: output is x (pll48 selected, reset 0.001 ns before its rise for 18.1 ns, asserted at 1561.251 ns)
   bit-clock mux VIOLATION seed 1 at 412404.490 ns: output is x (i2s at 488.28 ns selected, F48, reset 0.001 ns before its rise, short, asserted at 412404.188 ns)

The cause is the asynchronous clear of the gate enables, which a reset drove
straight into the gate latches. The same clear hit the random runs once the
gates had their setup check, in 90 of 200 seeds. The RTL now changes a gate
enable only at its own clock's falling edge and leaves the enable flops without
a reset, so a reset only drops the requests and a running branch closes at its
next falling edge. An AND is cut only after its branch has been seen open for
64 cycles without an edge, in a reset as in a switch, and the cut is lifted in
a handshake with the cut branch ("ASRC block specification", sections Clocks
and Resets).

=====================================================  ===================  ===================
Run                                                    Before the fix       After the fix
=====================================================  ===================  ===================
``late_source``, ``restart_after_takeover``            pass, pass           pass, pass
``reset_phase``                                        54 unknown outputs   pass
``power_up``, ``late_pll``, ``scan_after_reset``       pass                 pass
``restart_after_cut``                                  pass                 pass
Power-up from random register values, 200 starts       200 pass             200 pass
``mux-sim-scan-in-reset``, seeds 1 to 200              200 pass             200 pass
The same with the gates' setup check                   110 pass             200 pass
``mux-sim-scan-in-reset``, seeds 201 to 500, check     not run              300 pass
Narrowest pulse at a reset, bit-clock mux              25.037 ns            40.690 ns
Late i2s_bclk start to i2s, worst cycles               2.00                 1.00
Reset release to pll48, both running, mean / worst     6.88 / 9.45          3.52 / 4.02
Worst restart probe pulse, dsp / bit-clock mux         0.372 / 0.631 ns     0.372 / 0.631 ns
=====================================================  ===================  ===================

The fix was followed by two changes to how the dsp clock mux reports its cuts
at the status ports. Every run in the table, the random runs behind the Results
tables and the Verilator cross-check were repeated after them, with the same
figures. Switch completion is unchanged. The power-up case from random
register values reaches pll48 after 3.04 cycles or, when the pll48 AND starts
cut, after the window (68.04 cycles after the fix, 71.04 before), and pll44
starting later never disturbs it.

Fault 4 cannot be closed in logic. The probe finds a band of restart times in
which the restarted high phase is cut short, in the dsp clock mux for a pll48
restart 953 to 958 ns or 965 to 970 ns after its last fall (the cut comes at
970.7 ns, and a restart one period earlier has its second pulse cut), and in the
bit-clock mux for an i2s_bclk restart 808 to 813 ns after it, down to 0.372 ns
and 0.631 ns, the same before and after the fix:

.. code-block:: text

   dsp clock mux NOTE at 730077.388 ns: high pulse of 0.372 ns ending at 730077.388 ns (pll48 stopped low at 729106.660 ns, restarted 958.0 ns later)

The specification therefore lets a stopped PLL or bit clock start again only
after the mux has cut its branch, which software sees when BUS_STATUS or
STATUS shows the other branch active, or 2 us into a reset. ``restart_after_cut``
holds the mux to that rule at the earliest moment it allows, at the status
ports rather than behind the register synchronizers, and passes.

Faults 5 and 7 are not bench cases. Fault 5 bounds crossing paths in the
constraints, and fault 7 is met by the bench's ideal sources with equal rise
and fall delays, which the specification now names as the condition of the
6.028 ns limit. The hclk test mux of fault 6 is a plain mux2 outside these two
modules, so a pulse it cuts when scan_mode changes with hclk high is not seen
here; the specification now asks for hresetn to be asserted 1 us as well.

Check of the bench
------------------

``mux-sim-fault`` forces the old branch's AND low at each running switch, which
is what a mux that drops the old clock too early would do. With the RTL after
the reset scheme review seed 1 still fails with 89 violations, all at switches,
and seeds 2 and 3 with 80 and 76, for example:

.. code-block:: text

   dsp clock mux VIOLATION seed 1 at 590.606 ns: high pulse of 5.590 ns ending at 590.606 ns (switch from pll48 selected at 590.406 ns)
   dsp clock mux narrowest high 0.112 ns, narrowest low 6.028 ns, 75 violations
   bit-clock mux narrowest high 0.199 ns, narrowest low 20.000 ns, 14 violations

The directed cases that pass on both RTL versions were run on scratch copies
of the RTL with one fault each, which are not kept. Each fails:

=====================================================  ===========================  ==========================================
Fault put into the copy                                Case                         Result
=====================================================  ===========================  ==========================================
Bit-clock mux requests ignore the block                ``late_source``,             i2s_bclk never reaches the output;
                                                       ``restart_after_takeover``   98 and 15 check failures
dsp clock mux enable ignores its own block             ``restart_after_takeover``   5.002 ns pulse, pll48 never returns
Reset cycles counted on the synchronized reset, so a   ``late_pll``, ``power_up``   runts down to 0.273 ns when pll44 starts,
late PLL acts on an old reset (fault 3)                                             6 pll48 edges missing at power-up
scan_mode left out of the functional ANDs              ``scan_after_reset``         functional rises in scan_mode, runts
pll44 shown active one pll44 cycle before its cut      ``restart_after_cut``        runts down to 0.426 ns
=====================================================  ===========================  ==========================================

The same bench in Verilator (zero delay, functional models, edge window 0 to
0.05 ns, ``MUX_OPTIONS=+scan_in_reset``) passes seeds 1 to 220 on the RTL after
the reset scheme review, with the same steps and the same counts. Its times are
shorter by the 0.3 ns path, and its scan exits to i2s_bclk by up to 0.2 cycles
(worst 2.22 against 2.40), because it takes the dsp_clk edge on which the bench
releases the reset as the first one out of reset. The bench builds in Verilator
only with the splitting of large functions turned off.

For the first reset fix, a scratch bench, which is not kept in the repository
and cannot be rerun from a checkout, covered what this one did not then:
power-up with one of the four clocks stopped high from time zero, resets of
0.05 ns to 2 us at random phase with each clock running or stopped high or
low, dsp_clk stopped during the bit-clock mux reset, and select changes from
the release on. It ran 300 times in Verilator from random start values and 24
times in the simulator with the unit delays, all without a violation. It finds
the old RTL's stuck dsp_clk and its runts, and a copy of the fixed RTL without
the stale-block clearing left pll48_clk off the output after power-up with
pll44 stopped in 8 of 10 random starts.

Routed netlist
--------------

The bench has run on the routed netlists of two layouts, at ss_100C_1v60 and
at ff_n40C_1v95: the layout that ``make`` built from commit 5c4bbd5, and the
layout of commit ab82330, which has the outline at the die-area goal and the
project's own dsp_clk tree. The SDF comes from sign-off's own extraction of
each layout (for commit 5c4bbd5 the same parasitics as its requirement 7
table). Both muxes meet both limits on both layouts at both corners, in seeds 1
to 100 with 200 timed switches a mux each. Neither layout is yet the final
one, and the runs will be repeated on the final layout. The figures below are
of the layout of commit 5c4bbd5 unless the layout of commit ab82330 is named.

The netlist is flat, and synthesis has given the logic gates of the muxes new
names, so only their flops, clock gates, ANDs and OR are still named
``u_dsp_clock_mux.*`` and ``u_bclk_mux.*``. ``scripts/cut_clock_muxes.py``
starts from those cells and takes in every gate and buffer in front of them,
back to a top-level port, a register outside the mux or the dsp_clk tree. It
writes the two muxes as modules with their RTL ports, in which each such stop
becomes a port:

=============================  ==================================================================
Port                           Driven in the layout by
=============================  ==================================================================
pll48_clk, pll44_clk,          the top-level port of the same name
i2s_bclk, aes_bclk,
scan_clk, scan_mode
rst_n, dsp clock mux           the dsp_rst_n port
select, dsp clock mux          the CLOCK_CTRL.FAMILY register (``u_ahb_slave.family``)
rst_n, bit-clock mux           in_rst_n and the last stage of ``u_reset_dsp_input``, the two
                               inputs of that synchronizer's scan bypass
select, bit-clock mux          the INPUT_CTRL.SOURCE register (``u_dsp_core.u_regs.source_select``)
clk, bit-clock mux             each leaf of the dsp_clk tree that reaches a bit-clock mux flop
clk_out                        the OR3 of the mux
pll48_on, pll44_on,            their flops in the dsp clock mux
pll48_blocked, pll44_blocked
=============================  ==================================================================

The dsp clock mux is cut with 239 cells, 158 of them unnamed: its logic gates,
the pll48_clk and pll44_clk trees, and the buffers that placement and repair
put in front of it. The bit-clock mux is cut with 200 cells, 158 unnamed. On
the layout of commit ab82330 they have 216 and 171 cells. Its
flops are scan flops, and their scan enables are tied low. The bench's dsp_clk
drives the leaves of the dsp_clk tree directly, because it stands for a leaf
clock, on which the select and reset registers of the bit-clock mux run too.
The gates behind aes_enabled, active and switching of the bit-clock mux lie
outside the cut, so those ports are left undriven, and the directed cases,
which read them, are not run on the netlist.

``scripts/mux_sdf.tcl`` reads the routed database with the corner's cell
Liberty and parasitics and writes SDF for the whole block, and the cut keeps
the entries of its own cells and of the wires between them. The clock gates
keep their setup, hold and width limits, and a violation turns a gate's output
unknown as in the RTL runs. The flops' limits are set to zero, because their
inputs come from the bench or from another clock, where a violation is what the
synchronizers are there for, while their own paths are timed at sign-off.

The cells' rise and fall delays differ. The OR3 of the dsp clock mux falls
slowly into the root buffer of the dsp_clk tree (from A to X 0.25 ns rising
and 0.79 ns falling at ss, 0.09 and 0.24 ns at ff), so a steady clock leaves
the mux with a longer high phase:

===================  ================  ================  ================  ================
Source to clk_out    ss rise / fall    ss high phase     ff rise / fall    ff high phase
===================  ================  ================  ================  ================
pll48_clk            0.866 / 1.367 ns  +0.501 ns         0.270 / 0.445 ns  +0.174 ns
pll44_clk            0.880 / 1.345 ns  +0.465 ns         0.275 / 0.436 ns  +0.161 ns
scan_clk, dsp mux    0.937 / 1.319 ns  +0.382 ns         0.297 / 0.427 ns  +0.130 ns
i2s_bclk             1.014 / 1.976 ns  +0.962 ns         0.331 / 0.538 ns  +0.207 ns
aes_bclk             1.104 / 1.990 ns  +0.886 ns         0.358 / 0.542 ns  +0.184 ns
scan_clk, bit mux    1.846 / 2.654 ns  +0.808 ns         0.646 / 0.809 ns  +0.163 ns
===================  ================  ================  ================  ================

At ss a steady pll48_clk therefore leaves the mux 6.53 ns high and 5.53 ns
low. On the layout of commit ab82330 the pll48_clk path takes 1.016 ns rising
and 1.488 ns falling at ss, 0.472 ns apart. The specification states its 6.028 ns limit for equal rise and fall
delays ("ASRC block specification", section Clocks), so the judged runs give
every arc the mean of its rise and fall delays (``MUX_EDGES=equal``), where a
steady pll48_clk gives 6.028 ns again. Runs with ``MUX_EDGES=extracted`` keep
the delays apart and hold the widths to the steady phases instead (section
Release 1.0 on extracted edges). The source
windows come from the same delays, 0.05 ns wider on each side: with equal
edges 1.062 to 1.177 ns for the dsp clock mux and 1.445 to 2.300 ns for the
bit-clock mux at ss, 0.306 to 0.412 ns and 0.384 to 0.778 ns at ff. The
bit-clock window is the wider one, because scan_clk reaches that mux through
repeaters added in the layout. Up to 1.1% of the output rises fit two sources
and count for both.

The first runs failed with outputs that stayed unknown from the start. The
gate enables and the cut and release bits have no reset, and in four states
they start unknown. In seed 1 aes_bclk had not yet fallen when the bit-clock
mux left its first reset, and in seed 18 the first reset of the dsp clock mux
ended after 67 ns, before the pll48 side had seen its own cut bit through the
synchronizer, so its release bit turned unknown and held the request of pll48
unknown from then on. The RTL hides this, because its if statements take an
unknown condition as false. Real flops start at 0 or 1, and from random
start values the RTL passes ``mux-sim-power-up``, so the routed runs make each
mux's first reset 1 us longer (``+hold_first_reset``), after which seeds 1 to
100 pass.

Results with equal edges, seeds 1 to 100 at each corner (``make -j4 -f
tools/mux.mk mux-sim-routed-seeds MUX_CORNER=ss MUX_ROUTED_SEEDS="$(seq 1
100)" MUX_RESULTS=... MUX_PARASITICS=...``, and the same with
``MUX_CORNER=ff``), in cycles of the new clock where not given in ns. The RTL
column is the 500 seeds of the Results section:

=====================================================  ===============  ===============  ===============  ===============  ===============
Figure                                                 5c4bbd5, ss      5c4bbd5, ff      ab82330, ss      ab82330, ff      RTL
=====================================================  ===============  ===============  ===============  ===============  ===============
Runs ending in ``BENCH PASS``                          100 of 100       100 of 100       100 of 100       100 of 100       500 of 500
Narrowest pulse, dsp clock mux, high / low             6.028 / 6.028    6.028 / 6.028    6.028 / 6.028    6.028 / 6.028    6.028 / 6.028
Narrowest pulse, bit-clock mux, high / low             20.000 / 20.000  20.000 / 20.000  20.000 / 20.000  20.000 / 20.000  20.000 / 20.000
Slowest switch, dsp clock mux, old running (limit 8)   6.24             6.25             6.50             6.33             6.27
Slowest switch, dsp clock mux, old stopped (limit 72)  68.63            68.57            68.64            68.58            68.96
Slowest switch, bit-clock mux, old running (limit 8)   7.73             7.70             7.75             7.70             7.72
Slowest switch, bit-clock mux, old stopped             11.20            11.18            11.20            11.18            11.97
Least slack, bit-clock mux                             0.27             0.30             0.25             0.30             0.28
Gate timing violations                                 0                0                0                0                0
=====================================================  ===============  ===============  ===============  ===============  ===============

The slowest switches are 2.048 MHz to 12.288 MHz for the bit-clock mux and
pll44 to pll48 for the dsp clock mux, as on the RTL. The dsp clock mux
switches about a quarter cycle later on the layout of commit ab82330. There the
mux flops take their PLL clock 0.5 to 0.6 ns after the gates do, against about
3.2 ns on the layout of commit 5c4bbd5 (at ss), where a select change can come
up to 2.6 ns later and still be taken in the same cycle. Seed 1 at ss on the
layout of commit 5c4bbd5, for example:

.. code-block:: text

   dsp clock mux: 163 switches with the old clock running, 37 with it stopped, 14 reversal bursts,
     15 resets, 17 scan_mode entries, 13516 pulses measured, 66 ambiguous output rises
     dsp clock mux narrowest high 6.028 ns, narrowest low 6.028 ns, 0 violations
   bit-clock mux: 163 switches with the old clock running, 37 with it stopped, 4 reversal bursts,
     18 resets, 9 scan_mode entries, 12844 pulses measured, 144 ambiguous output rises
     bit-clock mux narrowest high 20.000 ns, narrowest low 20.000 ns, 0 violations
   BENCH PASS seed 1

With the extracted edges (seeds 1 to 20 at each corner) every run passes its
switch limits, and the narrowest pulses are those of a steady clock through
the mux, so a switch never makes a pulse narrower than the mux makes of a
running clock:

=============================  ==================  ==================  ==================  ==================
Narrowest pulse, high / low    5c4bbd5, ss         5c4bbd5, ff         ab82330, ss         ab82330, ff
=============================  ==================  ==================  ==================  ==================
dsp clock mux                  6.529 / 5.527 ns    6.203 / 5.853 ns    6.501 / 5.555 ns    6.183 / 5.873 ns
bit-clock mux (scan_clk)       20.808 / 19.192 ns  20.163 / 19.837 ns  20.758 / 19.242 ns  20.146 / 19.854 ns
=============================  ==================  ==================  ==================  ==================

``mux-sim-routed-checks`` runs seed 1 with the flops' own limits reported and
not enforced. At ss 2,204 of its 2,219 violations are setup violations at the
first stage of a synchronizer. The other 15 come within 5 ns of an edge of a
reset or of the bit-clock select, which reach those flops from another clock
by design: in scan_mode every reset passes its synchronizer, the bit-clock
mux's beat flops take their reset directly, a reset drops a gate's request at
once, and the bit-clock select reaches the enable flops through gates alone. At
ff 395 of 398 are at a first stage, and the other three follow reset edges in
the same way. On the layout of commit ab82330 2,193 of 2,208 at ss and 408 of
412 at ff are at a first stage, and the others follow a reset edge within
5 ns. None falls on a path within one clock.

``mux-sim-routed-fault`` forces the old branch's AND low at each running switch
and fails at both corners on both layouts, in seed 1 with 69 violations at ss
and 74 at ff on the layout of commit 5c4bbd5, and 70 and 75 on that of commit
ab82330:

.. code-block:: text

   dsp clock mux VIOLATION seed 1 at 1591.246 ns: high pulse of 4.766 ns ending at 1591.246 ns (switch from pll48 selected at 1590.406 ns)
   dsp clock mux narrowest high 0.550 ns, narrowest low 6.028 ns, 63 violations
   bit-clock mux narrowest high 0.837 ns, narrowest low 20.000 ns, 6 violations

Not run on the netlist: the directed cases of the reset scheme review and the
restart probe, which need the status ports; power-up from random register
values; scan_mode changed at random phase; the Verilator cross-check; and the
typical corner.

Release 1.0 on extracted edges
------------------------------

The 6.028 ns that the README gives for the dsp clock mux is measured as the
specification states its limit. Every arc of the muxes takes the mean of its
rise and fall delays (``MUX_EDGES=equal``) and the sources run at 50% duty, so
a steady pll48_clk leaves the mux exactly 6.028 ns high and 6.028 ns low. The
layout's own delays differ by edge. On the release layout the pll48_clk path to
clk_out rises in 1.046 ns and falls in 1.515 ns at ss, mostly because the OR3
falls slowly into the root buffer of the dsp_clk tree, so a steady pll48_clk
leaves the mux 6.496 ns high and 5.560 ns low. That duty distortion belongs to
the mux and the tree's root, and it is there whether or not the mux switches.
What requirement 6 asks of the switching logic is that a switch adds no
narrower pulse.

The bench's steady case measures the distortion. It holds each source on its
mux for 200 cycles, the bit clocks at 12.288 MHz, and reports the narrowest
high and low phase at the output. ``mux-sim-routed-seeds`` runs it beside the
seeds, and ``scripts/mux_summary.py`` prints each step's narrowest pulse next
to the narrowest steady phase of the same polarity among the sources that can
reach the output in that step (scan_clk only for the scan_mode steps). A pulse
more than 1 ps under that phase, the simulator's time step, is a miss, and the
run fails. ``make mux-summary-case`` shows that failure on a seed whose low
pulse under reversals was lowered by 0.242 ns. ``make signoff`` now runs both
edge settings at both corners.

The runs below are on the routed database of release 1.0 (commit 749e262,
whose layout is that of commit 40ac967), with SDF written from it and from
the sign-off parasitics of the release run at each corner, with the steady
case and summary described above. Each column is seeds 1 to 20 with 200 timed switches a mux, and
the steady case, all ending in ``BENCH PASS``::

   make -j4 -f tools/mux.mk mux-sim-routed-seeds MUX_CORNER=ss MUX_EDGES=extracted

and the same with ``MUX_CORNER=ff`` and with ``MUX_EDGES=equal``. Widths are in
ns, high / low, and the switching columns are the narrowest over every step
and seed:

========================================  ===============  ===============  ===============  ===============
Figure                                    ss, equal        ss, extracted    ff, equal        ff, extracted
========================================  ===============  ===============  ===============  ===============
dsp clock mux, steady pll48_clk           6.028 / 6.028    6.496 / 5.560    6.028 / 6.028    6.181 / 5.875
dsp clock mux, steady pll44_clk           6.561 / 6.561    6.986 / 6.136    6.561 / 6.561    6.697 / 6.425
dsp clock mux, steady scan_clk            20.000 / 20.000  20.371 / 19.629  20.000 / 20.000  20.115 / 19.885
dsp clock mux, narrowest while switching  6.028 / 6.028    6.496 / 5.560    6.028 / 6.028    6.181 / 5.875
bit-clock mux, steady i2s_bclk            40.690 / 40.690  41.166 / 40.214  40.690 / 40.690  40.858 / 40.522
bit-clock mux, steady aes_bclk            40.690 / 40.690  41.143 / 40.237  40.690 / 40.690  40.845 / 40.535
bit-clock mux, steady scan_clk            20.000 / 20.000  20.282 / 19.718  20.000 / 20.000  20.112 / 19.888
bit-clock mux, narrowest while switching  40.690 / 40.690  41.143 / 40.214  40.690 / 40.690  40.845 / 40.522
bit-clock mux, narrowest in scan_mode     20.000 / 20.000  20.282 / 19.718  20.000 / 20.000  20.112 / 19.888
Slowest switch, old running, dsp / bit    6.47 / 7.62      6.45 / 7.62      6.30 / 7.61      6.29 / 7.61
Pulses under the steady phase (misses)    0                0                0                0
========================================  ===============  ===============  ===============  ===============

At every step and corner the narrowest switching pulse equals the narrowest
steady phase of its polarity to the picosecond. The bit-clock mux's
narrowest pulse outside the scan_mode steps takes its high phase from aes_bclk
and its low phase from i2s_bclk. The equal-edges figures are those that
the release sign-off recorded, and the slowest switches are within 0.02 cycles
of them with extracted edges. The summary at ss with extracted edges reads:

.. code-block:: text

   dsp clock mux: 20 runs, 4000 timed switches, 0 violations
     steady phase, high / low: pll48_clk 6.496 / 5.560 ns, pll44_clk 6.986 / 6.136 ns, scan_clk 20.371 / 19.629 ns
       step                       switching high / low (ns)   steady high / low (ns)
       switch, old running                  6.496 /   5.560          6.496 /   5.560
       switch, old stopped                  6.496 /   5.560          6.496 /   5.560
       reversals                            6.496 /   5.560          6.496 /   5.560
       reset                                6.496 /   5.560          6.496 /   5.560
       scan_mode                            6.496 /   5.560          6.496 /   5.560
     no switching pulse narrower than the steady phase of the same polarity (tolerance 0.001 ns)

These runs were made one by one with the commands above, not by a whole
``make signoff``. The steady case, like the random
runs, was not run at the typical corner.

Not checked
-----------

The routed netlist has run only on the layouts of commits 5c4bbd5 and ab82330
and on that of release 1.0, and only in the random runs and the steady case.
With unequal rise and fall delays its pulses are held to the steady phases of
the same netlist and not to 6.028 ns, since the specification's limit assumes
equal delays. The steady case runs the bit clocks at 12.288 MHz only, the
fastest rate and so the narrowest phase that the random runs use. On the RTL the flops
have no clock-to-output delay, so races between an enable flop and its gate's
clock are only as good as the zero-delay ordering there, the gates' hold limit
is left at zero, and the setup limit of 0.3 ns is one figure for every slew
and corner. A switch towards a stopped
clock, and a clock stopping during a switch, are not timed, apart from the
directed restarts above. The gate enables have no reset, so in four states a
mux output is unknown after power-up until each running clock has fallen once
in the reset; the directed cases arm their checks only after that, and what
passes in that time is not checked. Power-up with a PLL stopped from time zero
is judged from zero or random start values only, for the same reason.
Restarts that break the specification's rule are reported by the probe, not
judged. Reversals have no completion limit in the specification and are only
checked for pulses and for ending on the selected clock. The test clock mux on
hclk is a plain mux2 and is not switched here.
