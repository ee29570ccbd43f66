Channel nets of release 2.0
===========================

The new floorplan is smaller, so its channels between the SRAMs are sized from
the wires that cross release 2.0's channels today. We counted them on release
2.0's routed DEF, the layout of commit d2872e2 as built by the release run of
commit 92c1932 (``flow/results/sky130hd/asrc/base/6_final.def`` of that run's
build folder, die 2933.97 x 1955.98 um)::

   make channel-nets CHANNEL_DEF=<release run>/flow/results/sky130hd/asrc/base/6_final.def \
     CHANNEL_REPORT=build/channel_nets_2_0.rst

``scripts/channel_nets.py`` finds the channels from the macro placements and
the SRAM LEFs. A channel is a gap between two macros that face each other with
no macro between them, or between a macro and the die edge, up to 150 um wide.
At the middle of each channel's length it counts the distinct signal nets whose
routed wires cross the line across the channel, per layer, against the tracks
of the DEF that run along the channel on that layer. Power nets are left out.
The read took 6 s. ``make channel-nets-case`` passed, which means
the script refused the hand-written DEF in ``tests/cases/virtual_route.def`` at
its VIRTUAL routing statement. The same command with ``CHANNEL_WIDTH=500`` added the lane
band between the coefficient and history rows and the gaps between the history
banks.

Routed count
------------

Each layer shows nets over tracks and the share used. An asterisk marks the
layers whose wires run along the channel (met2 and met4 for a channel that runs
north-south, met1 and met3 for one that runs east-west), and the Tracks column
adds those two. The estimate is the placement-only count described below.

======================  ======  =======  ===========  ===========  ===========  ==========  ====  ========  ======
Channel                 Width   Length   met1         met2         met3         met4        Nets  Estimate  Tracks
======================  ======  =======  ===========  ===========  ===========  ==========  ====  ========  ======
coef_ram0 | coef_ram1   35.88   416.54   0/106        29/78* 37%   0/52         14/39* 36%  43    37        117
coef_ram1 | coef_ram2   89.70   416.54   0/264        87/195* 45%  2/132 2%     51/98* 52%  140   110       293
coef_ram2 | coef_ram3   35.88   416.54   0/105        11/78* 14%   0/53         9/40* 22%   20    18        118
hist_ram0 | hb_ram      99.30   54.74    97/292* 33%  0/216        59/146* 40%  0/108       156   132       438
hist_ram1 | hb_ram      99.30   389.16   33/292* 11%  0/216        23/146* 16%  1/108 1%    57    55        438
coef_ram0 | north edge  85.28   683.10   9/251* 4%    0/185        8/125* 6%    0/93        17    17        376
coef_ram1 | north edge  85.28   683.10   4/251* 2%    0/185        2/125* 2%    0/93        6     7         376
coef_ram2 | north edge  85.28   683.10   15/251* 6%   0/185        5/125* 4%    0/93        20    21        376
coef_ram3 | north edge  85.28   683.10   10/251* 4%   0/185        3/125* 2%    0/93        13    13        376
coef_ram0 | west edge   19.78   416.54   0/58         0/43*        0/29         0/22*       0     0         65
coef_ram3 | east edge   20.33   416.54   0/59         0/44*        0/29         0/22*       0     0         66
hist_ram0 | west edge   121.44  397.50   0/357        4/264* 2%    0/179        3/132* 2%   7     8         396
hist_ram3 | east edge   121.99  397.50   0/358        0/265*       0/179        0/133*      0     0         398
hb_ram | south edge     81.06   683.10   9/238* 4%    0/176        7/119* 6%    0/88        16    17        357
======================  ======  =======  ===========  ===========  ===========  ==========  ====  ========  ======

Widths and lengths are in um. The core starts 19.78 um inside the die on the
west and 19.04 um on the south, so the two 20 um edge channels beside coef_ram0
and coef_ram3 hold no rows, and the north edge channels have 63.22 um of core.
The wider run gave these for the lane band and the history gaps:

======================  ======  =============  ============  ============  ===========  ====  ========  ======
Channel                 Width   met1           met2          met3          met4         Nets  Estimate  Tracks
======================  ======  =============  ============  ============  ===========  ====  ========  ======
coef_ram0 | hist_ram0   459.76  54/1352* 4%    0/999         30/676* 4%    0/500        84    88        2028
coef_ram1 | hist_ram1   459.76  277/1352* 20%  3/999         188/676* 28%  0/500        454   449       2028
coef_ram2 | hist_ram2   459.76  258/1352* 19%  0/999         154/676* 23%  0/500        407   407       2028
coef_ram3 | hist_ram3   459.76  30/1352* 2%    0/999         33/676* 5%    0/500        63    64        2028
hist_ram0 | hist_ram1   239.20  8/704 1%       94/520* 18%   0/352         47/261* 18%  145   149       781
hist_ram1 | hist_ram2   293.02  3/862          129/637* 20%  0/431         62/319* 19%  192   215       956
hist_ram2 | hist_ram3   239.20  1/703          95/520* 18%   0/352         43/260* 17%  135   140       780
======================  ======  =============  ============  ============  ===========  ====  ========  ======

The centre channel (coef_ram1 | coef_ram2) is the busiest of the narrow ones,
with half of its met4 tracks and 45% of its met2 tracks taken at the cut. The
gap between hist_ram0 and hb_ram carries 156 nets on 99.30 um, 40% of its met3.
Every other channel up to 150 um wide uses a sixth of its tracks or less.

