ASRC block integration notes
============================

The block ``asrc`` is one hard macro for the mastering converter chip. It
takes eight audio channels from the I2S pins or the AES3 receiver on its west
edge and hands them to the modulator on its east edge at 192 kHz (F48) or
176.4 kHz (F44), clocked by the chip's two audio PLLs on its south edge and
controlled over AHB-Lite on its north edge. Its function and registers are
given in "ASRC block specification" and "ASRC block interface". These notes
give what the chip team needs to place it, clock it, power it and bring it up.

Outline
-------

The block is a rectangle of 2,624.2 x 1,749.47 um (4,590,959 um2), the
largest 1.5:1 die within release 3.0's die-area goal of 4,591,000 um2, a
fifth smaller than release 2.0's 2,933.97 x 1,955.98 um. Its core,
2,583.82 x 1,708.16 um, lies about 20 um inside every edge. The macros stand
in two rows, two history banks west and two coefficient banks east in each,
with hb_ram on the west edge between them, and the outer banks flush with the
core's west and east edges. The derivation of the outline and the macro
placement is given in "ASRC block specification", section Floorplan.

Pins by edge
------------

Each interface has its own edge, and its pins sit in a stretch of that edge
next to the logic that serves them. The edges of the interfaces are those of
every earlier release, and the stretches moved with release 3.0's floorplan. The LEF view gives the exact pin shapes, and "Pin positions"
below gives every pin's centre.

=====  =====  ========================================================  ==========================================
Edge   Layer  Pins                                                      Stretch of the edge
=====  =====  ========================================================  ==========================================
South  met2   pll48_clk, scan_clk, pll44_clk, dsp_rst_n, scan_mode,     300 um centred on scan_clk (x = 1,089.28 um),
              scan_en, scan_in[7:0], scan_out[7:0]                      under the middle channel, at the dsp clock mux
West   met3   i2s_bclk, aes_bclk, i2s_lrclk, i2s_sd[3:0], aes_lrclk,    510.7 to 723.5 um, at the input band under
              aes_sd[3:0], in_rst_n                                     hb_ram
North  met2   hclk, hresetn, hsel, haddr[13:0], htrans[1:0], hwrite,    55% to 85% of the width, over the channel
              hsize[2:0], hready, hwdata[31:0], hrdata[31:0],           between the north coefficient banks; hclk
              hreadyout, hresp, irq                                     at x = 1,089.28 um
East   met3   mod_sample[23:0], mod_channel[2:0], mod_valid, mod_ready  42% to 58% of the height, at the output
                                                                        stage in the lane band
=====  =====  ========================================================  ==========================================

Every input is budgeted for a sky130_fd_sc_hd__buf_4 driver, and every output
for a 20 fF load. Signal pins use met2 and met3 only, and the block routes
its own signals on met1 to met4. The supply pins are the met5 straps, which
the chip joins at their ends on the west and east edges (see Power).

Clock pins
~~~~~~~~~~

The six clock pins have fixed places, each next to the mux that it feeds.
The three inputs of the dsp clock mux sit side by side on the south edge,
under the middle channel of the south row where the dsp tree's trunk starts,
pll48_clk, scan_clk and pll44_clk from west to east, 8.28 um apart. Their
wires to the mux then differ by only a few micrometres, which is what lets one
tree serve f48, f44 and shift. The bit clocks enter on the west edge next to
the bit-clock mux at the foot of the input band, i2s_bclk first and aes_bclk
on the met3 track 8.16 um above it. hclk enters on the north edge at the same
x as scan_clk, so that the scan_clk repeater chain to the hclk test mux runs
straight up the middle channel.

In release 3.1's abstract (the hand-off LEF of the record run
release_3_1_final_record) these pins have their centres at the same places as
in release 3.0:

==========  =====  =====  ==============  ====================
Pin         Edge   Layer  Centre (um)     Release 2.0 (um)
==========  =====  =====  ==============  ====================
pll48_clk   south  met2   x = 1,081.23    x = 1,458.89
scan_clk    south  met2   x = 1,089.51    x = 1,467.17
pll44_clk   south  met2   x = 1,097.79    x = 1,475.45
i2s_bclk    west   met3   y = 530.74      y = 313.14
aes_bclk    west   met3   y = 538.90      y = 321.30
hclk        north  met2   x = 1,089.51    x = 1,467.17
==========  =====  =====  ==============  ====================

Pin positions
~~~~~~~~~~~~~

Release 3.1 was placed anew in release 3.0's outline and stretches, so 139 of
the 155 pins moved within their stretches, and the six clock pins and ten
others kept their places. The table is written from the hand-off LEF by
``make pin-table`` (``scripts/pin_table.py``), beside release 3.0's LEF, and
gives each pin's centre. The shapes and layers are those of release 2.0.

.. include:: pin_positions.rst

Clocks
------

