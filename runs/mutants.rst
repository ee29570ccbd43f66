Mutation run of the top-level testbench
=======================================

The sign-off mutation check flips or sticks one bit of the RTL at a time and
runs the six bench runs against it. A mutant counts as caught when a run
fails or hangs. The bars are 26 caught of 30 mutants drawn over the whole
design and 14 of 20 drawn from control logic. The first run missed both bars
(24 and 12). Five sharper checks in the existing runs bring the final run to
26 and 15, and it passes. No run was added and the RTL was not touched.

Every run was started from the project's root with four cores:

.. code-block:: none

   signoff run signoff/asrc.toml --only mutants -j 4 --out <scratch folder>

Results
-------

The draw comes from the text of each expression, so it held for the datapath
between runs. It moved in the clock muxes, whose reset fix (commit ad5bec0)
was being made at the same time. Runs 2 and 3 used that fix from the working
tree, and the committed muxes differ from run 3's only in a comment.

===  ===========================  ===================  ============  ============  =======
Run  Clock muxes                  Bench                All           Control       Time
===  ===========================  ===================  ============  ============  =======
1    before the reset fix         as found             24 of 30      12 of 20      479 s
2    with the reset fix           checks 1 to 4        26 of 30      13 of 20      531 s
3    with the reset fix           checks 1 to 5        26 of 30      15 of 20      357 s
===  ===========================  ===================  ============  ============  =======

Run 1 ended in these lines of the report::

   fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
   fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)

and run 3 in ``PASS  mutants  2 of 2 items passed, 357 s``. In runs 2 and 3
one control mutant (a lost reset of a stage valid in a MAC lane) was set aside
by rule and redrawn. With the muxes before the fix and checks 1 to 4, the five
run-1 survivors that those checks answer were rerun one at a time on run 1's
mutated design, and each failed. On that draw the bench catches 27 of 30 and
14 of 20. That figure comes from single reruns, not from a whole run.

The bench still passes on the unmutated RTL. The sign-off bench check gives
``rtl_simulation_s`` 22.2 s for the six runs, against a limit of 40 s.

New checks
----------

=====  ===========  ===============================================  =====================================
Check  Run          What it asserts                                  Mutant it caught
=====  ===========  ===============================================  =====================================
1      workload,    PERF reads 16 MAC cycles and exactly 27 cycles   MAC cycle counter restarted on the
       ahb          of latency with four lanes (32 and at most 45    wrong step (PERF read 2 cycles)
                    with two). Before, 1 to 54 passed.
2      switches     Over a FIFO overrun with pll44 stopped for       Write count advanced on a dropped
                    30 us, FRAME_COUNT falls behind the frames sent  frame
                    by at least 1 and at most the frames sent less
                    3, because dropped frames are not counted
2      switches     After the mux leaves a stopped pll44 for pll48,  Active family that ignored the block
                    DSP_CTRL shows PORT_EN cleared                   on the old branch
3      ahb          The run starts in scan_mode with scan_en low.    scan_clk stuck at the hclk test mux
                    The bus runs on scan_clk, the resets follow
                    their ports, and bus-side and dsp-side
                    registers answer and keep what is written
4      ahb          A RATIO read with pll48 stopped is swept across  Timeout decoded outside the wait
                    the 64-cycle limit in quarter hclk steps. Every  phase, raised after an access answered
                    OKAY leaves no TIMEOUT and no STALE, and the     in its 63rd wait cycle
                    first ERROR comes after 64 cycles
5      switches     dsp_rst_n is released while pll44, the           First stage of the pll48 side's
                    unselected PLL, is stopped high with its gate    synchronizer of pll44's closed flag
                    last open. The dsp side must answer from pll48,  stuck at 1
                    and F44 must be selectable once pll44 runs
=====  ===========  ===============================================  =====================================

Check 5 also fails on the clock mux before the reset fix, whose AND on the
stopped branch reopened after the reset and held dsp_clk high. It was
committed once that fix was in.

