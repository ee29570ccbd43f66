Reset of the clock mux gate enables
===================================

The top-level testbench does not run in four states. It stops at 2,963 ns with
"dsp clock mux shows branch 0, expected 1" (design review E-6). We looked at
whether the gate enables of the dsp clock mux and the bit-clock mux could be
given a reset to mend this. They cannot without harm, so the RTL stays as it
is. This record gives the cause of the stop, the two resets that were tried in
a copy of the RTL and what they broke in the mux simulation, and a simulation
setting under which the whole bench does run in four states.

Cause
-----

Every bench test except ``+test=resets`` stops pll44 before power-up, and in
most of them aes_bclk is silent at power-up. The pll44 half of the dsp clock
mux then sees no clock edge in the whole run, and in four states its flops
without a reset stay unknown: the gate enable (``enable_pll44``), the cut bit
of the pll48 AND (``cut_pll48``) and the release bit (``release_pll44``). They
reach the pll48 half through its synchronizers (``open_seen_pll48``,
``cut_seen_pll48``, ``release_seen_pll48``), and ``cut_pll48`` also drives the
pll48 AND directly. ``request_pll48`` and the mux output are therefore
unknown, and BUS_STATUS never shows branch 1. The bit-clock mux has the same
fault on the AES3 side (``enable_aes``, ``blocked_aes``).

In silicon these flops hold some value from power-up, and the running half
lifts a stale cut after its 64-cycle window (R3-3), which ``power_up`` and
``mux-sim-power-up`` check from zeros and from random start values. The
four-state stop is therefore a fault of the simulation and not of the
hardware. The one test whose power-up has both PLLs running passes in four
states today:

==================  ========================================================
Test                Four-state run of the bench on the RTL as it stands
==================  ========================================================
``workload``        stops at 2,963.1 ns, "dsp clock mux shows branch 0,
                    expected 1"
``bitexact``        the same
``fullscale``       the same
``switches``        the same
``ahb``             the same at 9,603.1 ns
``aes_polarity``    the same at 4,863.1 ns
``resets``          ``BENCH PASS``
==================  ========================================================

Why the enables get no reset
----------------------------

A reset can reach a gate enable in two ways, and neither is sound and useful
at once.

- A clear taken at the branch clock's own falling edge never lands in the gate
  latch's setup window, but it does nothing. The request is already low
  whenever the branch's reset is asserted (``running_pll48`` and
  ``running_pll44`` are cleared by it, and so are the bit-clock mux's targets),
  so the enable already falls at that edge. It also cannot act on a clock that
  never runs, which is the E-6 case.
- An asynchronous clear is the only thing that reaches a stopped half, and it
  has two faults. With the clock running it can reach the latch just before a
  rising edge and cut that pulse (R3-2). With the clock stopped high, the
  enable falls while the latch still passes the high level, so the branch is
  seen closed. The reset then lifts the branch's cut, the held level comes
  back at the mux output, and the selected clock cannot pass until the stopped
  one restarts.

The clear of the enables alone does not even remove the stop, because the cut
and release bits of the stopped half stay unknown. These bits drive the ANDs.
In the dsp clock mux the two bits of one AND are cleared by two different
reset synchronizers, so an asynchronous clear of both can open or cut an AND
for the skew between their reset nets.

Variants tried
--------------

Both variants were built in a copy of the RTL and run with the bench and the
targets of the mux simulation as they stand.

- A: the four gate enables cleared asynchronously, in the dsp clock mux by
  ``rst_n_pll48`` and ``rst_n_pll44``, in the bit-clock mux by its ``rst_n``.
- B: A, and also ``cut_pll44``, ``cut_pll48``, ``release_pll48``,
  ``release_pll44``, ``blocked_i2s`` and ``blocked_aes`` cleared the same way.

=====================================================  ==================  ==================  ==================
Run                                                    As it stands        A                   B
=====================================================  ==================  ==================  ==================
Four-state ``+test=workload``                          stops at 2,963 ns   stops at 2,963 ns   ``BENCH PASS``
``reset_phase``, gate setup check on                   pass                60 unknown outputs  60 unknown outputs
Gate setup violations in ``reset_phase``               0                   54                  54
Other six cases of ``mux-sim-review``                  pass                pass                pass
``mux-sim-scan-in-reset``, seeds 1 to 100              100 pass            3 pass              2 pass
Narrowest low pulse in those seeds, dsp clock mux      6.028 ns            0.314 ns            0.260 ns
Narrowest low pulse in those seeds, bit-clock mux      20.000 ns           0.632 ns            0.632 ns
=====================================================  ==================  ==================  ==================

