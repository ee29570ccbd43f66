First synthesis and placement
=============================

The first full synthesis of the RTL decided the lane count and the outline,
and the design was then placed at the slow corner with its scan flops, scan
chains and clock gates in. Setup meets in both functional modes after
placement, with ideal clocks, so nothing here had to be repaired.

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
2,185,543 um2 of SRAMs and 55,132 um2 of taps, the 46% rule gives a core of
2,893.9 x 1,914.9 um in a die of 2,933.9 x 1,956.0 um (1.5:1). This is just
above the smallest core that holds the coefficient row with its 30 um side
clearances (2,884.7 um wide), so the rule and the row agree.

==============================  ===========================================
Figure                          Value
==============================  ===========================================
Utilization at the floorplan    46.06% (cells, taps and macros over the core)
Utilization after placement     47%
Placed cells                    31,575, beside 44,193 taps and 9 SRAMs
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

Timing after placement
----------------------

Slow corner, ideal clocks, wires estimated from placement:

======  ========  ========  ===========================
Mode    WNS (ns)  TNS (ns)  Endpoints under 2 ns slack
======  ========  ========  ===========================
f48     +1.057    0.000     410
f44     +1.869    0.000     1
======  ========  ========  ===========================

The worst paths in f48, grouped by start and end unit with
``scripts/triage_paths.py``:

================================  ================================  =====  =========
Start unit                        End unit                          Paths  Worst (ns)
================================  ================================  =====  =========
u_dsp_core.g_lane[*]              u_dsp_core.g_lane[*]              57     1.057
u_dsp_core.u_ratio_loop           u_dsp_core.u_ratio_loop           108    1.066
u_dsp_core.u_polyphase            u_dsp_core.u_polyphase            29     1.110
u_sync_family_blocked             u_dsp_core.u_output_stage         8      1.133
u_dsp_core.u_polyphase            u_dsp_core.u_output_stage         23     1.140
u_dsp_core.u_halfband             u_dsp_core.u_halfband             16     1.191
u_dsp_core.u_polyphase            u_dsp_core.g_lane[*]              102    1.311
u_dsp_core.u_output_stage         port mod_valid                    1      1.525
================================  ================================  =====  =========

The lanes' product stage (partial carry to product), the ratio loop's phase
error and the coefficient interpolator are the deepest logic, as expected. The
modulator port has 1.5 ns left before the clock tree adds its latency.

Open
----

The placer gathers the lanes and the loop in the middle of the lane band
rather than under their own banks, because every lane reads all four history
banks through the rotation. Timing does not suffer yet. Clock tree, routing
and hold were not run.