Check 4 restarts pll48 a few nanoseconds at a time. The harness polls a
stopped pll48 every ``pll48_poll_ns``, which the check sets to 1 ns and then
puts back to 100 ns. The sweep runs about 20 reads and the completion moves
by at most one wait cycle a step, so it cannot step over the 63rd cycle.

Survivors
---------

Run 3 left four survivors in the general draw and five in the control draw.
None shows at the ports in a short run within the interface's rules:

=======  =========================================  ==========================================================
Mutant   Change                                     Reason it is not caught
=======  =========================================  ==========================================================
0        pll48 reset synchronizer, first stage      The dsp clock mux leaves reset one pll48 cycle earlier.
         stuck at 1                                 The specification sets no release latency, and nothing
                                                    else changes.
2        bit-clock mux requests AES without waiting  The AES branch can open up to one I2S period before the
         for I2S to be seen closed                  I2S branch closes. The extra in_bclk edges fall before
                                                    capture has framed the new source, so no frame changes.
                                                    Only a glitch on in_bclk shows, which the mux switching
                                                    simulation checks.
7        write-port clock of hist_ram 0 inverted    Each history write moves by half a cycle. The distance
                                                    check keeps reads on the other port at least 8 samples
                                                    away, so no read sees the difference.
12       dsp clock mux: pll48 always reports its    The token handover already orders the two gates, and after
         gate closed                                a reset the flag is cleared with the pll48 side. In every
                                                    case worked through, pll48's gate is closed before pll44
                                                    acts on the flag.
96       serial divider overflow never set by a     The quotient passes 2^32 only for fewer than 108 dsp_clk
         large quotient                             cycles over 8 frames. The FIFO counts only frames written
                                                    and the half-band unit frees one per 248 cycles or more,
                                                    so 8 frames take about 1,000 cycles even with a bit clock
                                                    far above the interface's limit. It cannot change any
                                                    output.
97       lock counter not cleared when lock is      Lock is set as the counter wraps from 63 to 0, and the
         lost                                       counter does not move while locked, so it is already 0.
                                                    Equivalent.
105      ``locked`` never reset                     Every restart reset either runs dsp_clk, which clears
                                                    the flop at the first edge, or stops it (dsp_rst_n), and
                                                    the first edge after the release clears it. The lock
                                                    events stay in reset longer than that, and no register
                                                    read reaches STATUS sooner. No output changes.
106      bit 2 of the lock counter inverted while   The counter starts at 4 instead of 0 after lock is lost,
         locked                                     so it shows only if the error falls below half a sample
                                                    in the very next frame. The loop model shows this for one
                                                    gain pair in windows of about 0.02 input frame of a
                                                    bit-clock pause (96 kHz into F48, tracking kp 8, pause of
                                                    1.16 to 1.18 frames). A pause of 1.55 frames at 192 kHz
                                                    into F44 took 68 frames in simulation. No robust test
                                                    reaches this.
107      bit-clock mux: hold term of the AES block  The block drops as soon as AES is targeted or runs again,
         stuck at 0                                 and after a reset it drops once the two held cycles end.
                                                    The stopped clock's gate then passes at most one high
                                                    level, which delays the I2S branch by up to 64 dsp_clk
                                                    cycles and leaves the frames unchanged.
=======  =========================================  ==========================================================

Mutants 2, 12 and 107, like the other mux survivors of run 2, change only a
clock glitch or a switch's timing. The mux switching simulation
(``tb/clock_mux_tb.sv``, run record "Clock mux switching") checks those. Its
bench has another top, so it does not count towards this check.

Coverage
--------

The coverage check on the same sources passes, with 98.93% of lines
(922 of 932) and 98.25% of branches (393 of 400). The seven uncovered points
are the two forced clears of the dsp clock mux's blocks, the one-cycle branch
of the MAC count, the loop filter's saturation at 0 and at 2^32 - 1, the
default state of the ratio loop and the divider's overflow. The last of these
is mutant 96.