The random seeds of A and B ran without the gate setup check
(``MUX_GATE_CHECK=0``), so that their failures come from the logic alone. In A,
91 of the 97 failing seeds show the dsp clock mux and 85 the bit-clock mux
fault with a clock stopped high in a reset, for example:

.. code-block:: text

   BENCH ERROR seed 13 at 36551.192 ns: reset with pll44 stopped high after a switch: 1 output rises in reset between 35095.808 and 35225.032 ns
   BENCH ERROR seed 11 at 34038.829 ns: dsp clock mux, reset with pll44 stopped high: reset released at 32712.669 ns, pll48 reached the output only after pll44 restarted at 33677.149 ns
   dsp clock mux VIOLATION seed 11 at 33684.764 ns: low pulse of 4.938 ns ending at 33684.764 ns (pll44 restarted at 33677.149 ns)

``reset_phase`` fails on both variants with the same lines as the RTL before
the fix of R3-2 (run record "Clock mux switching"):

.. code-block:: text

   dsp clock mux VIOLATION seed 1 at 1561.552 ns: output is x (pll48 selected, reset 0.001 ns before its rise for 18.1 ns, asserted at 1561.251 ns)
   bit-clock mux VIOLATION seed 1 at 412404.490 ns: output is x (i2s at 488.28 ns selected, F48, reset 0.001 ns before its rise, short, asserted at 412404.188 ns)

The only way round both faults that we see is to tell the running half the
state of the latch rather than of the enable. That would change the branch
cells, which are identical in every branch, and would need its own review.

Four-state bench with the muxes in two states
---------------------------------------------

With ``dsp_clock_mux`` and ``bclk_mux`` started from random two-state values,
and the rest of the design in four states, every test of the bench passes in
the simulator, in three draws each (21 runs). This stands for the silicon in
the same way as ``mux-sim-power-up``, and it is the cover that we propose for
E-6. It is not yet a target of ``tools/sim.mk``.

==================  ===========================  ========================
Test                Result, draws 1 to 3         Time of one run
==================  ===========================  ========================
``workload``        ``BENCH PASS`` in each       17 s
``bitexact``        ``BENCH PASS`` in each       3 s
``fullscale``       ``BENCH PASS`` in each       3 to 4 s
``resets``          ``BENCH PASS`` in each       13 s
``switches``        ``BENCH PASS`` in each       17 s
``ahb``             ``BENCH PASS`` in each       8 to 9 s
``aes_polarity``    ``BENCH PASS`` in each       11 to 13 s
==================  ===========================  ========================

Runs of the RTL as it stands
----------------------------

==============================================================  ===============================================  ======
Run                                                             Result                                           Time
==============================================================  ===============================================  ======
``make -f tools/mux.mk mux-sim-review`` (seven directed cases)  7 of 7 ``BENCH PASS``, no gate setup violation   12 s
``mux-sim-scan-in-reset``, seeds 1 to 100, gate setup check     100 of 100 pass, narrowest pulse 6.028 ns (dsp)  210 s
                                                                and 20.000 ns (bit clock), least switch slack
                                                                1.73 and 0.28 cycles
``mux-sim-fault``, seed 1                                       fails as it must, 89 pulse or edge violations    2 s
``mux-sim-power-up``, 20 random starts                          20 of 20 pass, pll48 after 3.04 cycles, or       111 s
                                                                68.04 where its AND starts cut
``make -f tools/sim.mk xcheck``                                 ``XCHECK PASS``                                  1 s
``signoff run signoff/asrc.toml --only lock,design,bench``      lock 3 of 3, design 14 of 14, bench 15 of 15     57 s
==============================================================  ===============================================  ======

Not run
-------

- The routed mux simulations at ss and ff. The RTL is unchanged, so the next
  layout's ``make signoff`` runs them as before.
- Seeds 101 to 500 of ``mux-sim-scan-in-reset``, and the variants on a routed
  netlist.
- The skew fault of variant B between the reset nets of one AND, which the RTL
  simulation cannot show, because both synchronizers assert at the same
  instant there. It rests on reasoning.
