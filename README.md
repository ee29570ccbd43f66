# asrc: 8-channel asynchronous sample-rate converter

`asrc` is the asynchronous sample-rate converter of the mastering converter
chip. It takes eight 24-bit channels at 32 to 192 kHz from four I2S lines or
from the AES3 receiver and hands them to the modulator at 192 kHz (48 kHz
family) or 176.4 kHz (44.1 kHz family), on a dsp clock of 82.944 or
76.2048 MHz selected by a glitch-free mux between the chip's two audio PLLs.
Two half-band interpolators raise the input fourfold, and a 64-tap polyphase
filter on four MAC lanes, with coefficients interpolated between 32 stored
phases, computes each output sample at the phase given by a ratio loop that
counts input word clocks in Gray code. It is one flat sky130hd block with
nine SRAM macros, closed in three modes (f48, f44 and scan shift) from one
routed database.

![Routed layout](runs/layout.png)

## Status

**Release 3.1 is release 3.0's floorplan with three RTL faults mended
(run record `runs/rtl_faults_3_1.rst`): the output now stays muted after a
reset until the half-band unit has written 67 input frames, so manual mode
never plays samples from before the reset; the port register has an 8-entry
FIFO behind it, so no stall shorter than an output frame loses a sample from
any phase; and the bus side sees dsp_rst_n and in_rst_n only at hclk edges,
with the event synchronizers, the handshake's data registers and the
INPUT_CTRL write mended for the same cause.** The block was laid out once
more from synthesis with 3.0's floorplan, clock tree and grid scripts. The
`--record` run of commit 024cc12 (run release_3_1_record, made in the
working tree, not a clean checkout) gave SIGNOFF PASS (29 checks, goals 8 of
8): die 4,590,959 um2, power 74.59 mW (estimate), setup +0.598 ns in f48 and
f44 (+3.153 in shift), hold +0.160 ns, IR drop 0.19%, mutants 86.7% and
85.0%, coverage 99.0% and 98.3%, dsp_clk 3.12 to 3.47 ns in f48 and 3.13 to
3.48 ns in f44, DRC 0. Every own check of `make signoff` passed except the
synthesis log check, which found 201 SV-265 warnings where the list then had
200; the list was corrected to 201 after the run and the check was not run
again. 135 of the 155 pins moved within their stretches (edges, layers and
shapes unchanged); `doc/pin_positions.rst` still gives release 3.0's
positions, and the LEF is the reference. No `--release` run, `make
check-views` or `make model-arcs` was made for 3.1, and CI last ran on
commit 024cc12, where its synthesis log step failed on the same count.

The table below is still release 3.0's (commit 7d446c8).


