Power recovery of release 2.0
=============================

Release 1.2 drew 102.1 mW on the bench's workload (sign-off's power check,
f48, tt_025C_1v80), and the goal of release 2.0 is 88.9 mW on the same bench,
clocks and limits, keeping 1.2's timing, outline, pins and macros. The run
record "Power of release 1.2 by unit and kind" has the measurement that this
work starts from. This record gives the change, each layout that was judged on
the way, and the breakdown after. Every run is the flow from synthesis at
THREADS=6, with sign-off's layout groups (``signoff run --only
parasitics,slack,clocks,electrical,power,routing``) and the project's clock
table on sign-off's ss extraction, unless the table says otherwise.

Where the power went
--------------------

Of release 1.2's 102.07 mW, 36.00 mW is the fixed 4 mW per SRAM of the limits
and 35.63 mW the internal power of the SRAMs' clock pins. The macros' Liberty
charges 13.81 pJ (512x32) or 9.59 pJ (256x32) on every edge of clk0 and clk1,
whether the port is selected or not, and both ports of every macro took
dsp_clk in every cycle, while no port is selected in more than 29.8% of the
cycles. The logic drew the other 30.2 mW: 11.3 mW in the clock network,
10.4 mW in registers and 8.4 mW in combinational cells. The largest logic
unit, the coefficient interpolators, drew 4.7 mW. Gating the SRAM ports was
worth 27.4 mW on paper, more than any change to the logic could give, so it
came first.

The change
----------

Each SRAM wrapper puts a clock gate (sdlclkp_4, through ``rtl/clock_gate.sv``)
in front of each port's clock pin, opened by that port's own enable and by
scan_en. The chip selects stay as they were. The gate passes the whole pulse
of an access cycle, so the read data still follows its falling edge and is
registered at the next rising edge, on the ungated clock, as before. An idle
port now keeps its last read data where the macro's model made it unknown.
The locked bench passed on this RTL in the first run (``signoff run --only
lock,design,bench``: 15 of 15 bench items), and the four-state reset check
passed.

In the layout each gate stands beside its pin and takes the pin's place on
the dsp tree's SRAM branch (``flow/clock_tree.tcl``).

Layouts judged
--------------

================  ==================================================  ======  =======  =======  =====  ===========  ===================================  ========
Run               Change                                              Power   Setup    Setup    Hold   Overflow     dsp_clk window at ss                 Kept
                                                                      (mW)    f48      f44      (ns)   (tracks,     (f48 / shift)
                                                                              (ns)     (ns)            after
                                                                                                       repair)
================  ==================================================  ======  =======  =======  =====  ===========  ===================================  ========
gates_1           gates at the pins on 1.2's branches of two          74.43   +0.292   +0.686   0.154  22 (19)      3.131-3.632 / 3.147-3.648, missed    no
                  inverters
gates_2           one clkbuf_16 a branch at the SRAM hub; setup       74.04   +0.773   +0.773   0.149  37 (33)      3.08-3.46 / 3.10-3.48                no
                  margin 0.2 ns after the tree; ECO setup margin
                  0.45 ns
gates_3           gates_2 with the branch buffers at the middle of    --      --       --       --     38 (33)      not run                              no
                  each half
gates_4           gates_3 without the setup margin after the tree     73.76   +0.377   +0.679   0.159  22 (21)      3.05-3.37 / 3.07-3.39                no
gates_5           gates_4 with the ECO's groups padded to 3.28 ns     73.92   +0.386   +0.710   0.159  22 (21)      3.11-3.40 / 3.13-3.41                no
                  and the router's repair pricing area lower
gates_6           gates_4 with a setup margin of 0.1 ns after the     --      --       --       --     28 (--)      not run (stopped in the ECO)         no
                  tree
gates_7           gates_5 with the ECO's repair at high effort        --      --       --       --     22 (21)      not run (repair as in gates_5)       no
================  ==================================================  ======  =======  =======  =====  ===========  ===================================  ========

gates_1 confirmed design review P-1. Every SRAM pin came out 0.30 to 0.45 ns
later than in release 1.2, and the latest (hb_ram and history bank 0, clk0)
landed at 3.63 ns in f48 and 3.65 ns in shift. The timing of its hb_ram port
gate shows why: the SRAM hub's clkinv_8 took 0.82 ns into the nine clkinv_16
inputs of its branches, the branch's two inverters 0.75 ns, and the gate
another 0.45 ns. In gates_2 each branch is a single clkbuf_16 that drives the
wire straight to the gate, whose light input also unloads the hub, and the
SRAM pins came in at 3.12 to 3.30 ns. Early branches get pads like any other
group, since the balancing step now ends a branch at a gate that drives a
macro (``flow/clock_trim.tcl``).

gates_1's worst setup paths, the half-band's pre-add from hb_ram's read data
(+0.292 ns) and the ratio loop's divider (+0.32 ns), are ripples of full
adders that need 9 to 10 ns. gates_2 gave the repair after the tree a setup
margin of 0.2 ns, and they came out at +0.77 ns, but that repair sized 8,191
cells and added 1,278 buffers (6,620 and 910 without the margin), and global
routing then overflowed 37 tracks at the lane band's two known corners, under
coefficient bank 1's south-east corner and at history bank 2's north-west
corner. gates_3 moved the SRAM branch buffers out of the centre channel to the
middle of each half and changed nothing (38 tracks), so the margin was the
cause, and gates_4 dropped it: 22 tracks, with none of the overflowed edges on
a net of the gates or their branches. gates_6 tried half the margin and still
overflowed 28 tracks.