What the nets join
------------------

The script names each net by the macro pins and the logic units it joins,
looking through buffers and unnamed cells up to four cells deep and stopping at
nets of more than 16 pins. The largest groups of the busiest channels:

======================  ===================================================  ====
Channel                 Joins                                                Nets
======================  ===================================================  ====
coef_ram1 | coef_ram2   u_dsp_core.u_polyphase                               37
                        u_ahb_slave                                          30
                        u_ahb_slave + u_dsp_port                             18
                        u_dsp_port                                           14
                        u_ahb_slave + u_dsp_core.u_regs + u_dsp_port         6
                        coef_ram1 or coef_ram2 dout1 + u_polyphase           7
hist_ram0 | hb_ram      u_dsp_core.u_halfband                                37
                        u_dsp_core.u_halfband + u_sample_fifo                19
                        hist_ram0 din0 (and hist_ram1 din0) + u_halfband     22
                        u_sample_fifo                                        12
                        clock tree                                           7
coef_ram1 | hist_ram1   u_dsp_core.u_ratio_loop                              199
                        u_dsp_core.u_polyphase                               49
                        hist_ram0 dout1 + u_dsp_core.g_hist_ram[0]           19
                        u_dsp_core.u_ratio_loop + u_dsp_core.u_regs          17
coef_ram2 | hist_ram2   u_dsp_core.u_polyphase                               86
                        u_dsp_core.g_lane[0]                                 30
                        clock tree                                           21
                        coef_ram3 dout0 + u_dsp_core.u_polyphase             18
hist_ram1 | hist_ram2   u_dsp_core.g_lane[0]                                 58
                        u_dsp_core.u_polyphase                               51
                        u_dsp_core.g_lane[0] + u_dsp_core.u_polyphase        30
======================  ===================================================  ====

Of the centre channel's 140 nets, 86 join u_ahb_slave, u_dsp_port or
u_dsp_core.u_regs (all 34 groups of that channel were listed in a run with
``--groups 40`` on the same DEF). These are the register port's wires from the AHB pins on the
north edge.

Macro edges
-----------

Every signal pin of every macro has a net. All nine macros are placed at R0,
and the pins of each edge are:

=====  =================================  =================================
Edge   coef_ram0 to 3 and hb_ram          hist_ram0 to 3
=====  =================================  =================================
north  35: dout1 32, addr1 2, clk1        34: dout1 32, addr1, clk1
south  72: din0 32, dout0 32, wmask0 4,   74: din0 32, dout0 32, wmask0 4,
       addr0 2, addr1 2                   addr1 4, addr0, clk0
east   6: addr1 5, csb1                   4: addr1 3, csb1
west   10: addr0 7, clk0, csb0, web0      9: addr0 7, csb0, web0
=====  =================================  =================================

So the coefficient banks face their read port 1 (dout1) to the north edge and
port 0 to the lane band, and the north edge channels carry mostly dout1 wires
(coef_ram0's channel has 16 of 17 joining coef_ram0 dout1).

The global-route overflow corners
---------------------------------

Release 2.0 overflowed under coef_ram1's south-east corner and at hist_ram2's
north-west corner. The counts are taken at the channels' centre cuts, not at
the corners, so they show what flows past each corner rather than the density
at it. Below coef_ram1's south-east corner the centre channel ends in the lane
band. Its 86 register port nets and 44 polyphase and dout1 nets come down
met2 and met4 at 45% and 52% of the tracks, and where they leave the channel
they meet the band's east-west wires on met1 and met3. The band's cut under coef_ram1 already carries 454 nets, the most
of any cut, and 199 of them join the ratio loop. Next to hist_ram2's north-west
corner the band above hist_ram2 carries 407 nets and the gap between hist_ram1
and hist_ram2 carries 192 north-south, mostly lane 0 and polyphase wires.
hist_ram2 has its read data (dout1) on the north edge and the address and
enables of port 0 on the west edge, the two edges that meet at that corner,
and all of these pins are connected. Where along the edges they sit was not
looked at.

Estimate from the placement
---------------------------

In placement-only mode a net is counted when its pins lie on both sides of the
cut and its bounding box reaches the channel. On the routed DEF the estimate
came within one net of the routed count on every edge channel and within 5 of
it in the lane band, but it was short where nets enter a narrow channel from
its side. It gave 110 against 140 in the centre channel, 37 against 43 between
coef_ram0 and coef_ram1, and 132 against 156 between hist_ram0 and hb_ram. It
gave more than the router in the history gaps (215 against 192 between hist_ram1
and hist_ram2). We also ran it on the release run's placed layout (3_place,
before the clock tree and repair, written out as DEF), where it gave 89 in the
centre channel and 114 between hist_ram0 and hb_ram. For a narrow channel
between two macros, an estimate from a new placement should therefore be taken
as 15 to 36% low.

Not checked
-----------

The tracks are the DEF's track grid. We did not take off the met4 power
stripes, the macros' pin and obstruction shapes or the soft blockages, so the
shares are lower bounds. Nets on li1 and met5 would count in the Nets column
only, and none crossed a cut. The corners themselves were not cut, and the
global router's own capacity figures were not compared with these counts.
