Modulator port at ss and ff on sign-off's extraction
====================================================

The modulator port check (``scripts/modulator_port.py``) times mod_sample,
mod_channel, mod_valid and mod_ready against a modulator clock whose edge is
fixed 3.3 ns after the PLL pins, with the port delays of the limits. It used to
run at ss only, on the flow's parasitics. It now times setup at ss with the ss
library and sign-off's ``ss_100C_1v60.spef``, and hold at ff with the ff
library and ``ff_n40C_1v95.spef``, one corner to a session, and ``make
signoff`` hands it both extractions of its own run.

Run
---

``make -f tools/checks.mk modulator-port`` with ``CHECK_SPEF_SS`` and
``CHECK_SPEF_FF`` set to sign-off's extraction of the layout of commit
5c4bbd5, and once more on the layout of commit ab82330 with the extraction
of its own sign-off run. The constraints were those of commit b2b4b69, whose
port delays are unchanged. ``make -f tools/checks.mk modulator-port-case``
still fails on the placed database without a clock tree, with 28 setup and
one hold violation in each mode.

Results
-------

Worst slack in ns, setup at ss and hold at ff, against the modulator clock at
3.3 ns:

==============  ====  =======================  =================  ===================  ===============
Layout          Mode  Setup, outputs           Setup, mod_ready   Hold, outputs        Hold, mod_ready
==============  ====  =======================  =================  ===================  ===============
commit 5c4bbd5  f48   +1.796 (mod_valid)       +2.203             -1.811 (mod_sample)  +2.340
commit 5c4bbd5  f44   +2.125 (mod_valid)       +2.559             -1.806 (mod_sample)  +2.335
commit ab82330  f48   +1.707 (mod_sample)      +2.177             -1.813 (mod_sample)  +2.353
commit ab82330  f44   +1.929 (mod_sample)      +2.631             -1.771 (mod_sample)  +2.306
==============  ====  =======================  =================  ===================  ===============

Setup holds with at least 1.7 ns to spare. Hold fails on all 28 outputs in
both modes and on both layouts, while mod_ready keeps at least +2.3 ns.

Cause
-----

At ff the dsp_clk tree reaches its registers 1.25 ns after the PLL pins (1.18
to 1.34 ns on the layout of commit 5c4bbd5), while the model keeps the
modulator's edge at 3.3 ns. A port register then changes its output about
1.55 ns after the PLL edge, 1.8 ns before the edge that should still capture
the old value:

.. code-block:: none

   f48    hold   at ff, parasitics ff_n40C_1v95.spef
   f48    hold   mod_sample[1]    mod_sample[1]                                             -1.811  VIOLATED
   f48    hold   mod_channel[0]   mod_channel[0]                                            -1.806  VIOLATED
   f48    hold   28 ports with negative slack

The failure is the gap between the two clock arrivals, not the port's logic.
With the modulator's edge at our own mean arrival at ff (1.250 ns in f48,
1.256 ns in f44) the same outputs keep +0.24 ns of hold in both modes. The
integration notes place the modulator's clock at ss only. Were it to stay at
3.3 ns at ff, every output would need about 1.9 ns more delay at ff. That
delay grows about 2.6 times at ss (the ratio of our own tree's delay at the
two corners), to some 4.9 ns, far beyond the 1.8 ns of setup slack. Where the
modulator's clock lands at ff is therefore a question for the chip team, and
the check stays failing until it is answered.

Not run
-------

Hold at ss and setup at ff are no longer reported by this check. The typical
corner and shift, where the port is not in use, were not timed.