==========  ===================================  ==================================================
Pin         Clock                                What the chip provides
==========  ===================================  ==================================================
pll48_clk   PLL A, 82.944 MHz                    raw PLL output, running whenever F48 may be chosen
pll44_clk   PLL B, 76.2048 MHz                   raw PLL output, running whenever F44 may be chosen
i2s_bclk    I2S bit clock, up to 12.288 MHz      from the pins, may be absent while AES3 is used
aes_bclk    AES3 bit clock, up to 12.288 MHz     from the receiver, may be absent while I2S is used
hclk        AHB clock, 50 MHz                    fabric clock
scan_clk    tester clock, 25 MHz                 shift only, held low in functional use
==========  ===================================  ==================================================

All clocks are asynchronous to each other. The block selects between the two
PLLs in its own glitch-free mux, following CLOCK_CTRL.FAMILY, and between the
two bit clocks following INPUT_CTRL.SOURCE. Either bit clock may stop at any
time without harm. A PLL or bit clock that has stopped may start again only as
section Clock restarts allows.

Modulator clock
~~~~~~~~~~~~~~~

The modulator must run on the PLL that CLOCK_CTRL.FAMILY selects, and its
clock must reach the modulator's port registers 3.3 ns after that PLL reaches
our pin, at ss. We build our dsp_clk tree around the same point. Every
register on it must see the clock 3.0 to 3.6 ns after the PLL pin, mux
included, and the final ECO pads every leaf that lands earlier than 3.28 ns
up to that time, on parasitics extracted with sign-off's rules (sign-off's
own extraction reads those leaves about 0.1 ns earlier). The
two sides of the port then act on nearly the same edge, and the port budget
below assumes that match. Every 0.1 ns by which the modulator's clock lands
early or late is taken from one side's budget.

At ff both trees are faster. We assume that the modulator's tree tracks the
corner as ours does, so its clock lands 3.3 ns times the ratio of our own mean
dsp_clk arrival at the port registers at ff to that at ss. On release 3.1's
layout that is 1.258 ns in F48 and 1.259 ns in F44, and against that edge the
port keeps +0.269 ns of hold on the outputs and +0.401 ns on mod_ready (F48,
run release_3_1_final_record). At ff the modulator's clock must therefore land
no more than 0.40 ns before and 0.27 ns after that point. A modulator tree
that stayed at 3.3 ns at ff would miss hold on every output by about 1.8 ns.

At the modulator port the outside gets 7.8 ns of the 12.056 ns period in F48
and 8.49 ns of the 13.122 ns period in F44. The block drives mod_sample,
mod_channel and mod_valid at its pins within 4.26 ns (F48) or 4.63 ns (F44)
of the common clock edge, which leaves 7.8 ns (8.49 ns) before the next edge
for the chip's wires and the modulator's setup. mod_ready, launched by the
modulator, may take up to 7.8 ns (8.49 ns) from that edge to reach our pin.
The port follows the valid/ready rules of "ASRC block interface", section
Modulator port.

On release 3.1's layout, with sign-off's extraction at ss, the dsp_clk
registers see the clock 3.11 to 3.38 ns after pll48_clk in F48 and 3.13 to
3.40 ns after pll44_clk in F44 (run table "Timing by mode and clock"), and the
28 port registers at a mean of 3.258 ns (F48) and 3.279 ns (F44). Against a
modulator clock 3.3 ns after the PLL pins the port keeps +1.681 ns of setup in
F48 (mod_ready into mod_valid) and +2.045 ns in F44.

Other inputs
~~~~~~~~~~~~

The serial inputs are sampled on the rising edge of their bit clock. Data and
word clock may change from a rising edge at our pin on, must be valid 45% of
the bit-clock period after it (40% for AES3), and are sampled on the next
rising edge. The AHB inputs, hresetn included, must be valid 9 ns after hclk
at the block, and the block's AHB outputs are valid 12 ns after it, which
leaves the fabric 8 ns.

Clock restarts
~~~~~~~~~~~~~~

To leave a clock that has stopped, a mux waits until that clock has shown no
edge for 64 cycles of the clock it counts on (the other PLL in the dsp clock
mux, dsp_clk in the bit-clock mux) and then cuts its branch. The mux
learns of an edge only through its synchronizers, so a clock that starts
again just as that window ends can pass a pulse of any width, and no logic in
the mux can prevent it. The chip must therefore keep this rule: a PLL or bit
clock that stops while its branch is open starts again only after the mux has
cut that branch. Software sees the cut as follows.

=================  ==========================================================================
Cause of the cut   The stopped clock may start again once
=================  ==========================================================================
family change      BUS_STATUS.ACTIVE_BRANCH shows the other PLL
source change      STATUS.ACTIVE_SOURCE shows the other source and STATUS.SWITCHING is clear
dsp_rst_n          dsp_rst_n has been asserted for 2 us with the other PLL running
in_rst_n           in_rst_n has been asserted for 2 us with dsp_clk running
power-up           BUS_STATUS.ACTIVE_BRANCH has shown a PLL for 2 us
=================  ==========================================================================

This is finding R3-4 of "ASRC block design review". When the rule is broken on
purpose, the restart probe of the mux simulation finds pulses down to
0.372 ns at the dsp clock mux output and 0.631 ns at the bit-clock mux output
(run record "Clock mux switching").

