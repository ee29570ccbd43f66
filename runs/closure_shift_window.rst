Closure of the shift window
===========================

The whole sign-off of the layout of commit c2c82e3 passed, but the project's
clock table missed two windows in shift: the dsp tree reached its sinks 3.11 to
3.55 ns after the scan_clk pin against 3.0 to 3.5 ns, and the bit-clock tree
3.55 ns against 3.5 ns. This record covers the changes to
``flow/clock_tree.tcl``, ``flow/clock_trim.tcl`` and ``flow/eco.tcl`` that
closed them (commits f8488c5 and 40ac967), and the runs that decided each
step. Clock figures are insertion delays at ss_100C_1v60 from the clock table
(``scripts/clock_table.py``), midway between early and late arrival.

Where the time went on c2c82e3
------------------------------

Shift is f48 plus 18 ps: the scan_clk pin carries the two repeater chains'
first cells besides the mux's scan gate. So the top of the shift window is the
top of the f48 tree, 3.53 ns, and the floor is where the ECO pads the early
leaves (3.09 ns). Reading every leaf's path on sign-off's parasitics showed:

- The latest leaves all hung below clock gates, a level deeper than the column
  registers. All nine hubs stood side by side at the band's centre, so the
  half-band's gate, south-west of the trunk's middle, took its clock 1,190 um
  up the trunk and some 1,300 um back. The hub of column 2's gates drove nine
  gates and 0.40 pF in 0.61 ns.
- The root drove nine hub inverters; a clkinv_16 loads its input with 38 fF,
  so the trunk held 0.47 pF and left 0.5 ns of slew at the hubs.
- The bit-clock tree in shift: 0.83 ns of repeater chain, 1.15 ns through the
  bit-clock mux's size-2 cells (0.86 ns at the dsp clock mux's size-4 cells),
  and a root that drove eight parts and 0.36 pF in 0.61 ns.
- Pads kept where they overshot carried some leaves about 0.2 ns above the
  floor.

Runs
----

Each run is a full layout (``make final``) of a development build of the
tree script, at six threads; figures are on the ECO's own extraction
(``5_4_eco_max.spef``) unless the row says sign-off. The ECO's extraction read
within 0.03 ns of sign-off's at the top of the window (runs C, E and I) but
0.19 ns high on the half-band's wide south branch (run H).

===  ==========================================================  ============  ============  ============  =========  ===========================================
Run  Change                                                      f48 dsp_clk   f44 dsp_clk   shift dsp     shift bit  Found
===  ==========================================================  ============  ============  ============  =========  ===========================================
A    one root; gate hubs on the trunk at their gates' height;    3.05 - 3.48   3.10 - 3.53   3.07 - 3.50   3.51       latest: column 1's part beside the
     SRAM far branches without the pin buffer; two bit-clock                                                          half-band, up the trunk and 700 um back
     roots; overshooting pads go; no cell behind the mux
B    inner and outer columns' south parts on trunk hubs; leaf    3.06 - 3.51   3.11 - 3.55   3.08 - 3.53   3.38       latest: the half-band; the root drove
     step to clkbuf_8; bit-clock mux at size 4                                                                        eleven hubs, 0.56 pF
C    one gate hub per three gates; half-band's gate on a south   3.05 - 3.45   3.09 - 3.49   3.07 - 3.46   3.36
     branch from the mux
C'   C with the ECO's target 3.25 ns (was 3.2)                   3.09 - 3.44   3.14 - 3.49   3.11 - 3.46
C'   sign-off's extraction (partial sign-off)                    3.08 - 3.45   3.13 - 3.50   3.10 - 3.47   3.27       electrical failed: column 0's south hub,
                                                                                                                      1.03 ns of slew at 4 part inputs
D    column 0 back on its hub; gates off macros                  3.10 - 3.49   3.15 - 3.54   3.12 - 3.51   3.37       latest: lane 1's accumulate gate, one
                                                                                                                      buffer for 8 leaves, 0.28 pF
E    one gate buffer only within 400 um                          3.10 - 3.45   3.15 - 3.50   3.12 - 3.47   3.37
E    sign-off's extraction (partial sign-off)                    3.08 - 3.45   3.12 - 3.50   3.09 - 3.47   3.26       electrical failed: dsp_tree_c0_2/A
                                                                                                                      0.7513 ns against 0.75
F    south-band parts on the gates' south branch                 3.10 - 3.55   3.15 - 3.59   3.12 - 3.57   3.38       latest: the half-band again
G    F with a branch of their own                                3.11 - 3.51   3.15 - 3.56   3.12 - 3.53   3.38       column 0 part slews 0.58 ns
H    branch only for parts within hb_ram's width; far leaves     3.10 - 3.45   3.14 - 3.49   3.11 - 3.46   3.37
     under gates on parts of their own
H    sign-off's extraction (partial sign-off)                    2.98 - 3.42   3.03 - 3.46   3.00 - 3.44   3.28       f48 and shift missed at the floor: the
                                                                                                                      wide south branch read 0.20 pF in the
                                                                                                                      ECO, 0.11 pF at sign-off
I    south branches on the default rule (commit 40ac967)         3.09 - 3.44   3.13 - 3.48   3.10 - 3.46   3.37
I    sign-off's extraction (partial sign-off)                    3.05 - 3.43   3.09 - 3.47   3.07 - 3.45   3.28       all windows met; electrical and slack
                                                                                                                      passed
===  ==========================================================  ============  ============  ============  =========  ===========================================

The clean checkout of commit 40ac967 built the same layout as run I (the
databases through fill were identical), and its whole sign-off through ``make
signoff`` passed with the same clock table (record "Sign-off at the die-area
goal"). Run I's figures to four places on sign-off's extraction: f48 3.052 to 3.429,
f44 3.090 to 3.467, shift 3.068 to 3.445, bit-clock tree in shift 3.282 ns.
Every end lies at least 52 ps inside its window. The partial sign-off of run H
(antenna, electrical, slack, routing and clocks) passed, and run I's passed
electrical and slack.

Trials at the tree step
-----------------------

These were judged on the tree step's placement estimates alone, the latest leaf
of the dsp tree in f48, and not carried to routing:

=====  ===============================================================  ============  ========================================
Trial  Change                                                           Latest leaf   Found
=====  ===============================================================  ============  ========================================
t0     layout of commit c2c82e3's tree                                  3.449
t1     gate hubs on a second root beside the mux, the trim kept         3.448         a trim cell went behind the mux, 0.25 ns
t2     t1 without the trim cell                                         3.518         the mux's OR drove two clkinv_16, 0.086
                                                                                      pF, 0.13 ns slower for every sink
t3     one root, four gate hubs on the trunk at their gates' height     3.368         the SRAM far branches latest
t4     t3 with the SRAM far branches' pin buffers gone                  3.344
t5     root and hubs as clkbuf_16 (after run B)                         3.392         as before (3.392): no gain, kept out
t6     every leaf beyond 400 um on a buffer pair of its own (after E)   3.405         the half-band's gate drove 13 more
                                                                                      buffers; kept out (3.309 before)
=====  ===============================================================  ============  ========================================

Not run
-------

No clock gate was copied, and the mux cells of the RTL were not changed; the
bit-clock mux's cells were only sized up in layout. The hb_ram macro was not
turned to face its pins up towards the half-band's registers. Global routing
still ends with 800 to 1,100 tracks of overflow, which detailed routing
resolves, and was not taken to zero.
