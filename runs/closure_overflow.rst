Global routing overflow
=======================

Release 1.0 went into detailed routing with 1,013 tracks of global-route
overflow, which the detailed router resolved. This record gives the cause,
read off the 1.0 database, and the floorplans that were judged at global
route to remove it. Every run here is the flow from synthesis to the stage
named, at THREADS=6, on the frozen netlist.

Diagnosis on the 1.0 database
-----------------------------

The router's congestion report (``congestion.rpt`` of the global-route
stage) lists 543 overflowed gcell edges. In 50 um bins, 868 of the 1,013
tracks lie in the channel between coefficient banks 1 and 2 (x 1,440 to
1,494 um, y 1,454 to 1,870 um), all on upright edges; 64 lie at the north-west
corner of hb_ram, where the gap under hist_ram0 meets the 30 um channel west
of hb_ram, and 44 at hb_ram's south-west foot.

.. image:: congestion_1_0.png
   :alt: Overflowed gcell edges of release 1.0, red upright and blue level

To see what crosses the hot spots, each net of the final DEF was joined to the
nets behind its buffers and inverters, and the route guides that cross a cut
line were counted by kind (``route.guide`` of the routing stage). Across the
centre channel at y = 1,650 um, 149 such nets:

=========================================================  =====
Kind                                                       Nets
=========================================================  =====
AHB slave to the register block and the AHB crossing        86
Coefficient R ports of banks 1 and 2, with their capture   51
registers in the north strip
Coefficient RW ports and write data                          5
Clock (hclk tree, SRAM branches of the dsp tree)             4
Scan ports and chain links                                   3
=========================================================  =====

The two outer channels, as wide, carried 28 and 30 nets, nearly all R-port
data of their banks. The AHB slave sits in the north strip beside its pins,
and the register block and the AHB crossing sit in the lane band below the
channel's mouth, so every AHB transfer passes that one channel. Each bank's R
port faces north, so its data and the registers that capture it after the
falling edge also cross a channel.

The upright demand sits on met2 because met2 has twice the tracks of met4
(0.46 um against 0.92 um pitch). In the 53.8 um channel met2 offers about 93
tracks after the 0.2 adjustment and met4 about 52 after its two power straps,
and the guides used both: 99 nets on met2 and 70 on met4 at the cut. Over the
whole die met4 carries only 6.4% of its capacity because the macros, 45% of
the die, close met1 to met4 entirely, and the lane band's short wires stay on
met1 to met3. The channel had too few tracks on every layer, so no layer
assignment could have cleared it.

At hb_ram's west side, the input-side region held only the registers of the
input capture and the sample FIFO, since synthesis leaves their gates without
the unit's name. The placer put 361 of those gates and 252 repair cells in the
30 um channel between the region's east edge and hb_ram, and 194 nets crossed
x = 520 um under hb_ram's foot. The gap between hb_ram's top and the history
row (64.8 um) carries hb_ram's R port, the half-band's writes into the history
banks' south edges and the addresses to hb_ram's west pins.

Floorplans judged at global route
---------------------------------

Overflow is the router's final congestion report, then the figure after the
repair of the global-route stage. WNS is that repair's estimate at the slow
corner.

====  ===============================================================  ===========  ===========  =========  =========
Run   Floorplan                                                        Overflow     After        WNS (ns)   Kept
                                                                       (tracks)     repair
====  ===============================================================  ===========  ===========  =========  =========
1.0   three 53.8 um channels, input-side region of registers only      1,013        986          0.577      
r1    outer channels 36 um, centre 89.5 um; the input side's gates     162          142          0.664      yes
      join its region
r2    r1 and the history row 34.5 um higher (99.3 um under hb_ram)     17           10           0.376      yes
r3    r2 at placement density 0.30                                     16           13           0.673      no
r4    r2 with a cell-free area 100 um deep under the centre channel    31           20           0.628      no
r5    r2 with 20 um cell-free strips along the faces to the lanes      26           22           0.593      no
r6    r2 with the register block in a region under the channel         73           68           0.636      no
r7    r2 with each lane in a region under its coefficient bank         48,604       (stopped)    (none)     no
====  ===============================================================  ===========  ===========  =========  =========