Second round
------------

A later whole run on the RTL with the clock mux fixes of commits 6eae19c
and 9ad9083 caught 26 of 30 general mutants but only 13 of 20 control
mutants, one short of the bar. Four checks were added to the existing runs,
so the bench still has six runs. The RTL was not touched.

===  ==================================  ============  ============  =======
Run  Bench                               All           Control       Time
===  ==================================  ============  ============  =======
4    as after run 3                      26 of 30      13 of 20      --
5    checks 6 to 9 (commit 1480a76)      26 of 30      17 of 20      435 s
===  ==================================  ============  ============  =======

Run 5 was started from the project's root with four cores, as above, and
reported::

   pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent)
   pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

Its third item failed: ``nothing fails under the pending row asrc:mutants:
remove the row``. The sign-off configuration still marks the mutation check
as pending, and that row is not part of the testbench. Before run 5 each
check was also tried alone against run 4's mutated design, with the same
four mutants caught and the unmutated design passing. The sign-off bench
check passes all six runs with ``rtl_simulation_s`` 29.4 s, against a limit
of 40 s.

=====  ========  ===============================================  =====================================
Check  Run       What it asserts                                  Mutant it caught
=====  ========  ===============================================  =====================================
6      ahb       The source drops from 192 kHz to 96 kHz and the  Bit 2 of the lock counter inverted
                 loop restarts. Once STATUS shows the load, the   after the error_large branch, which
                 frame in flight is stretched to end one input    gives lock after 60 frames
                 frame after it, so every error stays near zero.
                 Lock must come with the 64th frame after the
                 load (63 to 65 allowed for polling)
7      ahb       In scan_mode, manual mode reads LOCKED, then     ``locked`` never reset
                 dsp_rst_n is pulsed with scan_clk stopped. No
                 LOCK_LOST may follow
8      switches  AES is selected while its bit clock is stopped,  Bit-clock mux: AES idle count held
                 then I2S again. SWITCHING must clear on I2S and  in every awake cycle, so the switch
                 FRAME_COUNT must move                            to the dead clock never finished
9      switches  Leaving a stopped pll44 for pll48, BUS_STATUS    dsp clock mux: pll48 idle count run
                 shows pll48 no sooner than 64 pll48 cycles       without need, so the pll44 branch was
                 after the write, and no later than 72 cycles     cut at once (80 ns against 880 ns)
                 and 200 ns for the crossings
=====  ========  ===============================================  =====================================

Check 6 relies on the first error after the load being small. Without the
stretch the first frame at 96 kHz arrives about two samples early and
resets the count, and after any reset of the count to zero this mutant's
permuted count needs 64 frames, just as the correct one. Check 8 reads the
specification's rule for a switch in progress together with the stopped
clock window: the specification gives no bound for a switch to a dead bit
clock, so the check asks only that the next select is followed.

Run 5 left these survivors:

=======  =========================================  ==========================================================
Mutant   Change                                     Reason it is not caught
=======  =========================================  ==========================================================
0        pll48 reset synchronizer, first stage      As mutant 0 of run 3. No release latency is specified.
         stuck at 1
2        bit-clock mux requests AES without         As mutant 2 of run 3.
         waiting for I2S to be seen closed
7        write-port clock of hist_ram 0 inverted    As mutant 7 of run 3.
9        pll48 idle count, bit 1 inverted           The count runs through the same 64 values in another
                                                    order and saturates in the same cycle. Equivalent.
97       divider overflow never set by a large      As mutant 96 of run 3. Unreachable.
         quotient
98       lock counter not cleared when lock is      As mutant 97 of run 3. Equivalent.
         lost
102      stage valid of MAC lane 2 never reset      The flop follows the stage before it in the first cycle
                                                    after reset. A stale value only clocks the idle
                                                    accumulator once, and the first product of the next
                                                    channel-sample overwrites it.
=======  =========================================  ==========================================================
