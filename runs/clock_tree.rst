Clock trees to the insertion-delay window
=========================================

The dsp_clk tree must deliver every sink 3.0 to 3.6 ns after the PLL pins, mux
included, with 0.6 ns of skew, in f48, f44 and shift from scan_clk, and the
other trees at most 3.5 ns with 0.8 ns of skew. On the trial route the tree
builder estimated 3.57 to 3.66 ns, and sign-off measured a mean dsp_clk arrival
of 3.68 ns. This record gives what we found in the tree, what changed in the
flow, and where the figures stand. All figures are at ss_100C_1v60 without
derates, on the parasitics that sign-off extracts, unless a row says otherwise;
for each sink we take the middle of its early and late arrival.

.. image:: layout.png
   :width: 600

Causes
------

The dsp clock mux stood 835 um north of the PLL pins, in the lane band, where
the placer had pulled it towards the registers around its flops. Every raw clock
crossed that distance before the mux through buffers of its own: two inverters
(0.35 ns) for pll48_clk and pll44_clk, and a separate tree of four to eight
levels for scan_clk, which also fed the bit-clock mux and the hclk test mux in
the middle of the die. The modes therefore differed ahead of the mux, and in
shift the hclk tree reached 3.97 ns and the bit-clock tree about 3.75 ns.

The mux itself takes 0.87 ns from the pin to its OR output (pin 0.08,
dlclkp_4 0.29, and2_4 0.26, or3_4 0.22). Behind it the tree builder makes a
binary tree of 10 to 13 stages of about 0.2 ns, stacking two levels at several
branch points. Its latency is not set by distance alone: on the final
placement the same builder gave trees whose latest sink lay anywhere from 3.49
to 4.27 ns, depending on the sink cluster size and leaf slew, and a clock buffer
list without the small cells, or a longer buffer distance, made it slower.

The nine SRAMs' clock pins sit at the far ends of the macro rows. The clock
pin of the R port of coef_ram3 lies at the north-east corner, 3.3 mm of wire
from the mux, and the nearest dsp_clk register lies 1.1 mm from it. As sinks of
the tree they made it deeper for every register; with them off the tree, the
same settings gave 0.1 to 0.4 ns less.

Latest dsp_clk sink on one placement, on placement estimates (ns):

=============================  ===================  ===========================
Tree builder settings          SRAM pins on the     SRAM pins off the tree
                               tree
=============================  ===================  ===========================
its own                        4.36                 3.51
clusters of 20 sinks           3.71                 3.51
clusters of 32 sinks           3.43                 3.35
=============================  ===================  ===========================

Fixes
-----

The clock pins are fixed side by side at the south centre, 8.28 um apart, and
the dsp clock mux stands on them: each branch's clock gate over its own pin in
the bottom row, its AND above it, the OR above the scan branch, and the mux's
flops in a region beside them (``flow/pins.tcl``, ``flow/regions.tcl``). The
three branches now see the same cells and the same few micrometres of wire.
The bit-clock mux sits at the serial pins on the west edge and the hclk test
mux at the hclk pin, and input capture with the sample FIFO moves into the
south band west of hb_ram, as the floorplan of the specification has it. The
mux cells are dont_touch, so that repair keeps the RTL's sizes in every branch.

scan_clk drives the scan branch of the dsp clock mux alone. The bit-clock mux
and the hclk test mux get repeater chains of clkbuf_16 along the bottom rows and
up the centre channel, which the tree builder leaves alone
(``flow/clock_tree.tcl``).

The SRAM clock pins come off before the tree is built and are hung on it
afterwards, each behind a copy of the path that drives its nearest leaf, taken
back one stage for every 450 um (``flow/post_cts.tcl``). Every pair of fourteen
cluster sizes and two leaf slews then builds a tree on the placement, and the
one whose latest dsp_clk sink comes earliest stands. Leaves that drive a clock
pin slower than 180 ps go up a size. The root is trimmed to 3.2 ns on placement
estimates (which read about 0.1 ns below sign-off), and the ECO sizes the root
and the SRAM copies once more on parasitics extracted with sign-off's rules
(``flow/clock_trim.tcl``, ``flow/eco.tcl``).

Results
-------

Sign-off's mean dsp_clk arrival at the port registers, and the spread of all
dsp_clk sinks (registers, SRAM clock pins and the lockup latch) on sign-off's
parasitics:

===============================  ============  ============  ============  ===================
Layout                           f48 mean      f44 mean      shift mean    f48 sinks
===============================  ============  ============  ============  ===================
Trial route                      3.68          3.70          3.69          not kept
Mux at the pins, tree trials,    3.30          3.32          3.31          3.18 to 3.64
SRAM pins hung (RTL 2934f43)
With ECO (RTL 6eae19c)           3.55          3.59          3.55          3.41 to 3.77
RTL freeze, with ECO (9ad9083)   3.34      3.35      3.38      3.13 to 3.65
===============================  ============  ============  ============  ===================

On the layout at RTL freeze, whose whole sign-off the record "Sign-off of the
layout at RTL freeze" gives, the registers lie 3.25 to 3.65 ns after the PLL pins in
f48 and 3.32 to 3.72 ns in shift, the SRAM clock pins 3.13 to 3.55 ns and 3.20
to 3.62 ns. The modes differ by 10 to 70 ps, where the trial route had separate
buffering ahead of the mux for each. The other trees stay under their ceiling
in the functional modes: hclk 1.08 to 1.11 ns, the bit clocks 2.58 to 2.72 ns.
In shift hclk reaches 2.41 to 2.44 ns and the bit-clock tree 3.36 to 3.50 ns,
at its ceiling. The clock-pin slew at the typical corner is 144 ps at most
against 150.

The window is met for the mean in every mode, and for all but 6 of 3,941
registers in f48 and 15 in shift, which lie up to 0.05 and 0.12 ns above it.
The tree builder's spread from one placement to the next is the main obstacle:
the fastest of its trees lay at 3.28, 3.49 and 3.35 ns on estimates on three
placements of nearly the same netlist. Sizing up the leaves of the late tail in
the ECO would take those registers in; a tree of our own above the leaf
clusters, four-way rather than binary, would take the whole latency some
0.5 ns lower by our estimate, and an AND-OR in the mux built as NAND-NAND about
0.2 ns. None of these has been tried.
