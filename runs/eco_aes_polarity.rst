Release 1.2 ECO
===============

Release 1.2 changes input capture after the base layers of release 1.1 are
fixed. With INPUT_CTRL.SOURCE = AES3 the word clock is taken inverted, since
AES3 receivers send channel A with lrclk high (design review E-1), and two
framing faults after a source change that the review of that change found
are mended on the way (E-2 and E-3): a source change loads ``lrclk_last``
with 0, and the first edge of the new bit clock writes no frame.

The change lives in ``eco/``. ``eco/aes_lrclk_polarity.patch`` changes the
RTL, the testbench and ``design.json``; ``make eco-source`` applies it to a
copy of the sources in ``build/eco/source`` and ``make eco-synth`` synthesizes
that copy with the unchanged synthesis script, as the reference for
equivalence. ``make eco-route`` runs ``eco/aes_lrclk_polarity.tcl`` on a copy
of release 1.1's final database, routes the touched nets with
``eco/route_held.tcl`` and puts their routes into the ECO's DEF, and
``make eco-final`` and ``make eco-views`` write the database, GDS and
hand-off views from it. ``rtl/``, ``tb/``, ``constraints/`` and ``flow/`` are
release 1.1's, so ``make`` still builds 1.1's database, which is the ECO's
start. Sign-off of the ECO is ``signoff/asrc_aes_polarity.toml``, which
includes the same locked limits as release 1.1's configuration and shares its
modes, macros, scan, structure, crossings and supply
(``signoff/asrc_common.toml``). ``signoff validate`` reads it with "The keys,
types and limits are valid". Its own goals hold cells added, removed, moved
and resized at 0 and the rerouted nets at 16, the nets whose pins change.

The ``eco/`` folder, ``signoff/asrc_aes_polarity.toml`` and the ``eco-*`` and
``signoff-eco`` targets named in this record are those of commit 9714fcd, and
they build from a checkout of that commit.

The change in the netlist
-------------------------

The script finds every object by query: the word clock behind the input
buffers of port aes_lrclk, the registers ``aes_last``, ``lrclk_last`` and
``framed`` of input capture by name, the logic loads of ``framed`` behind
its buffers (scan data pins stay), and for each spare the free cell of its
kind in the input clusters nearest to the cells that it joins. A spare is
free when every input is on its cluster's tie net and its output is open.
From ``build/eco/work/change.txt``:

.. code-block:: none

   AES3 word clock: net390, inverted: _22280_, into _41981_/C1, _41981_/A2
   source select: net4971, inverted: net4972, as registered: u_input_capture.aes_last
   lrclk_last next state: u_input_capture.lrclk_sample
   framed: u_input_capture.framed, into _41976_/A1, _41015_/A, _41006_/A

==========================  =================================  ==============================================
Function                    Cells                              Connections
==========================  =================================  ==============================================
Word clock inverted         none                               the a222oi's two inputs from the inverter
                                                               behind the word clock move to the word clock;
                                                               the inverter is left driving nothing