Without the margin the divider stayed at +0.377 ns (gates_4). In the ECO the
router's repair stopped at its own +0.26 ns on that path, since further steps
cost more than they gained in its pricing of area. gates_5 made area cheaper
to it and reached +0.28 ns there (+0.386 ns at sign-off) by sizing 1,428 cells
and adding 836 buffers, and gates_7 at high effort did exactly the same. The
path is at its best sizing: a larger launch flop, capture flop or last gate
each lost 10 to 110 ps in a session on gates_5's database. gates_5 also raised
the ECO's target for early groups from 3.25 to 3.28 ns, because gates_4's
earliest sinks, the input side's reset synchronizer, had landed 2 ps inside
the window's 50 ps margin.

gates_8 kept the layout of gates_4 up to the tree and moved the margin to
the repair after global routing, which works on the router's parasitics and
runs after the overflow that this stage reports: 0.3 ns there sized 478 cells
and added no buffer, global routing stayed at 22 tracks (19 after the repair,
against 21 without it), and f48 came out at +0.649 ns. The ECO keeps 0.45 ns
on its own timing, which it reads within 50 ps of sign-off's.

=============================  ===========  ===========
Figure (sign-off)              Release 1.2  gates_8
=============================  ===========  ===========
Power on the workload (mW)     102.07       73.81
Setup f48, ss (ns)             +0.563       +0.649
Setup f44, ss (ns)             +0.619       +0.681
Hold, every corner (ns)        +0.147       +0.159
dsp_clk window f48 (own, ns)   3.10-3.37    3.13-3.39
Tree from scan_clk (own, ns)   3.12-3.39    3.15-3.41
Global route (tracks)          20 (16)      22 (19)
=============================  ===========  ===========

The layout of gates_8 is the one that commit d2872e2 builds from a clean
checkout: its final DEF is byte for byte that of the clean build of the run
``release_2_0_record`` (MD5 32a32e949f16...), which gave SIGNOFF PASS with
``--record``. The release run ``release_2_0``, a clean checkout of commit
92c1932, built the same DEF again and gave SIGNOFF PASS with ``--release``
(30 checks), every own check passing, and ``make check-views`` passed on its
views.

The breakdown after
-------------------

``make power-breakdown`` on sign-off's power run of gates_8 gives the
following, beside release 1.2 (mW):

==============================  ===========  =======
Unit                            Release 1.2  gates_8
==============================  ===========  =======
coefficient SRAMs               38.10        24.74
history SRAMs                   31.00        20.26
half-band (with its SRAM)       11.27        7.57
coefficient interpolation       4.68         4.41
ratio loop                      2.84         3.00
clock tree top                  3.02         2.91
MAC lanes 0 to 3                5.89         5.47
output stage and port           1.62         1.75
registers and AHB bus           1.49         1.57
input capture and FIFO          0.92         0.89
polyphase control and lane sum  0.72         0.73
other rows                      0.50         0.53
Total                           102.07       73.81
==============================  ===========  =======

==============================  ===========  =======
Kind                            Release 1.2  gates_8
==============================  ===========  =======
SRAM fixed (4 mW a macro)       36.00        36.00
SRAM clock pins                 35.63        8.22
Clock network                   11.33        11.11
Registers                       10.42        10.36
Combinational                   8.57         8.00
Leakage                         0.13         0.13
==============================  ===========  =======

Every SRAM port is now clocked in exactly the cycles it is selected (for
example 29.6% for a history bank's read port, 0.6% for its write port), so
the clock pins draw 8.22 mW, the estimate of release 1.2's record. The clock
network lost 0.2 mW although the gates and branches are new, since the
branches' two inverters became one buffer, and the combinational cells lost
0.6 mW, most of it in repair cells (4.85 mW against 5.18 mW). What is not the
SRAMs' fixed 4 mW is now 37.8 mW, 43% less than release 1.2's 66.1 mW.

The logic itself was left as it was. After the SRAM ports, the largest rows
are the clock network (11.1 mW, 5.4 mW of it in the leaves and pads that hold
every group inside the insertion window) and the registers (10.4 mW), and the
largest logic unit is the coefficient interpolation (4.4 mW). Further clock
gating of registers or operand isolation of the multipliers would have come
from these rows, but the goal was met with 15.1 mW to spare, so none was
tried.

Not seen or not run
-------------------

- The SRAM figures rest on the macros' typical Liberty, which charges the
  same energy per edge whatever the select, and on the fixed 4 mW of the
  limits. Whether a real macro saves as much when its clock stops was not
  measured, so the saving is an estimate.
- Sign-off counts no glitch power.
- Only f48 at tt_025C_1v80 on the one workload.
- A reset inside a gate's setup window (design review P-2) was not simulated
  at gate level.
- The top-level bench still does not run in the four-state simulator: on
  this RTL it stops at 2,963 ns with "dsp clock mux shows branch 0,
  expected 1", as on release 1.2 (design review E-6).