The power-up row is for a bit clock that has not run since power-up, such as
an I2S source connected after the converter. Power-up can leave its branch
open, and the bit-clock mux cuts that branch within about 70 dsp_clk cycles of
dsp_clk's first edge. The clock may start at any time after that cut, which
the 2 us cover.

Test mode
~~~~~~~~~

scan_mode and scan_en must be tied low, or driven low by the test
controller, in functional use. In scan_mode every scan flop runs on scan_clk,
and every reset follows its pin. In shift, scan_clk must reach every register
of the dsp tree 3.0 to 3.5 ns after its pin with at most 0.6 ns of skew, and
every register of the bit-clock and hclk trees within 3.5 ns with at most
0.8 ns of skew.

scan_mode drives the branch ANDs of both clock muxes and the hclk test mux
directly, so a change at the wrong moment can cut a clock pulse short. The
test program enters and leaves test mode in these steps (finding R3-6):

1. Assert dsp_rst_n, in_rst_n and hresetn, and hold scan_clk low.
2. Wait at least 1 us. By then every mux branch whose clock runs has closed
   its gate, since the slowest bit clock has a period of 488 ns.
3. Change scan_mode while the resets are still asserted and scan_clk is low.

Reset sequencing
----------------

The three reset pins are independent, and each may be asserted alone at any
time. At power-up all three must be asserted, so that the coefficient table
is marked invalid and the port is disabled before any audio moves. dsp_rst_n
and in_rst_n may be released in either order and at any distance. hclk must
run while dsp_rst_n or in_rst_n is asserted, and each of the two is held low
for at least three hclk cycles, because the bus side takes both through
two-flop synchronizers that assert at hclk edges. hresetn is asserted and
released with hclk, as the constraints time it (the AHB input delay), and a
transfer in the first hclk cycle after it is taken.

The dsp clock mux leaves reset through synchronizers on the PLL clocks and
then selects pll48, so PLL A must run before the datapath can leave reset.
pll48 normally reaches dsp_clk within about four of its cycles of the
release. When pll44 was the open branch and has stopped, it takes up to about
70, because the mux first waits out its 64-cycle window before it cuts the
pll44 branch (35 cycles on average and 69 at worst in the mux switching
simulation). The bit-clock mux is
controlled from dsp_clk, so no input is captured before dsp_clk runs.

While dsp_rst_n is asserted every dsp-side access ends in ERROR without
effect, and while in_rst_n is asserted so does every access to INPUT_CTRL,
also one taken in the two to three hclk cycles before BUS_STATUS shows the
reset. Software therefore waits until BUS_STATUS shows DSP_RESET and IN_RESET
clear before the steps below.

===========  ==============================================  ============================================================
Reset        What it clears                                  What software must do after it
===========  ==============================================  ============================================================
power-up     everything                                      Wait until BUS_STATUS.ACTIVE_BRANCH shows pll48. Write
(all three)                                                  CLOCK_CTRL.FAMILY if F44 is wanted and wait until
                                                             ACTIVE_BRANCH shows pll44. Write INPUT_CTRL.SOURCE if
                                                             AES3 is wanted. Write LOOP_CTRL if other gains are wanted.
                                                             Load COEF[0] to COEF[2047]. Write DSP_CTRL with
                                                             TABLE_VALID and PORT_EN set. Enable LOCK_GAINED in
                                                             IRQ_ENABLE or poll STATUS.LOCKED.
dsp_rst_n    family (back to F48), PORT_EN, TABLE_VALID,     As at power-up, except the source. The table contents
             MANUAL, RATIO, LOOP_CTRL, PERF, an access left  survive in the SRAMs, but software must either reload them
             pending by a timeout, the datapath and the      or read them back and check them before setting TABLE_VALID.
             loop                                            A write that had timed out never takes effect.
in_rst_n     source (back to I2S), input capture, FIFO,      Write INPUT_CTRL.SOURCE again if AES3 was used. Nothing
             history index and loop                          else is needed, because the output stays enabled and carries
                                                             zeros until the loop has locked again, and in manual mode
                                                             until 67 input frames have been written.
hresetn      IRQ_STATUS, IRQ_ENABLE, STALE and the bus side  Write IRQ_ENABLE again. Audio continues unchanged. A request
             of the AHB slave                                left by a timeout is kept and may still take effect.
===========  ==============================================  ============================================================

Coefficient table
~~~~~~~~~~~~~~~~~

The SRAMs keep the coefficients through every reset, but dsp_rst_n clears
DSP_CTRL.TABLE_VALID, and the output carries zeros until software sets it
again. After a dsp_rst_n alone, software either loads COEF[0] to COEF[2047]
again, or reads them back and compares them with its own copy, and only then
writes DSP_CTRL with TABLE_VALID and PORT_EN set. To reload the table in
operation, software first clears TABLE_VALID, because the output would
otherwise be computed from a partly new table.

Family change
~~~~~~~~~~~~~

A family change works like a datapath reset for the port:

1. Write CLOCK_CTRL.FAMILY and switch the modulator's clock to the same PLL.
2. Wait until BUS_STATUS.ACTIVE_BRANCH shows the new PLL. The block clears
   PORT_EN and empties its output buffer in the first dsp_clk cycle from the
   new PLL, so the port is silent from then on.