.. image:: congestion_1_1.png
   :alt: Overflowed gcell edges of the layout of commit 72b1167

The picture above is the global route of the layout that commit 72b1167
builds, with spare cells and the tree of run t10: 20 tracks on 19 edges in
the router's final report (the picture counts 18 entries of its congestion
report), nearly all under coefficient bank 1's south-east corner, where the
register port's request and response wires turn into the centre channel
(``make congestion-map``; the one of release 1.0 is at the top). The layout
of commit 780afdc, with the tree of run t7, had 24 tracks along the
coefficient row's foot and at hist_ram2's upper corners.

Run r1 cleared the centre channel (met2 overflow 903 to 1) and moved the
input side's gates into its region. The congestion then sat at hb_ram's
north-west corner (130 tracks), where the half-band traffic to the west and to
the history banks' south edges passes. Run r2 raised the history row by five
steps of the 6.9 um pattern, which the lane band (now 460 um high) can spare.

What remained after r2 was 16 edges of one or two tracks, which the router
reports as over the adjusted capacity with raw tracks still free. They lie
along the coefficient row's foot under bank 1's east end (x 1,040 to
1,420 um), where the RW read data of banks 0 and 1 and the R data of bank 0 run
east to the lanes beside the register block's fan-out, and at the upper
corners of hist_ram2, where the history banks' read data turn into the lanes'
sample registers. Runs r3 to r6 each attacked one of these and did worse or no
better: spreading the cells did not lower the through traffic (r3), and
pushing the register block away from the channel's mouth (r4), away from the
faces (r5) or into a fence (r6) moved its fan-out and piled it at the new
edges. Run r7 placed each lane under its own coefficient bank, as the
specification's floorplan sketch draws them, so that the banks' read data
would go straight down. Global placement then ended at -1,534 ns of TNS
(against -0.17 ns for r2), since every lane shares the MAC control, the
interpolator's phase and the lane sum at the centre, and the repair of those
paths overflowed 48,604 tracks. It was stopped at global route.

The clock tree on the new floorplan
-----------------------------------

The tree script finds its hubs, parts and gates by query, so it followed the
new floorplan, but its figures moved. Each row below is a full build from the
placement or the tree onward, then sign-off's slack, electrical and clocks
checks (``signoff run ... --only slack,electrical,clocks``) and the clock table
on that run's ss parasitics. Windows are 3.0 to 3.6 ns in f48 and f44, and
3.0 to 3.5 ns for the dsp tree in shift.

====  ==========================================================  ============  ============  ============  ==============================================
Run   Tree and flow                                               f48 (ns)      f44 (ns)      shift (ns)    Sign-off checks
====  ==========================================================  ============  ============  ============  ==============================================
r2    tree of release 1.0                                         3.08 - 3.56   3.12 - 3.61   3.10 - 3.58   slew 0.97 ns at column 0's parts; hold -0.018 ns
t1    column parts beyond 1,500 um on a second hub                3.11 - 3.60   3.15 - 3.65   3.13 - 3.62   hold -0.023 ns (shift, ff)
t2    north strip's registers in parts of their own; spare cells  3.10 - 3.63   3.12 - 3.66   3.12 - 3.66   passed
      in; ECO hold margin 0.15 ns
t3    a part too large for eight is halved beside the others;     3.13 - 3.60   3.16 - 3.62   3.16 - 3.62   passed
      a hub drives at most seven parts
t4    gate hubs on a second root inverter beside the mux          3.07 - 3.50   3.09 - 3.53   3.10 - 3.53   slew 0.779 ns at column 0's part
t4'   t4 without the north strip's own parts                      3.07 - 3.51   3.09 - 3.54   3.09 - 3.54   passed
t5    t4' with each gate group on a clkbuf_16 branch from the     3.12 - 3.48   3.15 - 3.50   3.15 - 3.50   passed
      mux in place of gate hubs and their root
t6    t5, the gates' near parts split to four leaves; the far     3.11 - 3.60   3.14 - 3.63   3.14 - 3.62   passed
      parts were left out of the split by mistake
