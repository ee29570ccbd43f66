Bit-clock switch crossings
==========================

A switch of the bit-clock mux must complete within eight cycles of the new
clock. The review of the mux reset scheme (R3-5) showed that the limit held
only by the measured 7.76 cycles, because the three crossings that a switch
waits on kept the 12 ns bound of every crossing and could add 36 ns to it.
Commit b2b4b69 bounds the requests from dsp_clk into the enable flops to 3.5 ns
and each enable into its synchronizer to 2.0 ns, which keeps the worst switch
to 649.69 ns against the 651.04 ns of eight 12.288 MHz cycles ("ASRC block
specification", section Clocks). This record checks the new bounds on the
routed layout that was built before they existed.

Run
---

The router read the routed database of commit 5c4bbd5 through
``scripts/read_layout.tcl``, at ss_100C_1v60 with sign-off's own extraction of
that layout, once each in f48, f44 and shift, with the constraints of commit
b2b4b69. ``report_checks`` gave the worst path into the D pins of the two
enable flops and of the first flops of the two enable synchronizers, and
``arrival_max_rise`` gave the clock arrivals at those flops and at the mux
output. The flow's own ``6_final.spef`` gave slacks within 65 ps of these.

The worst request path starts at INPUT_CTRL.SOURCE in the register block and
reaches the mux through five inverters, the request gate and a buffer:

.. code-block:: none

   0.716    0.716 ^ u_dsp_core.u_regs.source_select$_DFFE_PP0P_/Q (sky130_fd_sc_hd__sdfrtp_1)
   0.512    2.311 ^ _42109_/Y (sky130_fd_sc_hd__a2111oi_2)
   0.426    2.737 ^ rebuffer4819/X (sky130_fd_sc_hd__buf_1)
            2.739   data arrival time
   3.500    3.500   max_delay
  -0.200    3.300   library setup time
            0.561   slack (MET)

Results
-------

Slack in ns at ss. The 12 ns column is the bound that f48 and f44 had
before, and that shift still has. A path delay does not depend on the clock
period, so its slack is the same in all three modes.

=======================================  =======================  =======================
Path                                     12 ns bound (f48, f44)   new bound (f48, f44)
=======================================  =======================  =======================
INPUT_CTRL.SOURCE into enable_i2s        +9.09                    +0.59 at 3.5 ns
INPUT_CTRL.SOURCE into enable_aes        +9.06                    +0.56 at 3.5 ns
enable_i2s into its synchronizer         +10.82                   +0.82 at 2.0 ns
enable_aes into its synchronizer         +10.51                   +0.51 at 2.0 ns
=======================================  =======================  =======================

On this layout the two synchronizer flops of each enable are 0 and -60 ps
apart (the term s), and the mux output rises 1.16 ns after the bit clock's
pin while the enable flops see their clock 2.6 and 3.1 ns after it, so the
term m is negative (about -1.5 ns for I2S and -1.9 ns for AES3). With the
measured paths the worst switch from 2.048 MHz to 12.288 MHz in F44 takes at
most 642.4 ns, 7.89 cycles, in either direction. The mux simulation, with unit cell
delays, found 7.76 cycles.

The whole sign-off of the layout of commit ab82330, which was built with the
new bounds, passes its slack and exceptions checks. There the AES enable into
its synchronizer is the worst setup path in f44 at ss, at +0.70 ns, and the
requests keep +1.55 ns.

Not run
-------

No whole sign-off has run on the layout of commit 5c4bbd5 with the new
bounds. The switch itself was not simulated on a routed netlist for this
record, and m and s were measured here but are bounded in the arithmetic only
by the insertion-delay and skew limits.
