Release 3.1: an INPUT_CTRL access against in_rst_n, and the layout signed off
=============================================================================

Release 3.1's first layout (run release_3_1_record, commit 024cc12) carried
the three RTL mends of run record "Release 3.1: three RTL faults of release
3.0", but one more fault sat in the same transfer logic, and that layout was
signed off only in the working tree. This record covers the mend, the one new
layout that carries it, and its sign-off from a clean checkout.

An INPUT_CTRL access that meets in_rst_n
----------------------------------------

The bus side sees in_rst_n two to three hclk cycles after the pin falls. The
AHB slave refused an INPUT_CTRL access only in its address phase, from that
late view, and in the wait phase ended an access in ERROR only on a timeout
or on dsp_rst_n. An INPUT_CTRL access whose address phase was taken in those
two to three cycles, or that was already waiting when in_rst_n fell, was
answered by the dsp side although INPUT_CTRL was in reset. It ended OKAY: the
write never reached INPUT_CTRL, and a read returned the reset value 0.

We moved the decision to the dsp side, which sees in_rst_n without delay
(its synchronizer asserts with the pin). INPUT_CTRL's domain now has a ready
flag, cleared by in_rst_n and set one dsp_clk cycle after the release. The
dsp registers take an INPUT_CTRL write only while the flag is set, and the
same flag marks their answer as an error, which crosses to hclk with the read
data (``response_error`` beside ``response_rdata``, held under the
acknowledge) and ends the access in a two-cycle ERROR. An INPUT_CTRL access
thus ends OKAY exactly when it took effect. Adding ``input_ready`` to the wait
phase's ERROR condition on the bus side also made the case pass, but it still
decides from the late view, and it would end in ERROR an access that the dsp
side had already answered and made before the reset.

The crossing entries (``signoff/asrc_common.toml``) and the reset domain
check's allowed list (Makefile) name the new flag. Its register takes
INPUT_CTRL's ready flag, which in_rst_n clears at any time, in the same way
as the read data already took SOURCE. Synthesis gives three more SV-265
warnings for the three new registers behind the scan clock mux (204 listed).

The new bench run ``input_reset_access`` makes an INPUT_CTRL write and an
INPUT_CTRL read with in_rst_n falling 2.5, 1.5 or 0.5 hclk cycles before the
address phase and 0.5, 1.5, 2.5 or 3.5 cycles after it, each at eleven
dsp_clk phases, 154 accesses. The bench moves reset pins at falling hclk
edges only, so the falls are half-cycle steps. On the RTL before the mend::

   89643.1 ns ERROR INPUT_CTRL write, in_rst_n 1.5 cycles before the address
   phase, dsp_clk edge 0.8 ns after the request: OKAY after 6 wait cycles
   (hreadyout hresp 00 00 00 00 00 00 10), expected a two-cycle ERROR (01 11)

With ``+keep_going`` it gives 110 failures, every case from 1.5 cycles
before to 2.5 cycles after the address phase, and the reads return 0. On the
mended RTL those accesses end in ERROR after 7 wait cycles, those 3.5 cycles
after the address phase end OKAY (the reads return 1, AES3), and the whole
bench passes. The bench builds four lanes. A copy of the RTL with two lanes
gave the same result before and after the mend, a run that is not a make
target.

A port without its buffer
-------------------------

The first sign-off of the new netlist (run release_3_1_port_buffer_fail, a
clean checkout of commit 07c9a79) failed one item::

   FAIL  electrical   27 of 28 items passed
     fail port_buffers: 1 ports meet logic with no buffer or pad between: haddr[7]

Every other check passed, and every own check. Timing-driven global placement
repairs the netlist in place. Here it rebuffered haddr[7] and left an
``a211o`` beside an inverter on the pin. Release 3.1's first layout had not
met this case by chance. The new step ``flow/port_buffers.tcl``, run after
global placement ahead of the spare cells, gives every data input that
drives logic a ``buf_2`` beside its pin again. Clock ports and ports under
case analysis are left alone, and an inverter that the repair put in a
buffer's place counts as a buffer, as sign-off takes it. On this placement it
restored haddr[7] only.

