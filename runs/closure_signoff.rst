Sign-off at the die-area goal
=============================

Five layouts of the closure went through sign-off, each built by ``make``
from a clean checkout of its commit. The outline and the first tree of our
own are in the record "Closure at the die-area goal"; the tree of the last
layout, 40ac967, is in the record "Closure of the shift window". The picture
is that last layout.

.. image:: layout.png
   :width: 600

Runs
----

===========  ==============================  ========================================================
Commit       Run                             Verdict and what failed
===========  ==============================  ========================================================
ab82330      whole sign-off                  FAIL: clocks (546 clock pins over 150 ps of slew at tt),
                                             record (figures of the old layout)
21545f4      whole sign-off, stopped         electrical: a hold buffer drove 93 fF against 81 fF and
                                             left 1.71 ns of slew on its net; stopped at that
1de6288      whole sign-off (``make          electrical: column 0's hub, a clkinv_8, left 1.10 ns of
             signoff SIGNOFF_OPTIONS=        slew on five clock pins against 0.75 ns; every other
             --record``)                     check passed, LVS included
c2c82e3      ``--only electrical,clocks,     PARTIAL, all five passed
             slack,routing,antenna``
c2c82e3      whole sign-off, ``--record``    SIGNOFF PASS, 29 checks, DRC and LVS included
40ac967      ``make signoff SIGNOFF_OPTIONS  SIGNOFF PASS, 28 checks, DRC and LVS included (lock not
             =--record``                     applicable in that checkout); every own check passed
749e262      ``make signoff SIGNOFF_OPTIONS  SIGNOFF PASS with the release bars, 30 checks (lock and
             =--release`` (release 1.0)      record included); every own check passed
===========  ==============================  ========================================================

From the electrical check of 1de6288:

.. code-block:: none

   FAIL  electrical   25 of 28 items passed, 358 s
         fail slew/f48/ss_100C_1v60: 5 pins over; worst dsp_tree_c0_2/A 1.097 ns (at most 0.75)

The ECO now repairs design rules once more after its hold and setup repair
(commit 1de6288), and column 0's hub is a clkinv_16 again (commit c2c82e3).
The partial run of c2c82e3:

.. code-block:: none

   PASS  antenna      1 of 1 items passed, 159 s
   PASS  electrical   28 of 28 items passed, 310 s
   PASS  slack        72 of 72 items passed, 311 s
   PASS  clocks       33 of 33 items passed, 530 s
   PASS  routing      6 of 6 items passed, 625 s
   figures: wire_length_um=2.5242e+06 period_ns=12.056 setup_slack_ns=0.6719 hold_slack_ns=0.079586

The whole sign-off has not run on c2c82e3, whose only change from 1de6288 is
the size of one hub inverter.

Layout of commit 40ac967
------------------------

``make signoff SIGNOFF_OPTIONS=--record THREADS=6`` from a clean checkout of
commit 40ac967 (the checkout stood where sign-off's lock check found no
locked copy to compare with; CI compares it on every landing):

.. code-block:: none

   PASS  slack        72 of 72 items passed, 374 s
   PASS  clocks       33 of 33 items passed, 530 s
   PASS  routing      6 of 6 items passed, 675 s
   PASS  lvs          11 of 11 items passed, 1250 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=24914 die_area_um2=5.7388e+06 core_area_um2=5.5414e+06 cell_area_um2=3.8387e+05
            wire_length_um=2.5241e+06 power_mw=98.613 period_ns=12.056 setup_slack_ns=0.67478 hold_slack_ns=0.062619
   SIGNOFF PASS asrc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The same command then ran the project's own checks on that run's parasitics,
and all passed:

=====  ===================  ================  ====  ====  ====  =====  =================  =======
Mode   Tree                 Window or limit   Min   Mean  Max   Skew   Setup WNS          Result
=====  ===================  ================  ====  ====  ====  =====  =================  =======
f48    dsp_clk              3.0 to 3.6        3.05  3.22  3.43  0.38   +0.67              met
f44    dsp_clk              3.0 to 3.6        3.09  3.26  3.47  0.38   +0.67              met
shift  dsp tree, scan_clk   3.0 to 3.5        3.07  3.24  3.45  0.38                      met
shift  bit-clock tree       at most 3.5       3.10  3.17  3.28  0.18                      met
shift  hclk tree            at most 3.5       2.65  2.68  2.75  0.09                      met
f48    bit-clock tree       at most 3.5       2.08  2.15  2.26  0.18                      met
f48    hclk                 at most 3.5       1.21  1.24  1.30  0.09                      met
=====  ===================  ================  ====  ====  ====  =====  =================  =======

- Modulator port: MODULATOR PORT PASS; setup at ss +1.781 ns (f48) and
  +2.085 ns (f44) against a clock 3.3 ns after the PLL pins, with our mean
  arrival at the port registers 3.198 and 3.236 ns; hold at ff +0.259 ns
  (f48) and +0.272 ns (f44) against 1.219 and 1.220 ns.
