Closure at the die-area goal
============================

At RTL freeze the locked limits gained a die-area goal of at most
5,738,800 um2, and the whole sign-off of the layout of commit 3bb3f71 passed
while the project's own clock table did not. This record covers the outline at
the goal, the dsp_clk tree of our own that replaced the tree builder's, and
the runs that decided each step. Clock figures are insertion delays at
ss_100C_1v60 from the clock table (``make -f tools/checks.mk clock-table``),
midway between early and late arrival, on the parasitics that each row names.

Outline
-------

The frozen die, 2,954.25 x 1,969.5 um (5,818,396 um2), was set by the
coefficient row with a 60 um centre channel. ``flow/floorplan.py`` now takes
the die from the utilization rule and caps it at the locked goal, which gives
2,933.97 x 1,955.98 um (5,738,787 um2) and 46.1% utilization with the frozen
netlist's 313,946 um2 of cells after the scan swap. The coefficient row then
keeps 161.5 um of the core's width for its gaps. Two floorplans were judged at
global route, with the same netlist and settings:

===============================================  ================================  ============
Floorplan                                        Final global-route overflow       Result
===============================================  ================================  ============
30 um outer gaps, 39.6 um centre channel         361 tracks on 240 edges           kept out
Outer banks flush, three 53.8 um channels        250 to 270 tracks on about 200    kept
===============================================  ================================  ============

In both, the overflow sits in the centre channel's mouth (x 1,400 to 1,500 um,
y 1,400 to 1,700 um), where the AHB traffic and half the R-port data of banks
1 and 2 pass, and in the gap between hb_ram's top and hist_ram0's bottom
(x 500 to 600 um, y 500 um). With the banks flush, the outer bank's side pins
(csb, web and clk on met3) face the 19.8 um die margin, which the router used;
sign-off's LVS and DRC passed on that floorplan. The floorplan check now
allows a macro flush with the core's west or east edge.

The dsp_clk tree
----------------

At RTL freeze ``flow/clock_tree.tcl`` kept the fastest of 28 tree-builder
trials. The builder made binary trees of 10 to 13 stages, and its latency
moved by several tenths of a nanosecond between placements and calls, so the
spread of 0.52 ns could not be centred in the window. The tree is now planned
by our own script, with the builder left to hclk and the muxes' own flops
(the levels, cells and delays are in the specification, section Clock trees).
The figures that decided each step, at ss, on the extraction of the views
(``build/flow/views``), which reads 0.03 to 0.05 ns below sign-off's and 0.15
to 0.19 ns above the flow's final SPEF on these long nets. The first two rows
are whole sign-off runs (commits 3bb3f71 and ab82330); the others are
development builds of the tree script that became commit 4a0dc74, with the
constraints from before the bit-clock switch bounds (R3-5), each a full run of
``make views``:

=================================================================  ============  ==============  =============  =====================
Tree                                                               f48 dsp_clk   shift dsp tree  Clock slew     Bit-clock tree, shift
=================================================================  ============  ==============  =============  =====================
Tree builder, fastest of 28 trials (RTL freeze, sign-off SPEF)     3.13 to 3.65  3.20 to 3.72    met            3.36 to 3.50
Own tree, trunk and hubs, leaves of 40 sinks (sign-off SPEF)       3.15 to 3.80  3.15 to 3.80    546 pins over  not measured
Leaves of 24 within 150 um, fanout 12, wide upper nets             3.22 to 3.60  3.27 to 3.66    met            3.43 to 3.66
Gates with a hub per east column, clkinv_8 light hubs, ECO to 3.2  3.08 to 3.52  3.11 to 3.56    met            3.43 to 3.66
Bit-clock root at its sinks' centre, four parts                    3.06 to 3.42  3.09 to 3.45    met            3.72 to 3.91
Bit-clock root back at its mux, gates at their box middle          3.08 to 3.57  3.13 to 3.63    met            3.38 to 3.62
Default rule below the clock gates                                 3.07 to 3.47  3.13 to 3.53    met            3.38 to 3.62
=================================================================  ============  ==============  =============  =====================

What the rows found:

- The first own tree had leaves of up to 54 sinks spread over 580 um. At the
  typical corner 546 clock pins saw up to 319 ps of slew against 150 ps
  (sign-off's clocks check on the layout of commit ab82330). Leaves of at most
  24 sinks within 150 um cured it, and every later layout had no clock pin over
  130 ps on these estimates.
- Pads set after the tree on placement estimates overshot where the routed
  wire was longer than estimated: a leaf padded to 3.2 ns landed at 3.54 ns.
  The tree now pads only up to 3.0 ns on estimates and leaves the real
  balance to the ECO, which pads every early leaf to 3.2 ns on parasitics
  extracted with sign-off's rules.
- The latest sinks are the clock gates' registers, since a gate and its part
  buffer add a level, and above all hb_ram's 32 half-band registers at the
  south edge, whose wire from the half-band gate passes the gap between hb_ram
  and hist_ram0. With the wide rule that wire routed 1,142 um for 600 um of
  distance; the nets below the gates now keep the default rule.
- In shift the scan_clk pin reaches the dsp clock mux 0.03 to 0.06 ns later
  than a PLL pin, through the mux's own scan branch, and the bit-clock tree
  from scan_clk adds about 0.95 ns of repeater chain to the west edge.

Not run
-------

Three floorplans were not tried: AHB pins spread over the three channels, the
coefficient write path kept out of the centre channel, and the R ports routed
round the banks' outer sides. Global routing never reached zero overflow, so
every layout went into detailed routing with 250 to 450 tracks of overflow,
which the router resolved. The mux cells were not changed (a NAND-NAND AND-OR
would take about 0.2 ns off every tree but changes the frozen RTL), and no
clock gate was copied to serve the half-band registers at hb_ram's south-west
corner from nearer.
