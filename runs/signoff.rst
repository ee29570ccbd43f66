Sign-off of the trial route and of the final layout
===================================================

The first whole sign-off ran on the trial route of the first placement record,
from the RTL before the clock mux fixes. This record takes each item that
failed there, what the flow changed for it, and the whole run that followed on
the layout with the ECO stage, the clock work of the clock tree record and the
RTL of commit 6eae19c. The run on the layout at RTL freeze, which passes every
check, has a record of its own ("Sign-off of the layout at RTL freeze").

.. image:: layout.png
   :width: 600

Trial route
-----------

Most failing checks carried only "nothing fails under the pending row", a
left-over row from before any layout. The items that did fail:

.. code-block:: none

   FAIL  structure  latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_1_0, scan_lockup_7_0
                    unread_input: 1 unread inputs not listed: htrans[0]
   OPEN  crossings  unlisted/f48: u_reset_dsp_input.stage2 (pll48_clk) to u_bclk_mux.fallen_aes (aes_bclk) ...
   OPEN  electrical slew/f48/ss_100C_1v60: 1115 pins over; worst ...r_rdata[15]$_DFF_P_/SCE 1.189 ns (at most 0.75)
   OPEN  slack      hold/shift/ff_n40C_1v95: -0.081071 ns, hwdata[10] to u_ahb_slave.request_wdata[10]; 54 endpoints miss
   OPEN  rtl        sync/hresetn: the design's JSON says "sync": true, but hresetn resets registers only asynchronously
   OPEN  gatesim    dsp clock mux shows branch 0, expected 1 (netlist of the RTL before the mux fixes)
   FAIL  mutants    all: 76.7 % (at least 85); control: 55 % (at least 70)

The lockup latches and htrans[0] are as designed, so the configuration now
lists them with their reasons. The crossing entry for the bit-clock mux's
retiming flops followed the RTL (its fallen flops came and went, and the AES
branch's block now joins the enable that selects the capture lines).

The 1,115 slew misses were the SE pins behind the hand-built scan_en tree: the
flow held scan_en by case analysis, so repair never saw that net, and the tree
was dont_touch. The flow now runs in a mode of its own (f48 with scan_en free),
repair buffers scan_en by slew and load, and the stitch script no longer builds
a tree. Six pins still broke 0.75 ns on sign-off's parasitics after that
change, which the flow extracts with other rules; the flow's design-rule repair
now keeps 10% in hand and the ECO repairs once more on sign-off's rules.

The shift hold misses were port paths (hwdata into the AHB registers, hresp
out), timed against scan_clk's mean arrival, which lay in the dsp tree while the
hclk tree behind its test mux ran 1.4 ns earlier. The flow repaired f48 only.
The ECO now times f48, f44 and shift at both corners in one session and repairs
hold with 50 ps in hand; in the final run shift hold keeps +0.03 ns or more.

Layout of RTL 6eae19c
---------------------

``signoff run signoff/asrc.toml -j 6 --record`` on the layout that ``make``
builds from commit 88a2c82 (RTL 6eae19c).

.. code-block:: none

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   FAIL  crossings    unlisted/f48: 199 crossings with no [[crossing]] entry: u_bclk_mux.blocked_aes (pll48_clk) to u_input_capture.shift[7][9]
   PASS  antenna, placement, grid, power, parasitics, electrical, slack, corners, routing, macros, clocks,
         constrained, exceptions, sdc, ir, lvs
   FAIL  gatesim      synth/test=workload: fails from seed3, ones: ERROR dsp clock mux shows branch 0, expected 1
   OPEN  mutants      control: 65 % (at least 70)

The crossings entries were written for the RTL before commit 2934f43. The
configuration now names the AES block and drops the flops that left the RTL,
and a run of that check alone (``--only crossings``) then passed all 15 items.
The gate-level runs fail in the dsp clock mux when its flops start from random
or all-one values, for the synthesized netlist as for the final one, while the
RTL runs pass. The mux's RTL changed once more after this layout (commit
9ad9083, each cut report cleared in its own side's reset), so that failure
stood in the pending list until the layout of that RTL passed it. The mutant
score is the bench's, and later checks of the bench raise it to 17 of 20
control mutants.

Setup slack fell from 1.73 to 0.72 ns in f48. The worst path is the lanes'
accumulate (lane 0, product[0] to low[27]), followed by the ratio loop's phase
into the coefficient interpolator, both inside the dsp tree; the RTL of the
later runs synthesizes to 226 more cells and the hold repair of three modes adds
about 200 buffers. TNS is zero in every mode and corner, and every antenna,
router and DRC marker count is zero. Global routing ends 299 tracks over the
router's adjusted capacity on 289 gcell edges, every one with free tracks,
mostly in the 60 um channel between the middle coefficient banks, and detailed
routing leaves no marker.

===========================  =================  =================
Figure                       Trial route        RTL 6eae19c
===========================  =================  =================
Setup slack f48, ss (ns)     +1.734             +0.720
Setup slack f44, ss (ns)     +2.286             +0.859
Worst hold, any mode (ns)    -0.081 (shift ff)  +0.096 (f48 ff)
Slew misses at ss            1,115              0
Mean dsp_clk arrival f48     3.68               3.55
Clock-pin slew at tt (ps)    111                144
Router markers, antennas     0, 0               0, 0
Cell area (um2)              366,290            374,736
===========================  =================  =================

Not run or not checked: metal density fill was not added, and the DRC deck
does not check density here; the own scripts (clock table, modulator port,
scan shift) belong to the project's checks and were not run in this record.