- Scan shift: SCAN SHIFT PASS, eight chains of 637 and 638 flops, no wrong bit.
- Routed mux simulation on sign-off's extraction, 20 seeds of 200 switches
  each: narrowest pulse 6.028 ns at the dsp mux and 20.000 ns at the
  bit-clock mux at ss and at ff; slowest switch with the old clock running
  6.47 and 7.62 new-clock cycles at ss, 6.30 and 7.61 at ff.
- RTL mux simulation with scan_mode changed in reset, and the review cases:
  BENCH PASS. Four-state reset check: XCHECK PASS.
- Requirement 7 table: ``runs/timing_table.rst``, generated by the same
  command.

Global routing ended with 1,013 tracks of overflow; detailed routing resolved
it, and sign-off's routing, antenna, DRC and LVS checks passed.

Release 1.0
-----------

Commit 749e262 adds only comments and records to 40ac967. From a clean
checkout of it, in a folder beside the locked limits, ``make signoff THREADS=6
SIGNOFF_OPTIONS=--release`` rebuilt the layout (the same as 40ac967's: setup,
hold, cell area, wire length and power equal to the recorded figures) and ran
the whole sign-off with the release bars, then the project's own checks:

.. code-block:: none

   PASS  lock         2 of 2 items passed, 0 s
   PASS  lvs          11 of 11 items passed, 1137 s
   PASS  drc          3 of 3 items passed, 2190 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS asrc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The clock table met every window again (f48, f44 and shift), and the
modulator port, scan shift, routed mux simulation at ss and ff (20 seeds each,
0 violations), the RTL mux cases and the four-state reset check passed. CI
(``.ci/run`` with CI=true and an empty HOME, from a fresh clone of 749e262)
passed its seven steps: function (lock, design, bench, mutants), tests, flow,
flow-logs, equivalence, early and floorplan.

Project's own checks on the layout of commit c2c82e3
----------------------------------------------------

On sign-off's ss and ff extraction of the layout of commit c2c82e3 (from the
partial run), with ``make -f tools/checks.mk clock-table timing-table
modulator-port``. The requirement 7 table is ``runs/timing_table.rst``.

=====  ===================  ================  ====  ====  ====  =====  =================  =======
Mode   Tree                 Window or limit   Min   Mean  Max   Skew   Setup WNS          Result
=====  ===================  ================  ====  ====  ====  =====  =================  =======
f48    dsp_clk              3.0 to 3.6        3.09  3.27  3.53  0.44   +0.67              met
f44    dsp_clk              3.0 to 3.6        3.14  3.31  3.57  0.44   +0.67              met
shift  dsp tree, scan_clk   3.0 to 3.5        3.11  3.28  3.55  0.44                      missed
shift  bit-clock tree       at most 3.5       3.37  3.45  3.55  0.18                      missed
f48    bit-clock tree       at most 3.5       2.30  2.38  2.48  0.18                      met
f48    hclk                 at most 3.5       1.21  1.23  1.30  0.09                      met
=====  ===================  ================  ====  ====  ====  =====  =================  =======

The modulator port passes at both corners: setup at ss against a clock 3.3 ns
after the PLL pins, with our mean arrival at the 28 port registers 3.138 ns
(f48) and 3.182 ns (f44), and hold at ff against 1.206 ns, our mean arrival
there being 1.147 and 1.163 ns. The worst slacks are +1.811 ns of setup and
+0.246 ns of hold, both in f48.

Global routing ended with 1,254 tracks of overflow on ab82330, 733 on
1de6288 and 1,087 on 587 gcell edges on c2c82e3, more than the development
builds of the same scripts (250 to 450 tracks), which ran with the
constraints from before the bit-clock switch bounds and so with another
synthesized netlist. Detailed routing resolved it each time, and sign-off's
routing and antenna checks passed. On 1de6288, whose floorplan and routing are the same but for that hub,
sign-off's LVS passed.

Also on the layout of commit c2c82e3, from its clean checkout:

- ``make -f tools/checks.mk scan-shift``: SCAN SHIFT PASS, eight chains of
  637 and 638 flops, no wrong bit.
- ``make -f tools/sim.mk xcheck``: XCHECK PASS.
- ``make -f tools/mux.mk mux-sim-routed-seeds`` at ss and ff on the partial
  run's extraction, 20 seeds each: narrowest pulse 6.028 ns at the dsp mux and
  20.000 ns at the bit-clock mux at both corners, slowest switch with the old
  clock running 6.47 and 7.63 new-clock cycles at ss, 6.30 and 7.61 at ff.

Not run
-------

The whole sign-off of commit c2c82e3 then ran on the same build with
``--record``:

.. code-block:: none

   PASS  lvs          11 of 11 items passed, 1490 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=24914 die_area_um2=5.7388e+06 core_area_um2=5.5414e+06 cell_area_um2=3.8702e+05
            wire_length_um=2.5242e+06 power_mw=99.466 period_ns=12.056 setup_slack_ns=0.6719 hold_slack_ns=0.079586
   SIGNOFF PASS asrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The whole run through ``make signoff`` (with the own checks in one go) did
not run on c2c82e3; its own checks ran separately as listed above.