3. Set DSP_CTRL.PORT_EN again. Set earlier, it would be cleared by the
   switch.

The loop restarts with the switch and keeps the output muted until it has
locked on the new family.

If the selected PLL is not running, a dsp-side access ends in ERROR after the
timeout of 64 hclk cycles, and BUS_STATUS.STALE reads 1 until the access has
been answered on the dsp side. Every dsp-side access meanwhile ends in ERROR
at once, so software retries only once STALE is clear. If that PLL does not
come back, software writes the other family. The mux takes the other PLL once
it has counted 64 of that PLL's cycles without an edge from the stopped one,
and the pending access completes there and may still take effect. PORT_EN
must then be set again, as after any family change, and the stopped PLL may
start again only once ACTIVE_BRANCH shows the other PLL (see Clock restarts).

Power
-----

The block has one supply pair, VDD and VSS, which also feeds the nine SRAMs.
Its grid ends in met5 straps that run the full width of the block, 1.6 um
wide at a pitch of 27.2 um for each rail, and the chip must feed every strap
at both ends, on the west and the east edge. A strap fed at one end only would
drop four times as much at its far end. Release 3.1's layout, like 3.0's,
has 62 VDD and 63 VSS straps, 2,624.2 um long, and the sign-off configuration
feeds every one of them at both ends.

The specification limits the static drop inside the block, from those feed
points to any cell, to 3% of the typical supply of 1.80 V, which is 54 mV on
each rail, counting 4 mW for each SRAM. Drops add across levels, so the
chip's own drop from its pads to our strap ends comes on top and must fit in
what remains of the chip's budget after our 54 mV. For example, a chip budget
of 5% of 1.80 V leaves the chip 36 mV on each rail up to our feed points. The
via stacks at the strap ends carry the most current, so the chip's
connections there should not be narrower than the straps.

The sign-off of release 3.1's layout (run release_3_1_final_record) found a
worst drop of 3.3 mV (0.18%) inside the block, fed at both ends of every
strap. Release 3.0's was 3.2 mV (0.18%). That figure is an
estimate, because the SRAMs are counted at a flat 4 mW each on their
typical view (see SRAM timing views). We hold the block to the 54 mV
limit, not to the measured figure, so the chip should keep the full 54 mV in
its budget.

SRAM timing views
-----------------

The kit gives the nine SRAMs (sky130_sram_2kbyte_1rw1r_32x512_8 and
sky130_sram_1kbyte_1rw1r_32x256_8) a timing view at the typical corner only.
We use that view at ss and at ff, with a 10% derate on the macros' delays
in place of the 5% on cells. Every figure whose path passes through a macro
is therefore an estimate: the SRAM read paths in setup and hold, the power,
and the static drop. Where these notes and the run records give such a
figure, they say so.

Hand-off views
--------------

``make views`` runs the flow through to the final routed database and writes
the hand-off views from it into ``build/flow/views/``. Release 2.0's and 1.2's
views, the same files, are written from checkouts of their commits 92c1932
and 9714fcd.

=======  ===================================================  ==================================================
View     Files                                                Content
=======  ===================================================  ==================================================
GDS      asrc.gds                                             layout with the standard cells and the nine SRAM
                                                              macros merged
LEF      asrc.lef                                             abstract with pins, obstructions and the met5
                                                              supply straps
Netlist  asrc.v                                               final gate-level Verilog
SPEF     asrc_ss_100C_1v60.spef, asrc_tt_025C_1v80.spef,      parasitics of the final layout, extracted with the
         asrc_ff_n40C_1v95.spef                               kit's max, nominal and min rules
SDC      asrc_f48.sdc, asrc_f44.sdc, asrc_shift.sdc           constraints of each mode, with the port delays
                                                              resolved against the layout
Liberty  asrc_f48_ss_100C_1v60.lib and five more              a timing model for each family and corner (see
                                                              Timing models)
=======  ===================================================  ==================================================

In the repository the constraints of all three modes are one file,
``constraints/asrc.sdc``, which is read with the Tcl variable ``mode`` (or the
environment variable ``SIGNOFF_MODE``) set to f48, f44 or shift. It gives
every exception with its reason.

The results of the clock mux switching simulation are in the run record
"Clock mux switching". The table of WNS, TNS, worst hold, insertion delay and
skew for each mode and clock is written from the final routed database by
``make -f tools/checks.mk timing-table`` into the run table "Timing by mode
and clock" (``runs/timing_table.rst``).

Status
------

These notes describe release 3.1, commit 1ca2637, whose views ``make views``
writes from its own routed database, the layout built by commit 5471dd5
(record run release_3_1_final_record, a clean checkout; release run
release_3_1 gave SIGNOFF PASS). Release 3.0, commit 7d446c8, release 2.0, commit 92c1932,
release 1.2, commit 9714fcd, release 1.1, commit d709aa3, and release 1.0,
commit 749e262, still build from their own commits.

Release 3.1
~~~~~~~~~~~

Release 3.1 keeps release 3.0's outline, floorplan, ports and register map,
and mends four faults in the RTL:

