Sign-off of the layout at RTL freeze
====================================

This run took the design from a clean checkout of commit 3bb3f71, whose RTL is
that of commit 9ad9083 (the last clock mux change), through ``make`` to the
final database and the hand-off views, and then ran the whole sign-off and the
project's own checks on it. The sign-off command passes every check. The
project's clock table still misses the insertion-delay window by 50 to 120 ps,
so the block is not yet signed off.

.. image:: layout.png
   :width: 600

RTL freeze
----------

The RTL is frozen at commit 9ad9083. From here on an RTL change needs a
reason from a report, a review or a failing test, named in its commit.

Sign-off
--------

``signoff run signoff/asrc.toml -j 6 --record`` in the clean checkout, with
the layout that ``make THREADS=8`` built there:

.. code-block:: none

   PASS  structure    7 of 7      PASS  slack        72 of 72
   PASS  equiv        6 of 6      PASS  electrical   28 of 28
   PASS  crossings    15 of 15    PASS  clocks       33 of 33
   PASS  bench        14 of 14    PASS  power        5 of 5
   PASS  coverage     3 of 3      PASS  ir           2 of 2
   PASS  gatesim      12 of 12    PASS  routing      6 of 6
   PASS  mutants      2 of 2      PASS  drc          3 of 3
   PASS  rtl          6 of 6      PASS  lvs          11 of 11
   SIGNOFF PASS asrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

==================================  ==========================  ==============
Figure                              Limit                       This run
==================================  ==========================  ==============
Setup slack f48, ss (ns)            >= 0                        +1.086
Setup slack f44, ss (ns)            >= 0                        +1.086
Setup slack shift, ss (ns)          >= 0                        +1.086
Hold slack, worst corner (ns)       >= 0                        +0.102 (ff)
Mean dsp_clk arrival, ss (ns)       3.0 to 3.6                  3.34 (f48)
Clock-pin slew at tt (ps)           <= 150                      144
Static IR drop                      <= 3%                       0.28% (5.1 mV)
Power, workload (mW)                                            95.5
Synthesized cells                   planned 38,000, <= 76,000   24,982
Utilization, routed                 46% at the start            46.5%
Mutants caught, all and control     26 of 30, 14 of 20          26, 17
Coverage, lines and branches        90%                         98.9%, 98.3%
Router and DRC markers              0                           0, 0
==================================  ==========================  ==============

The same setup figure in all three modes is the half-cycle path from the
pll48 branch's falling-edge enable flop to its clock gate. The first data path
is a lane's interpolated coefficient into its product stage at +1.10 ns.
Global routing ended with 778 tracks of overflow on 669 gcell edges (0.1% of
the die above 100%), which detailed routing resolved with no marker. Power and
IR drop rest on the SRAMs' typical view and the 4 mW per SRAM of the limits, so
they are estimates.

Project's own checks
--------------------

``make -f tools/checks.mk clock-table`` with sign-off's ss parasitics
(``CHECK_SPEF`` set to the sign-off run's ``parasitics/ss_100C_1v60.spef``)
gives the requirement 7 table. Times are in ns, insertion delay is measured
from the clock's pin to each sink with the mux included, midway between the
early and late arrival:

=====  ===========  ==============  =====  =======  =======  ====  ====  ====  ====  ========
Mode   Clock        Tree            WNS    Hold ss  Hold ff  Min   Mean  Max   Skew  Result
=====  ===========  ==============  =====  =======  =======  ====  ====  ====  ====  ========
f48    dsp_clk      dsp clock mux   1.10   0.46     0.10     3.13  3.34  3.65  0.52  missed
f44    dsp_clk      dsp clock mux   2.14   0.46     0.10     3.14  3.35  3.66  0.52  missed
shift  scan_clk     dsp clock mux   4.96   0.46     0.10     3.20  3.41  3.72  0.52  missed
f48    in_bclk_i2s  bit-clock mux   4.91   0.63     0.19     2.49  2.60  2.67  0.18  met
f48    in_bclk_aes  bit-clock mux   30.73  0.74     0.19     2.58  2.69  2.76  0.18  met
shift  scan_clk     bit-clock mux                            3.32  3.43  3.50  0.18  missed
f48    hclk         hclk mux        4.73   0.28     0.11     1.08  1.09  1.11  0.03  met
shift  scan_clk     hclk mux                                 2.41  2.42  2.44  0.03  met
f48    pll48_clk    pin             1.09   0.46     0.14     3.16  3.21  3.40  0.24  met
f48    pll44_clk    pin             1.71   0.40     0.12     3.13  3.14  3.21  0.08  met
=====  ===========  ==============  =====  =======  =======  ====  ====  ====  ====  ========

TNS is zero everywhere; f44 and shift give the same rows for the other trees.
On the flow's own parasitics, which price wires lower, the same tree reads
2.98 to 3.42 ns in f48, so the window is missed at the bottom there and at the
top on sign-off's. The spread of 0.52 ns leaves 80 ps inside the 0.6 ns window,
and the tree is not yet centred in it: its latest sinks are the far lane
registers and the coefficient banks' R-port clocks at the north-east corner.
The miss stands in the pending list as ``clock_table``.

``make -f tools/checks.mk modulator-port`` (flow parasitics) times the port
against a modulator clock fixed 3.3 ns after the PLL pins: worst setup +1.97
ns (mod_valid) in f48 and +2.30 ns in f44, worst hold +0.84 ns. It passes.

``make -f tools/checks.mk scan-shift`` traced eight chains of 637 and 638
flops with two lockup latches, shifted a pattern through all of them on the
final netlist and found no wrong bit. It passes.

Requirement 6 rests on the mux simulation of the RTL (record "Clock mux
switching"): no pulse under 6.028 ns in 500 seeds a mux and the directed
review cases, and a worst switch of 7.76 cycles of the new clock.

Not run
-------

The mux simulation has not run on the routed netlist, because the flat
netlist does not keep the two mux modules apart. The constraints still bound
the bit-clock mux's switch paths to 12 ns, not the 3 ns that the review asked
for (design review R3-5). The hand-off Liberty views were written but not
compared with the layout by any check.
