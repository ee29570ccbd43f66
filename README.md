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

**Release 3.1 is release 3.0's floorplan with four RTL faults mended.** The
output stays muted after a reset until the half-band unit has written 67
input frames, so manual mode never plays samples from before the reset; the
port register has an 8-entry FIFO behind it, so no stall shorter than an
output frame loses a sample; the bus side sees dsp_rst_n and in_rst_n only at
hclk edges; and the dsp side decides an INPUT_CTRL access against in_rst_n,
so such an access ends OKAY exactly when it took effect (run records
`runs/rtl_faults_3_1.rst` and `runs/input_ctrl_reset_3_1.rst`). The block was
laid out once more from synthesis with 3.0's floorplan, clock tree and grid
scripts, and a step after global placement that gives back a port's buffer
where the timing-driven placer took it away. No ECO on an earlier database
was needed. Release 1.2's metal-only ECO, which release 2.0 took into the
RTL, stays in `eco/` outside `make` and CI, and runs from a checkout of
commit 9714fcd (`eco/README.rst`).

**Release 3.1 is commit 1ca2637.** From a clean checkout of it, with the
build folder of the record run taken over (nothing was rebuilt), `make
signoff SIGNOFF_OPTIONS="--release -j 6"` gave SIGNOFF PASS (30 checks, goals
8 of 8, record 19 of 19, lock included; run release_3_1), and every own check
of `make signoff` passed. That build folder comes from a clean checkout of
commit 5471dd5 with an empty build folder, where `make signoff
SIGNOFF_OPTIONS="--record -j 6"` gave SIGNOFF PASS (28 checks, goals 8 of 8,
run release_3_1_final_record) with every own check passed; the commits from
5471dd5 to 1ca2637 change no input of the layout. On its views `make
check-views` passed (every model arc within 7.2 ps of the routed database)
and `make model-arcs` found release 3.0's 166 pins and 296 arcs in all six
timing models. CI (`.ci/run`, empty HOME) passed on commits 5471dd5 and
156de0b. The figures below are those of run release_3_1_final_record. The
commits after 1ca2637 change only documents and run records.

**Release 3.1 is not signed off against the requirements' starting
utilization.** The die-area goal of release 3.0 fills the core to 57.5% with
cells, taps and macros, where the requirements start at 46%; at 46% the die
would be 24% larger than the goal (`signoff/pending`, starting_utilization).
Every other target and goal is met.

**Releases 3.0 (commit 7d446c8), 2.0 (commit 92c1932), 1.2 (commit 9714fcd),
1.1 (commit d709aa3) and 1.0 (commit 749e262) build from their own commits**,
which were not rebuilt for release 3.1, except that release 3.0's views were
built from its commit for `make model-arcs`. A sign-off of 1.2 or an older
commit now fails its lock check on the bench, because that bench predates the
lock.