Registered select taken up  ``spare_input_2_10`` (buf_2)       A from ``aes_last``
Source changed              ``spare_input_2_9`` (mux2_2)       S from the buffer, A0 the select, A1 its
                                                               inverse (both from synthesis's inverters)
``lrclk_last`` next state   ``spare_input_1_9`` (mux2_2)       A0 ``lrclk_sample``, S source changed, A1 stays
                                                               on the tie net; X to ``lrclk_last``/D
``framed`` held low         ``spare_input_2_0`` (inv_2),       ``framed`` inverted, NOR with source changed,
                            ``spare_input_2_4`` (nor2_2),      buf_4 to the three logic loads
                            ``spare_input_2_11`` (buf_4)
==========================  =================================  ==============================================

Six spares are used, five of cluster ``spare_input_2`` and one of
``spare_input_1``; 318 of the 324 stay free. No cell is added, removed,
moved or resized. Sixteen nets change their pins: six new ones, the ten
that gain or lose a pin (the word clock, the bypassed inverter's output, the
select and its inverse, ``aes_last``, ``lrclk_sample``, ``framed`` and its
buffered net, and the two clusters' tie nets).

Routing with every other wire held
----------------------------------

The router moves neighbouring wires when it routes a changed net on a routed
database. ``eco/route_held.tcl`` therefore works in a scratch session read
from the ECO's DEF, in which every other routed net (38,107 of them, 612,099
shapes) becomes a special net with fixed shapes, so global and detailed
routing see only the 16 touched nets. ``scripts/splice_def_nets.py`` then
replaces those 16 entries of the ECO's DEF with the routed ones and checks
that their pins agree; every other line of the DEF stays 1.1's. From
``build/eco/work/summary.txt``:

.. code-block:: none

   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 2296 um.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The antenna rule is met by the routing itself; no diode was added. The
picture shows the touched nets over the input side (``make eco-picture``,
x 0 to 520 um, y 280 to 640 um): the word clock at the west edge, the two
clusters at x 320 to 360 um, the registers of input capture at x 150 to
180 um and the FIFO's write enables at the upper right.

.. image:: eco_1_2.png

Global routing of the whole design, set up as the flow's global routing stage
(``eco/global_overflow.tcl``: every signal wire taken off, then a global
route of all nets), gives 33 tracks on 31 gcell edges on release 1.1's final
database and 20 tracks on 19 edges on the ECO's. The flow's own figure of
20 tracks (16 after its repair) is from its global routing stage, on the
database before hold repair and antenna diodes, so the two figures above are
the ones to compare. The change of 13 tracks for 16 nets shows how much a
global route of this design moves with small changes; the ECO adds no
overflow on that comparison.

Attempts that did not stand
---------------------------

======  ===========================================================  ===============================================
Step    What was tried                                               What it showed
======  ===========================================================  ===============================================
a       The polarity alone, with the nearest free spare inverter     Routed clean on 3 nets, but the spare lies
        (``spare_input_1_0``) between the word clock's input         600 um from the input buffer and the logic.
        buffer and its logic                                         Kept until the review's findings came in.
b       The polarity on that spare, and the source-changed logic     Sign-off's electrical check failed at ss: the
        as NOR and AND-OR-invert on ``aes_last`` and the select,     word clock's delay cell 0.956 ns of slew over
        ``framed`` held low by an inverter and a NOR gate            352 um (limit 0.75), ``aes_last`` 0.835 ns
                                                                     into two spare inputs 215 um away, the
                                                                     comparison 0.969 ns, and the NOR gate on the
                                                                     447 um net to the FIFO's write enables
                                                                     1.591 ns and 92.6 fF (limit 86.07 fF).
c       The same, with the crossing of the select into the FIFO's    The crossings check found 1,578 new crossings
        write side not yet listed                                    in each functional mode, from the retimed AES
                                                                     enable and its block through the frame write
                                                                     into the FIFO's write side. They are listed in
                                                                     the ECO's configuration with their reason.
d       ``[frozen] layers`` naming the layers that the change        The key names the layers that must stay as
        uses (met1 to met4 and their vias)                           they were, so every one of them failed.
e       ``[frozen] layers`` holding li1 and mcon besides via4 and    13 changes on each: a new contact at each of
        met5                                                         the six spare outputs, the one at the bypassed
                                                                     inverter's output gone, and pins reached again
                                                                     at other access points. The cells' pins are on
                                                                     li1, so a spare's open output can only be
                                                                     joined through a new contact. This stands in
                                                                     ``signoff/pending`` (eco_contact_layers).
f       A make target named ``eco`` for the whole ECO                The flow's ECO stage already has that name,
                                                                     so ``make final`` ran into the new target and
                                                                     stopped, in the first clean checkout.
======  ===========================================================  ===============================================

The kept version bypasses the inverter that synthesis put behind the word
clock, which needs no spare and keeps the word clock's wire short (121 um, against
99 um in 1.1). A spare
buffer at the cluster takes up ``aes_last``, whose scan flop cannot drive
215 um within the slew limit into two gate inputs, a spare mux compares it
with the select and its inverse, both from synthesis's strong inverters, and
a spare buf_4 drives the long net to the FIFO's write enables.

The bench
---------