t6'   t6 with parts of at most nine leaves under the hubs          3.08 - 3.58   3.11 - 3.61   3.11 - 3.61   passed
t7    t5 with every gate part, far ones too, at four leaves and    3.09 - 3.49   3.12 - 3.52   3.12 - 3.52   passed
      gate groups of four (commit e2b42b6)
t7'   t7 with gate groups of three                                 3.11 - 3.56   3.14 - 3.58   3.14 - 3.58   passed
t8    t7 with the far parts' buffers at the parts                  (not read)    (not read)    (not read)    slew 1.73 ns, 388 fF on the half-band gate
t9    t7 with a gate's light parts (under 0.08 pF estimated) on    (not read)    (not read)    3.13 - 3.43   not run (ECO's extraction)
      a clkbuf_8 and its parts over 0.14 pF halved to one leaf
t9'   t9 with one gate branch for every four northern gates        (not read)    (not read)    3.13 - 3.43   not run (ECO's extraction)
      (four branches) and the band's branch on a clkbuf_8
t10   t9 with the clkbuf_8 under 0.10 pF and only parts of three   3.10 - 3.37   3.12 - 3.39   3.12 - 3.39   passed
      leaves or more halved (commit 72b1167)
t10'  t10 with the clkbuf_8 under 0.12 pF                          (not read)    (not read)    3.11 - 3.45   not run (ECO's extraction)
====  ==========================================================  ============  ============  ============  ==============================================

On the new floorplan column 0's hub drove six parts, from the bit-clock mux's
dsp-side flops at the west edge to the capture registers of bank 0 in the
north strip, and left 0.97 ns of slew at the far ones; the second hub (t1)
cured that. In r2 and t1 a part that held both the north strip's capture
registers and the ratio loop under the row spanned the row and took a third
level, and its leaves landed 0.44 ns later than in release 1.0. In t2 a lane
band part of column 1 did the same, and column 1's hub drove eight parts on
0.52 pF in 0.79 ns; t3 removed the third level and split the hub's load. The
latest sinks were then the gated lane registers, a level deeper than the
rest, behind gate hubs on the trunk's root, which by then drove thirteen
inputs on 0.62 pF in 0.50 ns. A second root inverter for the gate hubs (t4)
took them 0.3 ns earlier, but loaded the mux's OR with 0.11 pF against
0.06 pF, which cost every sink 0.13 ns.

In r2 and t1 sign-off found six hold misses in shift at ff, from the FIFO's
write pointer (on the bit-clock tree) into its synchronizers (on the dsp tree),
by up to 0.023 ns, where the ECO's own timing had read +0.08 ns. The ECO now
keeps 0.15 ns of hold on its own timing, and every later run met hold.

Runs t5 and t6 showed the gate branches at work: the gated groups landed
early and took pads, and the top moved to the half-band gate's parts of seven
leaves (0.26 pF, 0.58 ns), then, once the near parts were split to four
leaves, to a far part of seven that the split had missed, 3.58 ns in f48.
Run t7 split every gate part and grouped the gates by four, so that four
branches load the mux's OR. Its tree is the one that commit e2b42b6 builds:
3.09 to 3.49 ns in f48, 3.12 to 3.52 ns in f44 and in shift, 0.40 ns of skew,
setup +0.647 ns and hold +0.083 ns on the partial sign-off. The shift window's
top, 3.5 ns, was missed by 16 ps, where release 1.0 kept 52 ps inside it; that
miss stood in ``signoff/pending`` until run t10. The latest sinks of t7 are the half-band's issue registers (3.49 ns in f48),
behind the half-band's clock gate, which serves 470 registers, 21 of its
leaves beyond 400 um, from the end of a 1,300 um branch, and then the gated
lane registers (3.42 to 3.48 ns). Run t8 moved the buffers of the gates'
far parts from beside the gate to the parts, so that the gate's net carried
the long wires: the half-band gate (sdlclkp_4) then drove 388 fF against its
limit of 334 fF, with 1.73 ns of slew at its far parts, and the change was
not kept. A buffer of its own between the half-band gate and its far parts
would have added a level (about 0.3 ns) to them, and was not tried.