- After dsp_rst_n or in_rst_n the output stays muted until the half-band unit
  has written 67 input frames ("ASRC block specification", section Mute), so
  manual mode never plays samples from before the reset.
- The port register has an 8-entry FIFO behind it (section Output stage), so
  no stall of mod_ready shorter than an output frame loses a sample.
- The bus side sees dsp_rst_n and in_rst_n only at hclk edges (see Reset
  sequencing above for what the chip must provide).
- An INPUT_CTRL access that the dsp side answers after in_rst_n fell ends in
  ERROR without effect, also when BUS_STATUS did not yet show the reset
  ("ASRC block interface", section AHB-Lite slave).

What changes for the chip:

- Every mask, since the block was synthesized, placed and routed anew, so
  the chip must take all of the views, the GDS included.
- The abstract's pin positions within their stretches (see Pin positions).
  The clock pins keep their places, and the edges, layers and shapes are
  unchanged.
- The reset rules of Reset sequencing: hclk runs while dsp_rst_n or in_rst_n
  is asserted, each is held for at least three hclk cycles, and hresetn is
  asserted and released with hclk.

The timing models have release 3.0's pins and arcs: ``make model-arcs``
found the same 166 pins and 296 arcs in each of the six models against views
built from commit 7d446c8. ``make check-views`` passed on release 3.1's views:
every model arc is within 7.2 ps of the routed database, and each mode's SDC
reads alone.

======================================  ============  ============
Figure                                  Release 3.0   Release 3.1
======================================  ============  ============
Die area                                4,590,959     4,590,959
                                        um2           um2
Cell area, routed                       392,556 um2   390,203 um2
Power on the workload, f48, tt          72.96 mW      73.24 mW
Setup slack at ss, f48 / f44            +0.660 ns     +0.813 ns
                                        / +0.660 ns   / +0.813 ns
Hold slack, every corner                +0.159 ns     +0.160 ns
dsp_clk insertion at ss, f48            3.15-3.40 ns  3.11-3.38 ns
Modulator port setup / hold, f48        +1.437 /      +1.681 /
                                        +0.354 ns     +0.269 ns
Static IR drop (estimate)               0.18%         0.18%
======================================  ============  ============

The figures are sign-off's and our own checks', release 3.0's from run
release_3_0_record and release 3.1's from run release_3_1_final_record. The
power figures rest on the SRAMs' typical view, so they are estimates.

Release 3.0
~~~~~~~~~~~

Release 3.0 is release 2.0's block in a die a fifth smaller, a new base
layout from the same RTL, netlist and constraints. What changes for the chip:

- The outline: 2,624.2 x 1,749.47 um (4,590,959 um2) in place of 2,933.97 x
  1,955.98 um (5,738,787 um2), still 1.5:1 (see Outline).
- The abstract and every pin position. The pins keep their edges, their
  layers and their shapes, and every one has moved (see Pin positions,
  written from the LEF by ``make pin-table``). The clock pins keep their
  order. The other pins are ordered within their stretch by the pin placer,
  as in every release, so their order along an edge differs from release
  2.0's: on the west edge 5 of the 13 pins keep their place in the order, on
  the south edge 3 of 22. The met5 supply straps are 62 VDD and 63 VSS,
  2,624.2 um long (see Power).
- Every mask, since the macros and the cells are placed and routed anew, so
  the chip must take all of the views, the GDS included.

What does not change: the ports (names, directions and widths), the
function and the registers ("ASRC block interface" is unchanged), the RTL
and the synthesized netlist (24,908 cells, as in release 2.0), the
constraints and the clocks. The timing models have release 2.0's pins and
arcs: ``make model-arcs`` found the same 166 pins and 296 arcs in each of the
six models against release 2.0's views (run release_3_0_record). Their
values change with the layout.

======================================  ============  ============
Figure                                  Release 2.0   Release 3.0
======================================  ============  ============
Die area                                5,738,787     4,590,959
                                        um2           um2
Cell area, routed                       395,423 um2   392,556 um2
Power on the workload, f48, tt          73.81 mW      72.96 mW
Setup slack at ss, f48 / f44            +0.649 ns     +0.660 ns
                                        / +0.681 ns   / +0.660 ns
Hold slack, every corner                +0.159 ns     +0.159 ns
dsp_clk insertion at ss, f48            3.13-3.39 ns  3.15-3.40 ns
Modulator port setup / hold, f48        +1.365 /      +1.437 /
                                        +0.287 ns     +0.354 ns
Static IR drop (estimate)               0.23%         0.18%
======================================  ============  ============

The figures are sign-off's and our own checks', release 2.0's from its
record run and release 3.0's from run release_3_0_record, a clean checkout of
commit 9e11e64. The power figures rest on the SRAMs' typical view, so they are
estimates. On release 3.0's views (release run release_3_0, commit 7d446c8)
``make check-views`` passed: every timing model is within 10.3 ps of the
routed database, and each mode's SDC reads alone; ``make model-arcs`` found
release 2.0's pins and arcs in all six models there too. The worst setup path of release 3.0 is the input side's reset
synchronizer into the input capture, the same in f48 and f44. The other tree
and model figures further below and under Timing models were not measured
again on release 3.0, and each is that of the layout it names.