**Release 3.0 is release 2.0's block in a die a fifth smaller: 2,624.2 x
1,749.47 um (4,590,959 um2) against 2,933.97 x 1,955.98 um, for the same
netlist, bench, clocks, ports and locked limits.** Four coefficient banks no
longer fit side by side, so the macros stand in two rows of two history banks
and two coefficient banks, every macro's lane port facing the lane band
between the rows, hb_ram on the west edge over the input band, and the clock
pins under the middle channel (`doc/specification.rst`, section Floorplan,
and `doc/floorplan.png`). Five floorplans were judged at global route, from
724 tracks of overflow down to 3 (1 after the stage's repair), against
release 2.0's 22 (run record `runs/floorplan_3_0.rst`). Release 3.0 is
commit 7d446c8. From a clean checkout of it with an empty build folder,
`make signoff SIGNOFF_OPTIONS="--release -j 6"` gave SIGNOFF PASS (30
checks, goals 8 of 8, record 19 of 19), every own check passed, and `make
check-views` passed on the views of its database, every timing model within
10.3 ps of the routed database (run release_3_0, 34 min). Its DEF is byte
for byte that of the `--record` run of commit 9e11e64 before it
(release_3_0_record), which gave the same figures. The commits after 7d446c8
change only documents and run records.
`doc/integration.rst` says what changes for the chip: the outline, the
abstract, every pin position and every mask, while the ports, the function
and the timing models' pins and arcs are release 2.0's.

**Release 3.0 is not signed off against the requirements' starting
utilization.** The die-area goal fills the core to 57.5% with cells, taps and
macros, where the requirements start at 46%; at 46% the die would be 24%
larger than the goal (`signoff/pending`, starting_utilization). Every other
target and goal is met.

**Releases 2.0 (commit 92c1932), 1.2 (commit 9714fcd), 1.1 (commit d709aa3)
and 1.0 (commit 749e262) build from their own commits**, which were not
rebuilt for release 3.0. A sign-off of 1.2 or an older commit now fails its
lock check on the bench, because that bench predates the lock.

| Target | Limit | Release 2.0 (commit 92c1932) | Release 3.0 (commit 7d446c8, layout of 9e11e64) | Run of the 3.0 figure |
|---|---|---|---|---|
| Sign-off, modes f48, f44, shift | SIGNOFF PASS | SIGNOFF PASS, 30 checks with `--release` | SIGNOFF PASS, 30 checks with `--release` (29 with `--record`) | release_3_0 (release_3_0_record) |
| Die area (goal of 3.0) | <= 4,591,000 um2 | 5,738,787 um2 | 4,590,959 um2 | release_3_0_record |
| Starting utilization: cells, taps and macros over the core | 46% | 46.1% | **57.5%, not met** (set by the die-area goal) | `flow/floorplan.py`, floorplan check |
| Power on the workload, f48, tt (goal of 3.0) | <= 75.0 mW | 73.8 mW | 72.96 mW (clock network 10.76, registers 10.34, combinational 7.39, SRAMs 44.46) | release_3_0_record |
| Setup slack at ss_100C_1v60 (goal: +0.40 ns in f48 and f44) | >= 0 | +0.649 ns (f48; f44 +0.681, shift +2.749) | +0.660 ns (f48; f44 +0.660, shift +3.095) | release_3_0_record |
| Hold slack, every corner (goal: +0.10 ns) | >= 0 | +0.159 ns (ff_n40C_1v95) | +0.159 ns (ff_n40C_1v95) | release_3_0_record |
| dsp_clk insertion delay, mux included (ss), f48 and f44 | 3.0 to 3.6 ns, skew 0.6 ns, own margin 50 ps | f48 3.13 to 3.39, f44 3.15 to 3.41 ns, skew 0.26 ns | f48 3.15 to 3.40, f44 3.16 to 3.41 ns, skew 0.25 ns | release_3_0_record, own timing table (`runs/timing_table.rst`) |
| dsp tree from scan_clk in shift | 3.0 to 3.5 ns, skew 0.6 ns, own margin 50 ps | 3.15 to 3.41 ns, skew 0.26 ns | 3.15 to 3.39 ns, skew 0.25 ns | release_3_0_record, own timing table |
| Other trees | <= 3.5 ns, skew 0.8 ns | bit clock 2.48 ns, hclk 0.94 ns; in shift 3.18 and 2.31 ns | bit clock 2.28 ns, hclk 1.30 ns; in shift 3.27 and 2.41 ns | release_3_0_record, own timing table |
| Global-route overflow (goal of 3.0: no worse than 2.0's 22 tracks) | 0 tracks | 22 tracks (19 after the stage's repair) | 3 tracks (1 after repair) | release_3_0_record, the flow's global routing stage |
| Modulator port: setup at ss against 3.3 ns, hold at ff against 3.3 ns scaled by our own tree | >= 0 | setup +1.365 ns, hold +0.287 ns (f48); +1.728 and +0.294 ns (f44) | setup +1.437 ns, hold +0.354 ns (f48); +1.783 and +0.357 ns (f44) | release_3_0_record, own check |
| Static IR drop, 4 mW an SRAM | <= 3% | 0.23% (estimate: typical SRAM view) | 0.18% (estimate: typical SRAM view) | release_3_0_record |
| Narrowest pulse at a mux output (requirement 6), routed netlist, 200 switches a seed, equal rise and fall delays | >= 6.028 ns | 6.028 ns dsp mux, 20.0 ns bit-clock mux (ss and ff, 20 seeds each) | 6.028 ns dsp mux, 20.0 ns bit-clock mux (ss and ff, 20 seeds each) | release_3_0_record, own routed mux simulation |
| Requirement 6 with extracted rise and fall delays | no switching pulse narrower than the steady phase of its polarity | narrowest 6.480 / 5.576 ns at ss; no miss | narrowest 6.482 / 5.574 ns at ss (6.172 / 5.884 at ff); no miss | release_3_0_record, own routed mux simulation |
| Switch time (requirement 6), routed netlist | <= 8 new-clock cycles | 6.52 dsp mux, 7.62 bit-clock mux (ss); 6.34 and 7.61 (ff) | 6.48 dsp mux, 7.62 bit-clock mux (ss); 6.30 and 7.61 (ff) | release_3_0_record, own routed mux simulation |
| SRAM port gates under dsp_rst_n (design review P-2), routed netlist, ss and ff | no pulse under the macro's 0.978 / 0.896 ns | not run | PASS: coefficient gates flagged only in slots 16 to 53; every measured pulse a whole clock phase | release_3_0_record, own sweep |
| Scan | eight balanced chains | 8 chains of 638 and 637 flops, flushed | 8 chains of 638 and 637 flops, flushed on the routed netlist | release_3_0_record, own scan shift |
| MAC cycles a channel-sample, phase sample to output | <= 16, <= 29 cycles | 16, 27 | 16, 27 | release_3_0_record |
| Cells | planned 38,000, at most 76,000 | 24,908 synthesized; 36,237 placed standard cells, 324 spares in 27 clusters | 24,908 synthesized; 36,189 placed standard cells, 324 spares in 27 clusters | release_3_0_record, `make cell-kinds` on its database |
| Cell area, routed |  | 395,423 um2 | 392,556 um2 | release_3_0_record |
| Mutants, coverage | 85% / 70%, 90% | mutants 90.0% and 85.0%, coverage 98.9% and 98.3% | mutants 90.0% and 85.0%, coverage 98.9% and 98.3% | release_3_0_record |

The requirement 6 figure of 6.028 ns is measured as the specification states
the limit, with every mux cell given the mean of its rise and fall delays.
With the layout's own delays the OR3 of the dsp clock mux falls slowly into
the tree's root, so a steady pll48_clk leaves the mux high longer than low;
the row below it gives those phases and shows that no switch makes a
narrower pulse (run record "Clock mux switching").

Open items:

- The starting utilization is 57.5% where the requirements start at 46%,
  because release 3.0's die-area goal sets the core (design review F3-1,
  `signoff/pending`).