Runs t9 to t10' started from the placement of commit 780afdc, which a clean
checkout rebuilds unchanged, and stopped after the ECO; only t10 went on to
the views, the partial sign-off and the clock table. The others were read on
the ECO's own extraction (sign-off's rules, ``5_4_eco_max.spef``): each
sink's late f48 arrival at ss, less 0.136 ns, which is what separates that
figure from the clock table's shift figure on the layout of commit 780afdc
(standard deviation 4 ps over the 3,960 sinks). On that layout the ECO's
extraction read the latest parts within 20 ps of sign-off's.

The reading of t7's layout that led to t9: a sdlclkp_4 gate takes about
3 ns a pF at the slow corner, three times a clkbuf_16, and each gate drove
its parts' clkbuf_16 inputs beside it. The half-band gate drove fourteen of
them, 0.10 pF of its 0.11 pF, in 0.76 ns; lane 0's product gate, at the end
of a branch with 0.59 ns of slew, took 0.72 ns for 0.05 pF. Run t9 gave the
light parts a clkbuf_8, whose input is half a clkbuf_16's: the lane gates
became 0.06 to 0.16 ns faster and lane 0's product parts fell from 3.47 ns
(sign-off's extraction of t7) to 3.36 ns (shift, the ECO's extraction). Its halving of parts over 0.14 pF split the half-band's
issue registers, which lie 550 um south of their gate at hb_ram's foot, into
three parts of one leaf, each with the whole wire to them, and they stayed
latest (3.43 ns). Run t9' gave the thirteen northern gates four branches
instead of three: the extra clkbuf_16 on the mux's OR cost the direct sinks
16 ps, the top did not move, and global routing rose to 38 tracks, since
every branch climbs the centre channel. Run t10 halves only parts of three
leaves or more and puts the clkbuf_8 on parts under 0.10 pF: the half-band
gate drove 0.09 pF in 0.68 ns, its issue registers landed at 3.39 ns (the
ECO's extraction), and on sign-off's parasitics the dsp tree spans 3.10 to
3.37 ns in f48 and 3.12 to 3.39 ns in shift, 0.27 ns of skew, with setup
+0.563 ns and hold +0.147 ns on the partial sign-off. Run t10' put the clkbuf_8 on parts up to 0.12 pF, and
lane 0's product part of 0.13 pF then landed latest (3.45 ns). Commit
72b1167 builds t10's tree.

The setup margin of t10, +0.563 ns against +0.647 ns on t7, is the half-band's
sum path from hb_ram's read capture registers (launched at 3.37 ns, late, on
a padded part of column 0) into the pair sums behind the half-band gate, which
now capture 0.08 ns earlier.

Not run: the tree builder on this floorplan in place of our own tree, and
the half-band gate copied to serve its far registers from nearer, which the
frozen netlist does not allow.

Whole sign-off of commit 780afdc
--------------------------------