Release 2.0
~~~~~~~~~~~

Release 2.0 is a new base layout, built from changed sources, so every mask
changes and the chip must take all of its views, the GDS included. The RTL
puts a clock gate in front of each SRAM port's clock, which stops the clock
of an idle port ("ASRC block specification", section Power), and it now
holds release 1.2's input capture, which release 1.2 made in metal only. The
clock tree hangs each gate on its SRAM branch in place of the macro's pin
("ASRC block specification", section Clock trees).

The ports, the pin positions, the outline, the die and the function are
those of release 1.2. The top level's RTL, the pin script, the outline files
and the power grid script have not changed since commit 9714fcd, and "ASRC
block interface" is unchanged. The gates change no enable and no cycle, so
every port and register behaves as in release 1.2.

======================================  ============  ============
Figure                                  Release 1.2   Release 2.0
======================================  ============  ============
Power on the workload, f48, tt          102.1 mW      73.81 mW
Setup slack at ss, f48 / f44            +0.563 ns     +0.649 ns
                                        / +0.619 ns   / +0.681 ns
Hold slack, every corner                +0.147 ns     +0.159 ns
dsp_clk insertion at ss, f48            3.10-3.37 ns  3.13-3.39 ns
Modulator port setup / hold, f48        +1.312 /      +1.365 /
                                        +0.243 ns     +0.287 ns
======================================  ============  ============

The figures are sign-off's and our own checks', release 1.2's from its
release run and release 2.0's from run release_2_0_record, a clean checkout
of commit d2872e2. The power figures rest on the SRAMs' typical view, so they
are estimates. On release 2.0's views (release run release_2_0, commit
92c1932) ``make check-views`` passed: every timing model is within 7.7 ps of
the routed database, and each mode's SDC reads alone. The other tree and
model figures further below and under Timing models were not measured again
on release 2.0, and each is that of the layout it names.

Release 1.2
~~~~~~~~~~~

Release 1.2 is release 1.1's layout with a metal-only change of input
capture on top (run record "Release 1.2 ECO"). It is commit 9714fcd, and a
checkout of it writes its views from the ECO's database, with the same files
as ``make views``. From a clean checkout of it, ``make signoff`` with
``--release`` passed on both configurations, release 1.1's and the ECO's,
every own check of both passed on its own run's parasitics, and the view
checks then passed on the ECO's views (models within 7.5 ps of the routed
database); the ``--record`` run of commit d1d13ce before it gave the same
figures. The figures below are
those of the ECO's database, which keeps 1.1's clock trees and port timing.

What changed at the ports in release 1.2:

- aes_lrclk is taken inverted: channel 2L of line L comes from the slot with
  aes_lrclk high, as AES3 receivers send channel A, and a frame is complete
  at the end of the lrclk-low slot ("ASRC block interface", section Serial
  audio inputs). Release 1.1 took the I2S polarity for both sources. The I2S
  input and every other port behave as in release 1.1.
- After a source change the first frame written is the first whole frame of
  the new source. In manual ratio mode release 1.1 could pass one output
  frame with broken samples in channels 0, 2, 4 and 6 after a switch
  (design review E-2).
- In the timing models only the aes_lrclk arcs move: the inversion exchanges
  their rise and fall tables, by up to 0.155 ns at ss and 0.014 ns at ff
  (setup at ss 2.78 ns where 1.1 gave 2.65 ns, at the smallest slew). Every
  other arc is within 3.2 ps of release 1.1's.

Sign-off's frozen check compares the ECO's layout with release 1.1's. Every
cell, fill and tap cell stands where it stood (base layers: 0 changes), the
ports, pin shapes, pin order, outline and clock tree are unchanged, and so
are via4 and met5. The change takes the masks of met1 to met4 and of the
vias between them, on 16 nets, and li1 and mcon at 13 contacts, since the
cells' pins are on li1 and each spare output that the change wires needs a
contact (``signoff/pending`` of commit 9714fcd, eco_contact_layers).

Every dsp tree sink lies 3.10 to 3.37 ns after the PLL pin in F48, 3.12 to
3.39 ns in F44 and 3.12 to 3.39 ns after the scan_clk pin in shift, with
0.27 ns of skew; the bit-clock tree reaches 3.33 ns in shift and the hclk tree
2.42 ns. The tree is described in "ASRC block specification", section Clock
trees, and the changes that brought it inside its windows on this floorplan
in the run record "Global routing overflow". The pins and the supply straps
are those of release 1.0: the pin script, the outline and the power grid did
not change, and inside the block the history row stands 34.5 um higher.

On this layout the modulator port keeps +1.312 ns of setup at ss and
+0.243 ns of hold at ff in F48 (+1.682 and +0.253 ns in F44), with our mean
dsp_clk arrival at the 28 port registers 3.206 ns at ss and 1.214 ns at ff in
F48, so that the modulator's edge is taken at 1.249 ns at ff (see Modulator
clock). The routed mux simulation at ss and ff on sign-off's extraction met
both limits in 20 seeds of 200 switches each (narrowest pulse 6.028 ns at the
dsp clock mux and 20.0 ns at the bit-clock mux, slowest switch 6.48 and 7.62
cycles of the new clock at ss, 6.34 and 7.61 at ff). These widths are
measured as the specification states the limit, with every mux cell given the
mean of its rise and fall delays and 50% sources, so a steady pll48_clk gives
6.028 ns in each phase.