- Global routing still ends with 3 tracks of overflow on 3 gcell edges (1
  after the stage's repair), at the input region's top edge and hb_ram's
  south-east corner, where the floorplan was meant to leave none; raw tracks
  are free on each edge and detailed routing is clean.
- The SRAM figures rest on the macros' typical-only Liberty, so the power,
  the IR drop and every path through a macro are estimates.
- A reset inside an SRAM gate's setup window is now shown at gate level: the
  coefficient banks' gates are flagged at the phases that design review P-2
  predicted, and never elsewhere. The kit's gate model turns a flagged pulse
  unknown, so the width of a cut pulse is not shown, and after dsp_rst_n the
  bench reads back only bank 0's two of the eight words that a cut pulse
  could select.
- The top-level bench still stops in the four-state simulator at 2,963 ns
  (E-6). The clock muxes' gate enables get no reset, since no reset of them
  is both safe and of use; with both mux modules started from two-state
  values every test passes in four states, a run that is not a make target
  (run record "Reset of the clock mux gate enables").
- The first-cycle bus access after in_rst_n is checked; the values read
  during in_rst_n rest on reasoning (E-4).
- Six mutants survive the locked bench (listed in sign-off's report), and the
  bench cannot take new tests while it is locked.
- The modulator port's hold at ff assumes that the modulator's clock tree
  scales with the corner as ours does (`doc/integration.rst`).

## Documents

- `doc/specification.rst`: the specification, with the derived sizes and
  margins, the floorplan, clocking, power grid and scan.
- `doc/interface.rst`: ports, registers and the outcome where requests meet.
- `doc/integration.rst`: notes for the chip team.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/model.rst`: the reference model and the loop study.
- `runs/`: the run table (`runs/runs.csv`) and a record of each run that
  decided something.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, top `asrc` |
| `tb/` | the self-checking testbench `asrc_tb` and the clock mux bench |
| `model/` | Python reference model, coefficient design, loop model |
| `tests/` | model tests, and the bench's vectors in `tests/cases/` (generated by `model/make_cases.py`) |
| `constraints/` | the three-mode SDC |
| `flow/` | floorplan generator, pins, power grid, scan, clock tree, ECO and view scripts for OpenROAD-flow-scripts |
| `scripts/` | the project's own checks and timing triage |
| `signoff/` | the sign-off configuration `asrc.toml` with its modes, macros and crossings in `asrc_common.toml`, the locked limits and the pending list |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools; see `tools/README.rst` |

## Tools

The flow needs OpenROAD-flow-scripts in `$FLOW_HOME`, the sky130A kit in
`$PDK_ROOT` (sky130_fd_sc_hd and sky130_sram_macros), Verilator, Python 3 with
NumPy and pytest, and the `signoff` command, which is the project's sign-off.
The synthesis, place-and-route, simulation and equivalence tools and their
versions are listed in `tools/README.rst`, which also says which tool runs
each step.

## Building and testing

The landing checks, which CI runs through `.ci/run`:

    make ci

They run the sign-off command on the sources (lock, design, bench, mutants),
the model tests, the flow through placement with its log checks, the
synthesis log against its list of expected warnings, the equivalence of the
placed netlist with the RTL, the early sign-off of the placed design and the
floorplan check. Everything else:

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, placement, clock tree, routing and the final database |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| `make signoff` | rebuilds the database and the views, and runs the whole sign-off followed by the project's own checks, the synthesis log check, the routed mux simulation on equal and on extracted edges and the SRAM gate reset sweep included (`SIGNOFF_OPTIONS=--record` records the figures in `runs/signoff.csv`) |
| `make -f tools/checks.mk checks` | the clock table, the modulator port check at ss and ff, and the scan shift simulation |
| `make -f tools/checks.mk timing-table` | the requirement 7 table, written to `runs/timing_table.rst` |
| `make -f tools/mux.mk mux-sim-scan-in-reset` | the requirement 6 clock mux simulation on the RTL |
| `make -f tools/mux.mk mux-sim-routed-seeds MUX_CORNER=ss` | the same on the routed netlist with SDF from sign-off's parasitics (also `ff`) |
| `make check-views` | compares the timing models with the routed database and reads each written SDC alone |
| `make check-synth-log` | holds the synthesis log to the expected warnings and their reasons in `tools/synthesis_warnings.txt` (`check-synth-log-case` shows it failing on its bad inputs) |
| `make -f tools/checks.mk exception-counts` | the endpoints under each exception group in each mode, against the count its reason names, written to `runs/exception_counts.rst` |
| `make cell-kinds` | the final database's cells by kind: logic, spares, taps, fill, antenna diodes |
| `make congestion-map` | a picture of the global route's overflowed gcell edges over the macros |
| `make channel-nets` | the nets that cross each channel between the macros, per layer, from a placed or routed DEF |
| `make pin-table`, `make model-arcs MODEL_REFERENCE=DIR` | the abstract's pin positions beside an earlier release's, and the timing models' pins and arcs against an earlier release's views |

`build/` holds every result; in a working checkout it can be a link to a
larger disk. A step runs again when the content of its inputs or its settings
changes, not their dates, so a new checkout can take over an existing build
folder and redo nothing. The hashes of the flow's steps are kept in
`build/flow/keys`.

## Hand-off views

`make views` writes them from a clean checkout into `build/flow/views/`,
from release 3.0's own database. Release 2.0's and 1.2's views are written
from checkouts of their commits 92c1932 and 9714fcd.
`doc/integration.rst` says what each covers and leaves out.

| View | File |
|---|---|
| GDS, pins on drawn metal | `asrc.gds` |
| Abstract | `asrc.lef` |
| Timing models, f48 and f44 at ss, tt and ff | `asrc_f48_ss_100C_1v60.lib` and the five others (`asrc_{f48,f44}_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib`) |
| Netlist | `asrc.v` |
| Parasitics by corner | `asrc_ss_100C_1v60.spef`, `asrc_tt_025C_1v80.spef`, `asrc_ff_n40C_1v95.spef` |
| Constraints by mode | `asrc_f48.sdc`, `asrc_f44.sdc`, `asrc_shift.sdc` |