A clean checkout of commit 780afdc beside the lock, with an empty build
folder, ran ``make signoff SIGNOFF_OPTIONS=--record`` at THREADS=6. The
layout it built equals that of run t7 (global route 24 tracks, 21 after the
stage's repair; the same clock table). Sign-off's verdict, from its log::

    PASS  slack        72 of 72 items passed
    PASS  electrical   28 of 28 items passed
    PASS  clocks       33 of 33 items passed
    PASS  lvs          11 of 11 items passed, 2045 s
    PASS  drc          3 of 3 items passed, 3331 s
    SIGNOFF PASS asrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``: setup +0.647 ns, hold +0.083 ns,
cell area 390,023 um2, power 99.9 mW, 39,379 timed endpoints of which 11,438
excepted (counted over single commands), wire length 2.456 m. The project's
own checks were run on the same build and parasitics while sign-off's DRC
ran, with the commands of ``make signoff``: the clock table missed in shift
(3.118 to 3.516 ns against 3.5 ns), and the modulator port (setup +1.429 ns,
hold +0.243 ns in f48), the scan shift through all eight chains, the routed
mux simulation at ss and ff on equal and on extracted edges, the four-state
reset check and the synthesis log check passed. ``make signoff`` ran them
again after sign-off; that second pass had not finished when these records
were written. The release run was not made, since the block is not signed
off.

Whole sign-off of commit 99bdf1d
--------------------------------

A clean checkout of commit 99bdf1d (the tree of run t10, and the open items
without the clock table's row) beside the lock, with an empty build folder,
ran ``make signoff SIGNOFF_OPTIONS=--record`` at THREADS=6 in 82 minutes. Its
placement and tree equal those of run t10 (the same placement hash, the same
tree database, the same final DEF and netlist), and global routing ended
with 20 tracks of overflow on 19 gcell edges, 16 tracks on 15 edges after the
stage's repair. Sign-off's verdict, from its log::

    PASS  antenna      1 of 1 items passed, 294 s
    PASS  electrical   28 of 28 items passed, 407 s
    PASS  slack        72 of 72 items passed, 415 s
    PASS  routing      6 of 6 items passed, 673 s
    PASS  clocks       33 of 33 items passed, 702 s
    PASS  lvs          11 of 11 items passed, 1661 s
    PASS  drc          3 of 3 items passed, 2926 s
    SIGNOFF PASS asrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures are in ``runs/signoff.csv``: setup +0.563 ns (f48, ss), hold
+0.147 ns (ff), cell area 389,930 um2, power 100.0 mW, 39,383 timed
endpoints of which 11,446 excepted, wire length 2.456 m, no DRC violation.
Every own check of ``make signoff`` then passed on that run's parasitics:

- clock table: dsp tree 3.096 to 3.366 ns in f48, 3.124 to 3.394 ns in f44
  and 3.122 to 3.393 ns from scan_clk in shift (skew 0.27 ns), bit-clock tree
  at most 2.32 ns (3.33 ns in shift), hclk 1.05 ns (2.42 ns in shift);
- modulator port: setup +1.312 ns at ss and hold +0.243 ns at ff in f48
  (+1.682 and +0.253 ns in f44), our mean arrival at the 28 port registers
  3.206 ns at ss and 1.214 ns at ff in f48;
- scan shift: eight chains of 637 and 638 flops, 0 wrong bits;
- routed mux simulation, 20 seeds of 200 switches at ss and at ff: on equal
  edges the narrowest pulse is 6.028 ns at the dsp clock mux and 20.0 ns at
  the bit-clock mux, the slowest switch 6.48 and 7.62 new-clock cycles (ss),
  6.34 and 7.61 (ff); on extracted edges a steady pll48_clk leaves the dsp
  clock mux 6.479 ns high and 5.577 ns low at ss (6.167 / 5.889 ns at ff),
  and no switch makes a narrower pulse of either polarity at either mux;
- the directed mux cases, the four-state reset check and the synthesis log
  check.

In the same checkout, moved to commit d709aa3 (records only), which rebuilt
nothing, ``make check-views`` passed: the six timing models within 7.5 ps of
the routed database on the views' own extraction (ss; 3.5 ps at tt, 2.4 ps
at ff), and each mode's written constraints read alone with no other warning.

Release 1.1
-----------

The same checkout, moved to commit d709aa3 (which adds only these records and
the recorded figures to commit 99bdf1d), ran ``make signoff
SIGNOFF_OPTIONS=--release``; its content-keyed steps rebuilt nothing, and the
run took 59 minutes. Sign-off's verdict, from its log::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  electrical   28 of 28 items passed, 420 s
    PASS  slack        72 of 72 items passed, 426 s
    PASS  clocks       33 of 33 items passed, 709 s
    PASS  lvs          11 of 11 items passed, 1634 s
    PASS  drc          3 of 3 items passed, 2804 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS asrc: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own row in ``signoff/pending`` (global_route_overflow) stood
during the run. Every own check of ``make signoff`` passed again with the
figures of the recording run: the clock table, the modulator port, the scan
shift, the routed mux simulation at ss and ff on equal and on extracted
edges, the directed mux cases, the four-state reset check and the synthesis
log check. Release 1.1 is commit d709aa3.