With the layout's own rise and fall delays the mux output is not at 50% duty,
because the OR3 of the dsp clock mux falls more slowly than it rises into the
root buffer of the tree. The table gives the phases that a steady source
leaves at each mux output and the narrowest pulses of seeds 1 to 20 run again
with those delays, on the layout of commit 99bdf1d. No switch makes a pulse
narrower than the steady phase of its polarity.

======================================  ===================  ===================
Widths, high / low (ns)                 ss_100C_1v60         ff_n40C_1v95
======================================  ===================  ===================
dsp clock mux, steady pll48_clk         6.479 / 5.577        6.167 / 5.889
dsp clock mux, steady pll44_clk         6.972 / 6.150        6.684 / 6.438
dsp clock mux, narrowest switching      6.479 / 5.577        6.167 / 5.889
bit-clock mux, steady 12.288 MHz        41.128 / 40.203      40.843 / 40.524
bit-clock mux, narrowest switching      41.128 / 40.203      40.843 / 40.524
bit-clock mux, steady scan_clk          20.307 / 19.693      20.126 / 19.874
======================================  ===================  ===================

The bit-clock rows at 12.288 MHz take the narrower of i2s_bclk and aes_bclk in
each phase, and the scan_clk row is also the narrowest pulse of its scan_mode
steps. Release 1.0 gave 6.496 / 5.560 ns for a steady pll48_clk at ss (run
record "Clock mux switching", section Release 1.0 on extracted edges).

In layout the bit-clock mux's cells are the size-4 versions of the cells that
the RTL names; the routed simulation covers them.
Every figure that rests on the SRAMs' typical view stays an estimate (see SRAM
timing views). ``make check-views`` passed on the views of this layout (see
How the models are checked).

Timing models
-------------

``make views`` writes one Liberty model of the block for each family at each
corner, six in all. Each is written from the final database in a session that
loads only its own corner's cell library and its own extracted parasitics, and
from the written constraints of the family's mode without the ports' driving
cells. In F48 the dsp clock mux is held on pll48_clk, so the F48 models relate
the modulator port to pll48_clk and the F44 models relate it to pll44_clk. The
chip times each family with the model of that family.

=============================  ======  ===============  ===============================
Model                          Mode    Cell library     Parasitics (extraction rules)
=============================  ======  ===============  ===============================
asrc_f48_ss_100C_1v60.lib      f48     ss_100C_1v60     asrc_ss_100C_1v60.spef (max)
asrc_f48_tt_025C_1v80.lib      f48     tt_025C_1v80     asrc_tt_025C_1v80.spef (nom)
asrc_f48_ff_n40C_1v95.lib      f48     ff_n40C_1v95     asrc_ff_n40C_1v95.spef (min)
asrc_f44_ss_100C_1v60.lib      f44     ss_100C_1v60     asrc_ss_100C_1v60.spef (max)
asrc_f44_tt_025C_1v80.lib      f44     tt_025C_1v80     asrc_tt_025C_1v80.spef (nom)
asrc_f44_ff_n40C_1v95.lib      f44     ff_n40C_1v95     asrc_ff_n40C_1v95.spef (min)
=============================  ======  ===============  ===============================

The same folder holds the constraints of each mode (asrc_f48.sdc,
asrc_f44.sdc, asrc_shift.sdc). Their port delays are resolved against the
routed layout, so they read in any timer with the netlist alone. The reasons
for their exceptions stand in ``constraints/asrc.sdc``.

What a model covers
~~~~~~~~~~~~~~~~~~~

Every arc is taken at the block's pins and counts from the clock edge at the
block's clock pin. The PLL's own delay and the chip's wire up to our pin come
on top.

========================================  =============================================  ==========================
Pins                                      Arcs                                           Against
========================================  =============================================  ==========================
mod_ready                                 setup and hold                                 rising edge of the family's
                                                                                         PLL clock pin
mod_sample[23:0], mod_channel[2:0],       clock to output, early and late, as tables of  rising edge of the family's
mod_valid                                 the clock's transition and the output load     PLL clock pin
i2s_sd[3:0], i2s_lrclk                    setup and hold                                 rising edge of i2s_bclk
aes_sd[3:0], aes_lrclk                    setup and hold                                 rising edge of aes_bclk
AHB-Lite pins                             setup, hold and clock to output                rising edge of hclk
clock pins                                insertion delay of the tree inside the block,  the pin itself
                                          pulse width and period
========================================  =============================================  ==========================

Both bit clocks reach input capture through the same mux, so each serial
input also carries setup and hold against the other bit clock. Those arcs
only apply while that bit clock is selected, and they can be ignored for the
other one.

The table below gives the worst arc of each group at 0.2 ns transitions on
every input and a 20 fF load, read from release 3.1's models (run
release_3_1_final_record) by ``scripts/model_arc_table.py``. A negative setup
means that the data may arrive after the clock edge at our pin, because the
clock takes about 3.3 ns to reach the registers at ss.