The patch adds the run ``+test=aes_polarity`` to the bench, written from the
interface and the specification. Both sources run at 192 kHz in F48 with a
tone of their own on each of the eight channels, AES3 with the new polarity
on all four lines. The run brings the block up on I2S, switches to AES3 in
mid-traffic, asserts in_rst_n alone in mid-frame and accesses INPUT_CTRL and
DSP_CTRL in the first hclk cycle after it, selects AES3 again, switches to
I2S, then runs a switch in manual ratio mode and one back. After each step it
checks that FRAME_COUNT steps once a frame at the end of the second slot,
that each output channel carries its own input's tone and all eight the
same input instant, and the existing tone check. The switches are timed from
the old source's bit position so that they meet the cases of E-2 and E-3:
FRAME_COUNT must not step at the new source's first lrclk fall, RATIO_NOW
after the next load must lie within 1% of 4 fin/fout, and in manual mode
every output frame must hold the new source's levels on all eight channels or
on none. The patch also mends the source model, which sent silence in three
existing runs (E-5), and the tone check now fails on a channel with no tone.

The run fails on release 1.1's RTL with the new-polarity source (scratch
copy of the patched sources with 1.1's ``rtl/input_capture.sv``):

.. code-block:: none

   1048423.1 ns ERROR AES3 after I2S: FRAME_COUNT steps from 198 to 199 between the two slots of a frame
   BENCH FAIL

and, with ``+keep_going``, on every AES3 window, with lines such as
"output channel 0 carries the tone of input channel 1". On the polarity
change alone, without the two fixes, its new checks fail:

.. code-block:: none

   664923.1 ns ERROR AES3 after I2S: RATIO_NOW 07998b30 after the load is -5.00% from 4 fin/fout (07fff1c6)
   1694243.1 ns ERROR I2S after AES3: FRAME_COUNT steps from 94 to 95 at the first lrclk fall of the new source
   2425691.7 ns ERROR AES3 in manual mode: output frame 36 channel 0 is 919a1d in a frame of the new source, sent 399999
   2477063.1 ns ERROR I2S after manual mode: RATIO_NOW 077d1677 after the load is -6.39% from 4 fin/fout (07fff1c6)

It passes on the patched RTL (seeds 1 and 7), and sign-off's gate
simulation runs it on the patched synthesis and on the ECO's netlist. The
seven runs take about 35 s in Verilator (sign-off's rtl_simulation_s 34.8 s),
against the 40 s that sign-off allows. The switch timing rests on the bus
write reaching the bit-clock mux 77 to 103 ns after it starts, which was
measured with a probe in a scratch copy; if that moved by more than about
28 ns, the switches would stop on other bits and the checks would pass
without meeting E-2 and E-3. E-2 is checked at the output only from I2S to
AES3, and only F48 at 192 kHz was run.

Paths of the ECO
----------------

``make eco-paths`` times the word clock from its pin and every path through a
net that the ECO added, in f48 on sign-off's parasitics of the record run
below, setup at ss and hold at ff. The AES3 inputs have an input delay of 40%
of the bit-clock period (32.552 ns of 81.38 ns).

.. code-block:: none

   Path                                Setup ss (ns)  Hold ff (ns)
   from aes_lrclk                            +43.367        +0.423
   through eco_aes_last                      +69.106        +0.834
   through eco_framed_gated                   +1.719        +0.657
   through eco_framed_kept                    +1.719        +0.657
   through eco_framed_n                      +70.388        +0.657
   through eco_lrclk_last_next                +7.163        +0.518
   through eco_source_changed                 +1.719        +0.834
   ECO PATHS PASS

The +1.719 ns paths are bounded, not clocked: they start at the select's
block bit on dsp_clk and end at the FIFO's write enables, under the 12 ns
crossing bound of the constraints (design review E-7). Through the frame
write they are the new worst setup path of shift mode (+1.721 ns at ss, where
1.1 had +3.016 ns); f48 and f44 keep 1.1's worst paths.

Sign-off and own checks
-----------------------

From a clean checkout of commit d1d13ce with an empty build folder,
``make signoff SIGNOFF_OPTIONS="--record -j 4" SIGNOFF_JOBS=2 THREADS=6``
built release 1.1's database (its DEF equal to release 1.1's), the ECO, both
synthesis netlists and both sets of views, then ran both sign-offs side by
side with their own checks, in about 80 minutes from 11:58. It exited 0:

.. code-block:: none

   PASS  frozen       8 of 8 items passed, 456 s
   PASS  bench        15 of 15 items passed, 415 s
   PASS  gatesim      14 of 14 items passed, 2149 s
   PASS  lvs          11 of 11 items passed, 2051 s
   PASS  drc          3 of 3 items passed, 3226 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS asrc_aes_polarity: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS asrc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The ECO's figures, recorded in ``runs/signoff.csv`` under asrc_aes_polarity:
