Spare cells in the base layout
==============================

This run built the layout of commit 8815226, which adds the spare cells of
the specification's section Spare cells, from synthesis to the final
database and the hand-off views (``make final`` and ``make views`` with
THREADS=4), and checked it against release 1.0, the layout of commit 749e262
without spares.

The script placed 27 clusters after global placement, and all 351 cells
(324 spares and 27 tie cells) reach the final database FIRM, dont_touch, with
every one of their 675 inputs on a tie net and every output open. The layout
tool's repair removed 29 redundant tie cells in both runs, none of them a
spare's. Legalization moved the surrounding cells by 1.0 um on average in both
runs, and no spare tie cell abuts anything but fill.

Figures
-------

The flow figures come from the ECO's report on its own extraction with
sign-off's rules, the cell counts from ``make cell-kinds``.

=====================================  ==============  ==============
Figure                                 Release 1.0     With spares
=====================================  ==============  ==============
Worst setup slack, f48 at ss (ns)      +0.68           +0.69
Worst setup slack, f44 at ss (ns)      +0.68           +0.69
Worst hold slack, ff (ns)              +0.10           +0.10
dsp_clk mean arrival in the ECO (ns)   3.246           3.266
Global route overflow (tracks)         1,013           1,113
Router markers after the ECO           0               0
Signal wire length (um)                2,524,093       2,524,415
Logic cells                            34,601          35,441
Spare cells and their tie cells        0               324 + 27
Antenna diodes                         94              82
Taps                                   44,423          44,423
Fill                                   370,615         370,456
=====================================  ==============  ==============

The 840 more logic cells come from the timing repair after the clock tree,
which met one setup violation on the slightly moved placement and remapped
and buffered more (555 more remap cells, 229 more rebuffer cells). The
worst slacks are the same. The placed utilization is 46.12% with the spares.

Sign-off
--------

``signoff run signoff/asrc.toml -j 4`` on this layout (47 minutes) passed
every check but the comparison with the recorded figures:

.. code-block:: none

   PASS  structure    7 of 7      PASS  slack        72 of 72
   PASS  equiv        6 of 6      PASS  electrical   28 of 28
   PASS  rtl          6 of 6      PASS  constrained  26 of 26
   PASS  gatesim      12 of 12    PASS  clocks       33 of 33
   PASS  placement    4 of 4      PASS  drc          3 of 3
   PASS  routing      6 of 6      PASS  lvs          11 of 11
   FAIL  record       18 of 19 items passed
           fail excepted_endpoints: 11430, recorded as 11498 (within 0.02)
   SIGNOFF FAIL asrc (not signed off): 29 passed; failed: record

The record check holds the count of endpoints under an exception to the
recorded one. The timed pins that differ from release 1.0 are all antenna
diode pins (82 diodes here against 94), which the router places anew on
every layout, so the new layout's figures have to be recorded
(``SIGNOFF_OPTIONS=--record``) when it becomes the release layout.

=====================================  ==============  ==============
Sign-off figure                        Release 1.0     With spares
=====================================  ==============  ==============
Setup slack f48 and f44, ss (ns)       +0.675          +0.678
Setup slack shift, ss (ns)             +3.040          +3.155
Hold slack, worst corner (ns)          +0.063 (ff)     +0.058 (ff)
Placed cells (no taps or fill)         34,695          35,874
Cell area (um2)                        383,868         389,197
Utilization (cells, taps, macros)      47.37%          47.47%
Power, workload (mW)                   98.61           98.66
Static IR drop                         0.283%          0.283%
=====================================  ==============  ==============

The project's clock table on sign-off's parasitics meets every window: the
dsp tree lands 3.09 to 3.44 ns in f48, 3.13 to 3.48 ns in f44 and 3.11 to
3.46 ns in shift (3.05 to 3.43, 3.09 to 3.47 and 3.07 to 3.45 ns in release
1.0), with 0.35 ns of skew. The modulator port check passes with setup
+1.811 ns at ss and hold +0.256 ns at ff.

Other checks
------------

``make ci-equivalence`` proved the placed and stitched netlist, spares
included, equal to the RTL (EQUIVALENT, 13 s). ``make check-floorplan``
passed, with the eight chains of 637 and 638 flops unchanged, and
``make ci-flow-logs`` found no fault in the stage logs or the placed design's
constraints in any mode. The scan shift
simulation, the mux switching simulation and the four-state reset check were
not run on this layout.