======  ==============  =========  =========  ==========  ==========  =========  =========
Family  Corner          mod_ready  mod_ready  Outputs,    Outputs,    Serial     Serial
                        setup, ns  hold, ns   late, ns    early, ns   setup, ns  hold, ns
======  ==============  =========  =========  ==========  ==========  =========  =========
F48     ss_100C_1v60    -1.372     1.686      5.158       4.521       2.789      -1.689
F48     tt_025C_1v80    -0.819     0.957      2.756       2.412       1.267      -0.844
F48     ff_n40C_1v95    -0.597     0.663      1.802       1.592       0.813      -0.551
F44     ss_100C_1v60    -1.382     1.697      5.168       4.531       2.789      -1.689
F44     tt_025C_1v80    -0.826     0.964      2.763       2.419       1.267      -0.844
F44     ff_n40C_1v95    -0.602     0.668      1.807       1.597       0.813      -0.551
======  ==============  =========  =========  ==========  ==========  =========  =========

The outputs are mod_sample, mod_channel and mod_valid, with the late time
taken from the latest pin and the early time from the earliest.

The models hold no on-chip variation derate and no clock uncertainty. The
chip applies its own derates and uncertainty to them as to any other cell.
Note that the clock-to-output arcs include the clock tree inside the block,
and the models describe that tree with clock tree path arcs. The block must
therefore be timed with propagated clocks. With an ideal clock, OpenSTA takes
the tree's delay out of the clock-to-output arcs (mod_valid then read 1.33 ns
at ss instead of 4.67 ns). The load axis of the output tables is the whole
capacitance on the net, the model pin's own 2 to 14 fF included, which is how
OpenSTA sums it.

What a model leaves out
~~~~~~~~~~~~~~~~~~~~~~~

- Path exceptions that name a pin with -to or -through, such as the crossing
  bounds on the clock mux ANDs and on scan_out. They concern paths inside the
  block or test only.
- Scan shift. There is no shift model, and the chip times shift with the flat
  netlist and asrc_shift.sdc.
- The SRAMs have a typical timing view only, which serves every corner. No
  port arc passes through an SRAM, but the internal figures that do are
  estimates.
- Power and noise.

How the models are checked
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` compares every arc on the modulator and serial input
pins of all six models with a full timing run of the final database on the
same parasitics and constraints, at input transitions of 0 and 0.2 ns and a
20 fF load. An arc passes within 1% or 5 ps, whichever is larger. The same
target reads each mode's constraints with the netlist in a fresh session,
where any warning beyond the expected bound on the mux ANDs fails. On release
3.1's layout (run release_3_1_final_record) all six models passed, with 392
arc values each:

==============  ================================  ================================
Corner          Largest difference, F48           Largest difference, F44
==============  ================================  ================================
ss_100C_1v60    +7.2 ps (mod_sample[3] fall)      +7.2 ps (mod_sample[3] fall)
tt_025C_1v80    +3.5 ps (mod_channel[1] rise)     +3.4 ps (mod_channel[1] rise)
ff_n40C_1v95    +2.2 ps (mod_sample[3] fall)      +2.2 ps (mod_sample[3] fall)
==============  ================================  ================================

The larger differences are on clock-to-output arcs, where the model
interpolates between load points at about 18 and 200 fF. They fall on the
safe side, with the model's late times later than the timing run and its
early times earlier. ``make check-views-cases`` runs both checks on bad
inputs: the slow F48 model with the setup of mod_ready moved by 50 ps, and
two copies of the constraints, one that sources the sign-off helper and one
whose port delays refer to a register that the netlist lacks. Each of them
fails. ``make model-arcs`` compares the pins and arcs of every model with an
earlier release's views.

The models are written from the flow's own extraction of the final
database, and sign-off extracts the same database with its own tool. On
release 3.1's layout ``make compare-models`` with sign-off's three SPEF files
(``MODEL_COMPARE_OPTIONS="--spef ss_100C_1v60=FILE ..."``) fails: the models
differ from a timing run on sign-off's parasitics by up to 62 ps at ss and
75 ps at tt and ff, against the check's limit of 1% or 5 ps. The serial
input arcs stay within the limit.

==============  ==================================  ==========================
Corner          Clock-to-output, model minus run    mod_ready, model minus run
==============  ==================================  ==========================
ss_100C_1v60    up to +62 ps (model later)          setup +41 ps, hold -40 ps
tt_025C_1v80    down to -75 ps (model earlier)      setup +72 ps, hold -71 ps
ff_n40C_1v95    down to -72 ps (model earlier)      setup +64 ps, hold -64 ps
==============  ==================================  ==========================

At ss the models are safe on the outputs. At tt and ff the late
clock-to-output is up to 75 ps optimistic, and at every corner the hold of
mod_ready is up to 71 ps optimistic. Our own modulator port check is timed on
sign-off's parasitics and keeps at least +0.269 ns of hold and +1.681 ns of
setup, so the block itself meets the port budget. The chip should time the
port with at least 80 ps of extra margin on the models' arcs until the views
are written from sign-off's extraction.