setup +0.563 ns (f48, ss), hold +0.147 ns (ff), cell area 389,930 um2, wire
2.457 m, power 102.1 mW, IR drop 0.29%, 39,383 timed and 19,346 excepted
endpoints, 24,794 synthesized cells, mutants 86.7% and 85.0%, coverage
98.9% of lines and 98.3% of branches, bench 38.1 s. Release 1.1's recorded
figures came out unchanged. Gate simulation ran every bench run, the new one
included, on the patched synthesis and on the ECO's netlist.

Own checks on the ECO's database and sign-off's parasitics, all passed: the
synthesis log of the patched copy; the requirement 7 table
(``runs/timing_table_1_2.rst``: dsp_clk 3.10 to 3.37 ns in f48, 3.12 to
3.39 ns in f44 and from scan_clk in shift, the bit-clock tree 3.33 ns in
shift, every window met by 100 ps or more at each end); the modulator port
(f48 setup +1.312 ns, hold +0.243 ns; f44 +1.682 and +0.253 ns); the scan
shift through all eight chains (5,241 bits checked, none wrong); the routed
mux simulation at ss and ff on equal and on extracted edges, 20 seeds each
(narrowest pulse 6.028 ns and 20.0 ns, slowest switch 6.48 and 7.62 cycles at
ss, 6.34 and 7.61 at ff, no switching pulse narrower than the steady phase);
and the four-state reset check of the patched RTL. ``make eco-check-views``
then passed on the same checkout: the six timing models within 7.5 ps of the
routed database, and each mode's constraints read alone. Against release
1.1's models only the aes_lrclk arcs move, by up to 0.155 ns at ss, since
the inversion exchanges their rise and fall tables; every other arc is within
3.2 ps.

The release run: from a clean checkout of commit 9714fcd with an empty build
folder (the commits after d1d13ce change documents, the reason texts of the
ECO's configuration and the database path of the ECO's own checks),
``make signoff SIGNOFF_OPTIONS="--release -j 4" SIGNOFF_JOBS=2 THREADS=6``
rebuilt both databases, both synthesis netlists and both sets of views and ran
both sign-offs with their own checks in 57 minutes from 14:02. It exited 0:

.. code-block:: none

   PASS  frozen       8 of 8 items passed, 359 s
   PASS  lvs          11 of 11 items passed, 1102 s
   PASS  gatesim      14 of 14 items passed, 1319 s
   PASS  drc          3 of 3 items passed, 1994 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS asrc_aes_polarity: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS asrc: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures (``build/signoff/*/report.json``) are the record run's, except the
bench time: 27.5 s for the ECO's seven runs and 26.6 s for release 1.1's six,
against 38.1 s and 30.1 s in the record run. Every own check passed with the
record run's figures: the synthesis log, the requirement 7 table
(``runs/timing_table_1_2.rst``, regenerated by this run with a relative
database path; its rows are the record run's), the modulator port, the scan
shift of all eight chains, the routed mux simulation at ss and ff on equal and
extracted edges, and the four-state reset check (XCHECK PASS), for both
configurations. In the same checkout ``make eco-check-views`` passed (the six
models within 7.5 ps of the routed database, MODEL COMPARE PASS, VIEW SDC
PASS), ``make eco-paths`` gave the table above unchanged (ECO PATHS PASS), and
``make eco-cell-kinds`` counted 35,363 logic cells and 324 spares, six of them
wired. Release 1.1's DEF from this checkout (``build/flow/.../6_final.def``)
is byte for byte the one that ``make`` builds from a clean checkout of
release 1.1's commit d709aa3 (MD5 6d79b854b8af549a17b8321e211e742b for
both, each built with THREADS=6).

CI (``.ci/run`` with an empty HOME) passed 9 of 9 steps on a clean clone of
commit d1d13ce in 18 minutes, the new step that applies the patch and runs
the ECO configuration's lock, design and bench checks included (55 s).

Not run or open
---------------

- ``make -f tools/checks.mk exception-counts`` on the ECO's database fails
  on two groups, which now also cover the FIFO's write side (design review
  E-7, ``signoff/pending``).
- li1 and mcon change at 13 contacts (``signoff/pending``).
- The values read during in_rst_n (E-4) and the four-state run of the
  top-level bench (E-6) are not checked.
