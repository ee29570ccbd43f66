First synthesis and placement
=============================

The first full synthesis of the RTL decided the lane count and the outline,
and the design was then placed at the slow corner with its scan flops, scan
chains and clock gates in. Setup meets in both functional modes after
placement, with ideal clocks. A trial global route showed the channels
between the coefficient banks to be too narrow, which changed the floorplan.

.. image:: layout.png
   :width: 600

Lane count
----------

Both lane counts were synthesized from the same RTL and constraints (f48, slow
corner, registers kept by name):

=======  ======  =========  ===================  ===========================
LANES    Cells   Registers  Cell area (um2)      Estimated slack at 12.056 ns
=======  ======  =========  ===================  ===========================
4        24,511  5,154      277,797              +0.003 ns
2        17,882  4,236      208,217              +0.002 ns
=======  ======  =========  ===================  ===========================

Four lanes come nearer to the planned 38,000 cells (design review DR-11), so
LANES stays at 4 and the locked goals of 16 MAC cycles and 29 cycles of
latency stand. Both counts are well under the plan's estimate. The cell
counts include the nine SRAMs.

Outline
-------

Counting every flop as its scan twin, the cells take 309,772 um2. With
2,185,543 um2 of SRAMs and 56,420 um2 of taps, the 46% rule alone gives a
core of 2,893.9 x 1,914.9 um. That core leaves 32 um between the
coefficient banks, which global routing could not pass (see Global routing
below), so the channel between banks 1 and 2 was widened to 60 um and the
core grew to hold it: 2,914.1 x 1,928.5 um in a die of 2,954.3 x 1,969.5 um
(1.5:1), 45.4% full. The other channels and the gaps at the core's edges
keep 30.4 um beside the side pins.

==============================  ===========================================
Figure                          Value
==============================  ===========================================
Utilization at the floorplan    45.44% (cells, taps and macros over the core)
Utilization after placement     46.8%
Placed cells                    32,171, beside 45,431 taps and 9 SRAMs
Scan flops                      5,102 in 8 chains of 637 and 638
Flops off the chains            52 (48 of the dsp clock mux, 4 of the bit-clock
                                mux on the raw bit clocks)
Lockup latches                  2
scan_en tree                    223 buffers in 2 levels, fanout 24 at most
==============================  ===========================================

The scan flops fall into three clock trees: 3,940 on dsp_clk, 1,004 on the
input bit clock and 158 on hclk. The four falling-edge flops of the bit-clock
mux run on the raw i2s_bclk and aes_bclk, which scan_clk does not replace in
shift, so they stay off the chains like the flops of the dsp clock mux.

The constraints hold scan_en constant in every mode, so neither port buffering
nor repair builds a tree for its 5,116 loads (5,102 flops and 14 clock gates).
The stitch script builds one by location and marks it against buffer removal.
The floorplan check (``make check-floorplan``) passes on this placement, and
fails as it should on ``tests/cases/quarter_turned_macro.def``.

Global routing
--------------

The first floorplan mirrored the coefficient banks (MX), so that their RW
ports faced the AHB slave in the north channel, and left 32 um between the
banks. Global routing failed there:

.. code-block:: none

   [WARNING GRT-1285] 337 nets must cross the edge of the area from (772.8, 1455.9)
   to (1587.0, 1863.0) um, but at these settings the router counts 146 tracks across it

The RW port has 78 pins on its edge (data in and out, address, mask) and the R
port 34, and every one of them leads to the lanes, so mirroring sent the
larger half round the banks. The AHB slave's handshake with the dsp side
crosses the same centre channel. Three changes, tried in turn at global
route:

==============================================================  =================  ======
Change                                                          Overflow (tracks)  Result
==============================================================  =================  ======
Banks mirrored, 32 um channels, adjustments 0.45/0.45/0.35/0.1  7,651              failed
Banks in R0, place density 0.35, routability-driven placement   2,871              failed
Adjustments 0.4/0.2/0.2/0 on met1 to met4                       1,715              failed
Centre channel 60 um, core 0.7% wider                           194                passed
==============================================================  =================  ======

Detailed routing has not been run on this floorplan yet.

Timing after placement
----------------------

Slow corner, ideal clocks, wires estimated from placement, on the final
floorplan:

======  ========  ========  ===========================
Mode    WNS (ns)  TNS (ns)  Endpoints under 2 ns slack
======  ========  ========  ===========================
f48     +1.089    0.000     332
f44     +2.123    0.000     0
======  ========  ========  ===========================

The worst paths in f48, grouped by start and end unit with
``scripts/triage_paths.py``:

================================  ================================  =====  =========
Start unit                        End unit                          Paths  Worst (ns)
================================  ================================  =====  =========
u_dsp_core.u_ratio_loop           u_dsp_core.u_ratio_loop           94     1.089
u_sync_family_blocked             u_dsp_core.u_output_stage         8      1.198
u_dsp_core.g_lane[*]              u_dsp_core.g_lane[*]              57     1.301
u_dsp_core.u_polyphase            u_dsp_core.g_lane[*]              88     1.344
u_dsp_core.u_polyphase            u_dsp_core.u_polyphase            20     1.357
u_dsp_core.u_halfband             u_dsp_core.u_halfband             19     1.554
u_dsp_core.u_polyphase            u_dsp_core.u_output_stage         23     1.587
u_dsp_core.u_ratio_loop           u_dsp_core.u_polyphase            22     1.756
u_dsp_core.u_output_stage         port mod_channel                  1      1.935
================================  ================================  =====  =========

The ratio loop's phase error, the lanes' product stage (partial carry to
product) and the coefficient interpolator are the deepest logic, as expected.
The modulator port has 1.9 ns left before the clock tree adds its latency.

Through to the views
--------------------

With the floorplan above, the flow was run on to the hand-off views (``make
views``), on the RTL of a few commits later (24,626 cells). Detailed routing
ended with no violations and no antenna faults, and the views (GDS, LEF, slow
and fast Liberty, netlist, SPEF and SDC) were written. Setup at the slow
corner, from the same script as above:

=============================  ===============  ===============
Stage                          f48 WNS (ns)     f44 WNS (ns)
=============================  ===============  ===============
Placed, ideal clocks           +1.320           +1.954
Routed, extracted, propagated  +1.676           +2.227
=============================  ===============  ===============

TNS is zero in both. The clock tree builder gave dsp_clk 3.57 to 3.66 ns of
latency by its own estimate. Hold, the insertion-delay table and sign-off
were not run on this layout.

Open
----

The placer gathers the lanes and the loop in the middle of the lane band
rather than under their own banks, because every lane reads all four history
banks through the rotation. Timing does not suffer yet. A first clock tree on
the mirrored floorplan gave dsp_clk 4.1 to 4.2 ns of insertion delay against
the 3.0 to 3.6 ns required, 18 levels deep. On the final floorplan it came to
3.57 to 3.66 ns, still just over the window, so the tree needs settings of its
own.
