Floorplan of release 3.0
========================

Release 3.0 puts release 2.0's netlist into a die a fifth smaller, at most
4,591,000 um2. Four coefficient banks side by side need 2,732.4 um, more than
the 2,583.8 um core of a 1.5:1 die of that area, so the arrangement was
designed anew (specification, section Floorplan): two rows, each with two
history banks on the west and two coefficient banks on the east, every
macro's lane port facing the lane band between the rows, hb_ram on the west
edge between the history rows, and the clock pins under the middle channel.
Every attempt below has the same die, 2,624.2 x 1,749.47 um (4,590,959 um2),
with cells, taps and macros at 57.5% of the core, and was judged at global
route before it was routed. The figures at global route are the flow's own
(f48 with scan_en free, router parasitics, ss).

A1 put the input capture and sample FIFO in a 200 um strip on the west edge,
with hb_ram beside it in the middle of the band between the history rows.
Global routing left 724 tracks of overflow on 562 gcell edges, all in a
column along hb_ram's west side and the strip's east edge. The FIFO hands the
half-band a whole frame, 192 wires, and with hb_ram between the strip and the
half-band's logic those wires went round the macro above and below it, along
the strip. The figure after the stage's repair was not kept, since the next
attempt reused the build folder, and so was its slack.

A2 moved hb_ram flush with the west edge and put the input side in a band
under it, over the south history row, so that the frame leaves eastward with
nothing in its way. Overflow fell to 25 tracks on 24 edges (12 after the
stage's repair), in two places: just under hb_ram's south-east corner, where
the frame and hb_ram's RW port wires (70 pins on its south edge) turn out of
the input band, and under coef_ram0's south-west corner, at the middle
channel's mouth. A2 was routed and given a partial sign-off (parasitics,
slack, clocks, electrical, power, routing), which passed: setup +0.879 ns in
f48 and f44, hold +0.157 ns at ff, 73.48 mW, and the dsp tree at 3.14 to
3.44 ns in f48 and 3.16 to 3.45 ns in f44 with 0.30 ns of skew on our own
clock table, the routed DRC clean.

The design review of the plan (design review, F3-1 to F3-5) showed the
corner of release 2.0's overflow repeated at five mouths. A3 put the middle
channel under a soft blockage like the other channels, kept a 20 um square of
the band free at every band-side corner of the row banks and at hb_ram's two
east corners, and moved the AHB pins from 30-80% to 55-85% of the north edge,
over the coefficient channel, so that the register port comes straight down
into the lanes' half of the band. Overflow fell to 8 tracks on 7 edges (3
after repair), now all at hb_ram's south-east corner. A3's ECO was stopped to
free the cores for A5.

A4 stopped the input region 60 um short of hb_ram's south-east corner and
30 um under its south edge, and raised hb_ram by 27.6 um so that the region
kept its area. One track of overflow was left, at the region's north-east
corner (627.9, 648.6).

A5 added the review's F3-2: the floorplan script moves each macro away from
the core's edge in 6.9 um steps until a met3 track crosses each of its side
pins, which moved the south history banks up 13.8 um and left hb_ram at
743.46 um. Overflow was 3 tracks on 3 edges (1 after repair), at the input
region's top edge and at hb_ram's south-east corner. A5 was routed and given
the same partial sign-off as A2, which passed: setup +0.660 ns in f48 and f44
(the worst path is now the input side's reset synchronizer into the input
capture, the same in both modes), +3.095 ns in shift, hold +0.159 ns at ff,
72.96 mW, 2.23 m of wire, the routed DRC clean. Our own clock table put the
dsp tree at 3.15 to 3.40 ns in f48, 3.16 to 3.41 ns in f44 and 3.15 to
3.39 ns from scan_clk in shift, with 0.25 ns of skew, so the window's 50 ps
margin holds at both ends. A5 became release 3.0's layout.

===  ====================  ===========  ============  ==========  ==========  ================  ============
Run  Sign-off (partial)    Setup f48    Hold ff (ns)  Power (mW)  Wire (m)    dsp_clk f48 (ns)  Skew (ns)
                                        (ns)
===  ====================  ===========  ============  ==========  ==========  ================  ============
A2   6 groups passed       +0.879       +0.157        73.48       2.27        3.14 to 3.44      0.30
A5   6 groups passed       +0.660       +0.159        72.96       2.23        3.15 to 3.40      0.25
===  ====================  ===========  ============  ==========  ==========  ================  ============

===  ==============================================  =================  ===============  ==========================================
Run  Change                                          Overflow (tracks,  WNS at global    Where the overflow sits
                                                     after repair)      route, f48 (ns)
===  ==============================================  =================  ===============  ==========================================
A1   input strip west of hb_ram                      724 (not kept)     not kept         along hb_ram's west side
A2   hb_ram flush west, input band under it          25 (12)            +0.32            hb_ram's south-east corner, under
                                                                                         coef_ram0's south-west corner
A3   middle channel and macro corners blocked,       8 (3)              +0.27            hb_ram's south-east corner
     AHB pins over the coefficient channel
A4   input region clear of hb_ram's corner           1 (1)              +0.44            the input region's north-east corner
A5   side pins on met3 tracks                        3 (1)              +0.64            the input region's top, hb_ram's
                                                                                         south-east corner
===  ==============================================  =================  ===============  ==========================================

Release 2.0's global route had 22 tracks (19 after repair). The WNS column
is the flow's setup slack as its repair after global routing starts, which
keeps 0.3 ns in hand.

What was not judged: A1, A3 and A4 were not routed. Power and the clock
window were measured on A2 and A5 only, since they need the routed database.

A5's layout is release 3.0's. The record run (release_3_0_record, a clean
checkout of commit 9e11e64 with an empty build folder) built it byte for byte
again and gave SIGNOFF PASS with every goal and every own check. Its first
attempt, on commit 5686de6, failed sign-off's IR drop check only, because the
supply points in the sign-off configuration still lay on release 2.0's strap
ends (``power.sources ... lies on no wire of VDD``); with the points of the
new straps the drop is 0.18%. Sign-off's report of the record run:

.. code-block:: none

   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS asrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The overflowed gcell edges of its global route are drawn in
``runs/congestion_3_0.png``, beside release 2.0's in
``runs/congestion_2_0.png``.

The release run (release_3_0, a clean checkout of commit 7d446c8 with
``make signoff SIGNOFF_OPTIONS="--release -j 6"``) built the same DEF byte for
byte and gave SIGNOFF PASS, 30 checks, with goals 8 of 8 and record 19 of 19,
and every own check passed. ``make check-views`` on its views put every timing
model within 10.3 ps of the routed database (``MODEL COMPARE PASS``, ``VIEW SDC
PASS``).
