Modulator port at ss and ff on sign-off's extraction
====================================================

The modulator port check (``scripts/modulator_port.py``) times mod_sample,
mod_channel, mod_valid and mod_ready against the modulator's own clock, with
the port delays of the limits. Setup is timed at ss with the ss library and
sign-off's ``ss_100C_1v60.spef``, and hold at ff with the ff library and
``ff_n40C_1v95.spef``, one corner to a session. At ss the modulator's clock
lands 3.3 ns after the PLL pins. At ff it used to stay at 3.3 ns, and every
output failed hold. It now lands at 3.3 ns scaled by our own mean dsp_clk
arrival at the port registers at ff over that at ss.

Cause
-----

With the modulator's edge held at 3.3 ns, the first runs on both layouts
failed hold at ff on all 28 outputs:

.. code-block:: none

   f48    hold   at ff, parasitics ff_n40C_1v95.spef
   f48    hold   mod_sample[19]   mod_sample[19]                                            -1.813  VIOLATED
   f48    hold   mod_channel[2]   mod_channel[2]                                            -1.805  VIOLATED
   f48    hold   28 ports with negative slack

At ff our dsp_clk tree reaches the port registers about 1.2 ns after the PLL
pins, and a port register changes its output about 1.5 ns after the PLL edge,
1.8 ns before the modulator edge that should still capture the old value. The
failure was the gap between the two clock arrivals, not the port's logic. The
3.3 ns is a slow-corner figure, and the modulator's own tree speeds up at ff
just as ours does. Keeping it at 3.3 ns would have asked for about 1.9 ns
more delay on every output at ff, which grows to some 5 ns at ss (our tree is
2.7 times slower there) and is far beyond the 1.7 ns of setup slack.

Fix
---

We now take the modulator's tree to be built to the same 3.3 ns at ss and to
track the corner as ours does. Each session measures our mean dsp_clk arrival
at the port registers, midway between early and late, as the constraints do
for the port delays. The registers are found from the ports (the launch
registers of the 28 outputs and the capture register of mod_ready, which is
the mod_valid register), and the check fails if one of them is not on dsp_clk
or if the two corners find a different number. The ss session runs first, and
the ff session scales 3.3 ns by the ratio of its own mean to the ss one and
reports the latency it used:

.. code-block:: none

   f48    hold   at ff, parasitics ff_n40C_1v95.spef
   f48    hold   dsp_clk mean arrival 1.189 ns at 28 port registers, modulator clock 1.207 ns after the PLL pins
   f48    hold   mod_ready        u_dsp_core.u_output_stage.mod_valid$_DFF_PP0_/D            0.259
   f48    hold   mod_sample[19]   mod_sample[19]                                             0.281

Run
---

``make -f tools/checks.mk modulator-port`` on the routed layout of commit
ab82330, with ``CHECK_SPEF_SS`` and ``CHECK_SPEF_FF`` set to the extraction
of its own sign-off run and the constraints of commit b2b4b69. The same
layout was also timed once with the check as it stood before, for the
figures before the fix. With OpenROAD as the timer (``CHECK_TIMER``) on the
DEF of the same layout, the check gave the same figures within 1 ps.
``make -f tools/checks.mk modulator-port-case`` still fails on the placed
database without a clock tree, with 28 setup and one hold violation in each
mode.

Results
-------

Mean dsp_clk arrival at the 28 port registers and the modulator's latency, in
ns after the PLL pins:

====  ==============  ==============  ================  ================
Mode  Mean at ss      Mean at ff      Modulator at ss   Modulator at ff
====  ==============  ==============  ================  ================
f48   3.251           1.189           3.300             1.207
f44   3.368           1.233           3.300             1.208
====  ==============  ==============  ================  ================

Worst slack in ns:

====  ===================  ================  ===================  ===============
Mode  Setup, outputs       Setup, mod_ready  Hold, outputs        Hold, mod_ready
====  ===================  ================  ===================  ===============
f48   +1.707 (mod_sample)  +2.177            +0.281 (mod_sample)  +0.259
f44   +1.929 (mod_sample)  +2.631            +0.321 (mod_sample)  +0.215
====  ===================  ================  ===================  ===============

Hold at ff before and after the fix, on the same layout and extraction:

====  ======================  =====================  =================  =================
Mode  Outputs, at 3.3 ns      Outputs, scaled        mod_ready, 3.3 ns  mod_ready, scaled
====  ======================  =====================  =================  =================
f48   -1.813 (28 violated)    +0.281                 +2.353             +0.259
f44   -1.771 (28 violated)    +0.321                 +2.306             +0.215
====  ======================  =====================  =================  =================

The check passes in both modes. The earlier modulator edge moves hold margin
from mod_ready to the outputs, so the modulator's clock at ff may land at most
0.21 ns earlier and 0.28 ns later than the model on this layout. Setup is
unchanged, since the ss model is the same.

On the layout of commit 5c4bbd5 the earlier runs with the edge at 3.3 ns gave
setup +1.796 and +2.125 ns on the outputs in f48 and f44, and hold -1.811 and
-1.806 ns. That layout was not timed again with the new model.

Not run
-------

Hold at ss and setup at ff are not reported by this check. The typical corner
and shift, where the port is not in use, were not timed. The model rests on
the assumption that the modulator's tree scales with the corner as ours does.
Nothing in this block can check that, and the chip team must confirm it.