Sign-off of the layout
----------------------

From a clean checkout of commit 5471dd5 with an empty build folder, ``make
signoff SIGNOFF_OPTIONS="--record -j 6" THREADS=8`` (run
release_3_1_final_record, about 45 minutes) gave::

   PASS  electrical   28 of 28 items passed
   PASS  bench        18 of 18 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS asrc: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

and every own check passed: synthesis log (204 SV-265 as listed), reset
domains, modulator port, scan shift (8 chains of 645 and 646 flops), the mux
simulations at ss and ff on equal and extracted edges, the SRAM gate sweep and
the four-state reset check. ``make check-views`` passed on its views (every
model arc within 7.2 ps of the routed database), and ``make model-arcs``
found the 166 pins and 296 arcs of release 3.0's views in all six models
(views of commit 7d446c8 built from that commit).

====================================  ==================  ======================  =================
Figure                                release_3_1_record  release_3_1_port        release_3_1_final
                                      (024cc12)           _buffer_fail (07c9a79)  _record (5471dd5)
====================================  ==================  ======================  =================
Setup slack at ss, f48 and f44        +0.598 ns           +0.811 ns               +0.813 ns
Setup slack at ss, shift              +3.153 ns           +3.195 ns               +3.319 ns
Hold slack, every corner              +0.160 ns           +0.159 ns               +0.160 ns
Power on the workload, f48, tt        74.59 mW            73.31 mW                73.24 mW
Cell area, routed                     393,402 um2         391,543 um2             390,203 um2
Synthesized cells                     24,904              25,047                  25,047
Global-route overflow (after repair)  not recorded        9 (4) tracks            13 (1) tracks
dsp_clk insertion, f48                3.12 to 3.47 ns     not measured            3.11 to 3.38 ns
Static IR drop (estimate)             0.19%               0.18%                   0.18%
====================================  ==================  ======================  =================

The power, IR drop and every path through a macro rest on the SRAMs'
typical-only view, so they are estimates. The worst setup path of the final
layout, in f48 and f44, runs from the bit-clock mux's I2S enable into its
synchronizer on dsp_clk (+0.813 ns), and the worst in the datapath is a MAC
lane's partial sum into its product register (+0.911 ns). The
global-route overflow of the final layout, 13 tracks on 12 gcell edges (one
after the stage's repair), has free raw tracks on every edge, and detailed
routing ends with no violation. The router gives its tightest area at
(1,807.8, 1,559.4) um. 139 of the 155 pins moved within their stretches against
release 3.0 (``doc/pin_positions.rst``); the six clock pins and ten others
kept their places.

The same build folder, taken over by a clean checkout of the release commit
1ca2637 (the commits after 5471dd5 change no input of the layout, and nothing
was rebuilt), gave under ``make signoff SIGNOFF_OPTIONS="--release -j 6"``
(run release_3_1)::

   PASS  record       19 of 19 items passed
   SIGNOFF PASS asrc: 30 passed; not applicable: frozen, rebuilt, levels, faults

and every own check passed again. A first ``--release`` run in the record
run's own checkout at commit 156de0b (run release_3_1_first_release) also
passed, with 29 checks, because the lock check had no locked files to compare
there.

On the same views ``make compare-models`` with sign-off's own SPEF files in
place of the flow's fails: the modulator arcs differ by up to 62 ps at ss and
75 ps at tt and ff, the late clock-to-output at tt and ff and the hold of
mod_ready being optimistic (integration notes, section How the models are
checked). The serial input arcs pass. Our own port check runs on sign-off's
parasitics and passes, so this concerns the models only.

What was not run
----------------

The bench ran with four lanes only. The input_reset_access run cannot place a
fall within a half hclk cycle, so the accesses whose outcome turns on the
dsp_clk phase (in_rst_n about three cycles after the address phase) are not
driven. The run does not require that the accesses before the fall are
accepted into the wait phase, and it does not drive the same case for
dsp_rst_n, for the coefficient table, or in F44. Release 3.1's first layout
is gone with its build folder, so its overflow figure stays unrecorded.