| Target | Limit | Release 3.0 (commit 7d446c8) | Release 3.1 (commit 1ca2637, layout of 5471dd5) | Run of the 3.1 figure |
|---|---|---|---|---|
| Sign-off, modes f48, f44, shift | SIGNOFF PASS | SIGNOFF PASS, 30 checks with `--release` | SIGNOFF PASS, 30 checks with `--release` (28 with `--record`) | release_3_1 (release_3_1_final_record) |
| Die area (goal of 3.0) | <= 4,591,000 um2 | 4,590,959 um2 | 4,590,959 um2 | release_3_1_final_record |
| Starting utilization: cells, taps and macros over the core | 46% | **57.5%, not met** (set by the die-area goal) | **57.5%, not met** (same floorplan) | `flow/floorplan.py`, floorplan check |
| Power on the workload, f48, tt (goal of 3.0) | <= 75.0 mW | 72.96 mW | 73.24 mW (clock network 10.91, registers 10.55, combinational 7.32, SRAMs 44.46) | release_3_1_final_record |
| Setup slack at ss_100C_1v60 (goal: +0.40 ns in f48 and f44) | >= 0 | +0.660 ns (f48; f44 +0.660, shift +3.095) | +0.813 ns (f48; f44 +0.813, shift +3.319) | release_3_1_final_record |
| Hold slack, every corner (goal: +0.10 ns) | >= 0 | +0.159 ns (ff_n40C_1v95) | +0.160 ns (ff_n40C_1v95) | release_3_1_final_record |
| dsp_clk insertion delay, mux included (ss), f48 and f44 | 3.0 to 3.6 ns, skew 0.6 ns, own margin 50 ps | f48 3.15 to 3.40, f44 3.16 to 3.41 ns, skew 0.25 ns | f48 3.11 to 3.38, f44 3.13 to 3.40 ns, skew 0.27 ns | release_3_1_final_record, own timing table (`runs/timing_table.rst`) |
| dsp tree from scan_clk in shift | 3.0 to 3.5 ns, skew 0.6 ns, own margin 50 ps | 3.15 to 3.39 ns, skew 0.25 ns | 3.12 to 3.39 ns, skew 0.27 ns | release_3_1_final_record, own timing table |
| Other trees | <= 3.5 ns, skew 0.8 ns | bit clock 2.28 ns, hclk 1.30 ns; in shift 3.27 and 2.41 ns | bit clock 2.48 ns, hclk 1.34 ns; in shift 3.13 and 2.51 ns | release_3_1_final_record, own timing table |
| Global-route overflow (goal of 3.0: no worse than 2.0's 22 tracks) | 0 tracks | 3 tracks (1 after repair) | 13 tracks (1 after repair) | release_3_1_final_record, the flow's global routing stage |
| Modulator port: setup at ss against 3.3 ns, hold at ff against 3.3 ns scaled by our own tree | >= 0 | setup +1.437 ns, hold +0.354 ns (f48); +1.783 and +0.357 ns (f44) | setup +1.681 ns, hold +0.269 ns (f48); +2.045 and +0.277 ns (f44) | release_3_1_final_record, own check |
| Static IR drop, 4 mW an SRAM | <= 3% | 0.18% (estimate: typical SRAM view) | 0.18% (estimate: typical SRAM view) | release_3_1_final_record |
| Narrowest pulse at a mux output (requirement 6), routed netlist, 200 switches a seed, equal rise and fall delays | >= 6.028 ns | 6.028 ns dsp mux, 20.0 ns bit-clock mux (ss and ff, 20 seeds each) | 6.028 ns dsp mux, 20.0 ns bit-clock mux (ss and ff, 20 seeds each) | release_3_1_final_record, own routed mux simulation |
| Requirement 6 with extracted rise and fall delays | no switching pulse narrower than the steady phase of its polarity | narrowest 6.482 / 5.574 ns at ss (6.172 / 5.884 at ff); no miss | narrowest 6.487 / 5.569 ns at ss (6.174 / 5.882 at ff); no miss | release_3_1_final_record, own routed mux simulation |
| Switch time (requirement 6), routed netlist | <= 8 new-clock cycles | 6.48 dsp mux, 7.62 bit-clock mux (ss); 6.30 and 7.61 (ff) | 6.46 dsp mux, 7.62 bit-clock mux (ss); 6.30 and 7.61 (ff) | release_3_1_final_record, own routed mux simulation |
| SRAM port gates under dsp_rst_n (design review P-2), routed netlist, ss and ff | no pulse under the macro's 0.978 / 0.896 ns | PASS: coefficient gates flagged only in slots 16 to 53; every measured pulse a whole clock phase | PASS, as in 3.0 | release_3_1_final_record, own sweep |
| Scan | eight balanced chains | 8 chains of 638 and 637 flops, flushed on the routed netlist | 8 chains of 646 and 645 flops, flushed on the routed netlist | release_3_1_final_record, own scan shift |
| MAC cycles a channel-sample, phase sample to output | <= 16, <= 29 cycles | 16, 27 | 16, 27 | release_3_1_final_record |
| Cells | planned 38,000, at most 76,000 | 24,908 synthesized; 36,189 placed standard cells, 324 spares in 27 clusters | 25,047 synthesized; 35,708 placed standard cells, 324 spares in 27 clusters | release_3_1_final_record, `make cell-kinds` on its database |
| Cell area, routed |  | 392,556 um2 | 390,203 um2 | release_3_1_final_record |
| Mutants, coverage | 85% / 70%, 90% | mutants 90.0% and 85.0%, coverage 98.9% and 98.3% | mutants 86.7% and 85.0%, coverage 99.0% and 98.3% | release_3_1_final_record |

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
- Global routing ends with 13 tracks of overflow on 12 gcell edges (1 after
  the stage's repair), where release 3.0's layout of the same floorplan had 3,
  and the floorplan was meant to leave none; raw tracks are free on each edge
  and detailed routing is clean.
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
- Seven mutants survive the bench, four of the whole draw and three of the
  control draw (listed in sign-off's report of run release_3_1_final_record),
  none of them in the logic changed for release 3.1. They still need better
  tests.
- The bench runs with four lanes only; a two-lane build was simulated only as
  a copy outside the make targets. The run input_reset_access places an
  in_rst_n fall in half hclk cycles, so the accesses whose outcome turns on
  the dsp_clk phase (a fall about three cycles after the address phase) are
  not driven, nor the same case for dsp_rst_n, the coefficient table or F44.
- The bit-clock mux's branch flags have no reset, so after power-up a bit
  clock may start only once the mux has cut the branch left open (about 70
  dsp_clk cycles, `doc/integration.rst`, section Clock restarts).
- The timing models are written from the flow's extraction. Timed on
  sign-off's parasitics, the modulator arcs differ from them by up to 75 ps,
  the late clock-to-output at tt and ff and the hold of mod_ready being the
  optimistic ones (`doc/integration.rst`, section How the models are
  checked); our own port check, on sign-off's parasitics, passes.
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
| `eco/` | release 1.2's metal-only ECO, kept as it ran at commit 9714fcd, outside the build |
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
from release 3.1's own database. Earlier releases' views are written from
checkouts of their commits.
`doc/integration.rst` says what each covers and leaves out.

| View | File |
|---|---|
| GDS, pins on drawn metal | `asrc.gds` |
| Abstract | `asrc.lef` |
| Timing models, f48 and f44 at ss, tt and ff | `asrc_f48_ss_100C_1v60.lib` and the five others (`asrc_{f48,f44}_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib`) |
| Netlist | `asrc.v` |
| Parasitics by corner | `asrc_ss_100C_1v60.spef`, `asrc_tt_025C_1v80.spef`, `asrc_ff_n40C_1v95.spef` |
| Constraints by mode | `asrc_f48.sdc`, `asrc_f44.sdc`, `asrc_shift.sdc` |
