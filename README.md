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

**Release 2.0 is a new base layout that takes 28.3 mW off release 1.2's
102.1 mW on the same bench, clocks and limits.** Each SRAM port's clock now
stops while the port is idle, since the macros' Liberty charges an access's
energy on every clock edge, selected or not, and no port is selected in more
than 29.8% of the cycles (run record `runs/power_1_2.rst`). The SRAMs' clock
pins fell from 35.6 to 8.2 mW, and sign-off's power on the workload from
102.1 to 73.8 mW, against the goal of 88.9 mW. The sources now also hold
release 1.2's input capture, which 1.2 made in metal only, so every mask
changes. Release 2.0 is commit 92c1932. From a clean checkout of it with an
empty build folder, `make signoff SIGNOFF_OPTIONS="--release -j 6"` gave
SIGNOFF PASS (30 checks, the power and slack goals included), every own
check passed, and `make check-views` passed on the views of its database
(run release_2_0). The `--record` run of commit d2872e2 before it
(release_2_0_record) built the same layout, byte for byte in its DEF, and
gave the same figures. The change and every layout judged on the way are in the run record
`runs/power_recovery.rst`; `doc/integration.rst` says what changes for the
chip.

**Releases 1.2 (commit 9714fcd), 1.1 (commit d709aa3) and 1.0 (commit
749e262) build from their own commits**, which were not rebuilt for release
2.0. A sign-off of one of those commits
now fails its lock check on the bench, because that bench predates the lock
(the locked bench is release 1.2's bench with the polarity patch applied).

| Target | Limit | Release 1.2 (ECO database of 9714fcd) | Release 2.0 (commit 92c1932, layout of d2872e2) | Run of the 2.0 figure |
|---|---|---|---|---|
| Sign-off, modes f48, f44, shift | SIGNOFF PASS | SIGNOFF PASS, 31 checks with `--release` | SIGNOFF PASS, 30 checks with `--release` (29 with `--record`) | release_2_0 (release_2_0_record) |
| Power on the workload, f48, tt (goal of 2.0) | <= 88.9 mW | 102.1 mW | 73.8 mW (SRAM clock pins 8.2 mW, clock network 11.1, registers 10.4, combinational 7.9, SRAMs' fixed 36.0) | release_2_0_record |
| Die area (goal at RTL freeze) | <= 5,738,800 um2 | 5,738,787 um2 | 5,738,787 um2 | release_2_0_record |
| Setup slack at ss_100C_1v60 (goal of 2.0: +0.40 ns in f48 and f44) | >= 0 | +0.563 ns (f48; f44 +0.619, shift +1.721) | +0.649 ns (f48; f44 +0.681, shift +2.749) | release_2_0_record |
| Hold slack, every corner (goal of 2.0: +0.10 ns) | >= 0 | +0.147 ns (ff_n40C_1v95) | +0.159 ns (ff_n40C_1v95) | release_2_0_record |
| dsp_clk insertion delay, mux included (ss), f48 and f44 | 3.0 to 3.6 ns, skew 0.6 ns, own margin 50 ps | f48 3.10 to 3.37, f44 3.12 to 3.39 ns, skew 0.27 ns | f48 3.13 to 3.39, f44 3.15 to 3.41 ns, skew 0.26 ns | release_2_0_record, own timing table (`runs/timing_table.rst`) |
| dsp tree from scan_clk in shift | 3.0 to 3.5 ns, skew 0.6 ns, own margin 50 ps | 3.12 to 3.39 ns, skew 0.27 ns | 3.15 to 3.41 ns, skew 0.26 ns | release_2_0_record, own timing table |
| Other trees | <= 3.5 ns, skew 0.8 ns | bit clock 2.32 ns, hclk 1.05 ns; in shift 3.33 and 2.42 ns | bit clock 2.48 ns, hclk 0.94 ns; in shift 3.18 and 2.31 ns | release_2_0_record, own timing table |
| Global-route overflow (goal of 2.0: at most 1.2's 20 tracks) | 0 tracks | 20 tracks (16 after the stage's repair) | **22 tracks (19 after repair), missed by 2** | release_2_0_record, the flow's global routing stage |
| Modulator port: setup at ss against 3.3 ns, hold at ff against 3.3 ns scaled by our own tree | >= 0 | setup +1.312 ns, hold +0.243 ns (f48); +1.682 and +0.253 ns (f44) | setup +1.365 ns, hold +0.287 ns (f48); +1.728 and +0.294 ns (f44) | release_2_0_record, own check |
| Static IR drop, 4 mW an SRAM | <= 3% | 0.29% (estimate: typical SRAM view) | 0.23% (estimate: typical SRAM view) | release_2_0_record |
| Narrowest pulse at a mux output (requirement 6), routed netlist, 200 switches a seed, equal rise and fall delays | >= 6.028 ns | 6.028 ns dsp mux, 20.0 ns bit-clock mux (ss and ff, 20 seeds each) | 6.028 ns dsp mux, 20.0 ns bit-clock mux (ss and ff, 20 seeds each) | release_2_0_record, own routed mux simulation |
| Requirement 6 with extracted rise and fall delays | no switching pulse narrower than the steady phase of its polarity | steady pll48_clk 6.479 / 5.577 ns at ss; no miss | narrowest 6.480 / 5.576 ns at ss (6.167 / 5.889 at ff); no miss | release_2_0_record, own routed mux simulation |
| Switch time (requirement 6), routed netlist | <= 8 new-clock cycles | 6.48 dsp mux, 7.62 bit-clock mux (ss); 6.34 and 7.61 (ff) | 6.52 dsp mux, 7.62 bit-clock mux (ss); 6.34 and 7.61 (ff) | release_2_0_record, own routed mux simulation |
| Scan | eight balanced chains | 8 chains, flushed on the ECO's routed netlist | 8 chains of 638 and 637 flops, flushed on the routed netlist | release_2_0_record, own scan shift |
| MAC cycles a channel-sample, phase sample to output | <= 16, <= 29 cycles | 16, 27 | 16, 27 | release_2_0_record |
| Cells | planned 38,000, at most 76,000 | 24,794 synthesized; 35,363 placed logic cells; 6 spares wired, 318 free | 24,908 synthesized; 36,237 placed standard cells, 324 spares in 27 clusters | release_2_0_record, `make cell-kinds` on its database |
| Cell area, routed |  | 389,930 um2 | 395,423 um2 | release_2_0_record |
| Mutants, coverage | 85% / 70%, 90% | mutants 86.7% and 85.0%, coverage 98.9% of lines and 98.3% of branches | mutants 90.0% and 85.0%, coverage 98.9% and 98.3% | release_2_0_record |
| Bench time in sign-off's Verilator | under 40 s | 27.5 s (seven runs) | 36.9 s (seven runs, beside the other checks) | release_2_0_record |

The requirement 6 figure of 6.028 ns is measured as the specification states
the limit, with every mux cell given the mean of its rise and fall delays.
With the layout's own delays the OR3 of the dsp clock mux falls slowly into
the tree's root, so a steady pll48_clk leaves the mux high longer than low;
the row below it gives those phases and shows that no switch makes a
narrower pulse (run record "Clock mux switching").

Open items:

- Global routing ends with 22 tracks of overflow on 20 gcell edges (19 after
  the stage's repair), two more than release 1.2, at the lane band's two
  known corners, one or two tracks an edge with raw tracks free; none of the
  edges carries a net of the SRAM gates. Detailed routing, DRC and LVS pass
  (`signoff/pending`, global_route_overflow).
- The SRAM figures rest on the macros' typical-only Liberty, which charges
  the same energy per clock edge whatever the select, so the saving from
  gating their clocks is an estimate, as are the power and IR drop.
- A reset inside an SRAM gate's setup window can cut a macro clock pulse
  (design review P-2); the gate-level run that would show it was not run.
- The top-level bench does not run in the four-state simulator (E-6): on
  release 2.0's RTL it still stops at 2,963 ns on the dsp clock mux's status.
- The first-cycle bus access after in_rst_n is checked; the values read
  during in_rst_n rest on reasoning (E-4).
- Six mutants survive the locked bench (listed in sign-off's report, none in
  the new gates), and the bench cannot take new tests while it is locked.
- The modulator port's hold at ff assumes that the modulator's clock tree
  scales with the corner as ours does (`doc/integration.rst`), and figures
  through the SRAMs rest on their typical timing view, derated by 10%.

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
| `make signoff` | rebuilds the database and the views, and runs the whole sign-off followed by the project's own checks, the synthesis log check and the routed mux simulation on equal and on extracted edges included (`SIGNOFF_OPTIONS=--record` records the figures in `runs/signoff.csv`) |
| `make -f tools/checks.mk checks` | the clock table, the modulator port check at ss and ff, and the scan shift simulation |
| `make -f tools/checks.mk timing-table` | the requirement 7 table, written to `runs/timing_table.rst` |
| `make -f tools/mux.mk mux-sim-scan-in-reset` | the requirement 6 clock mux simulation on the RTL |
| `make -f tools/mux.mk mux-sim-routed-seeds MUX_CORNER=ss` | the same on the routed netlist with SDF from sign-off's parasitics (also `ff`) |
| `make check-views` | compares the timing models with the routed database and reads each written SDC alone |
| `make check-synth-log` | holds the synthesis log to the expected warnings and their reasons in `tools/synthesis_warnings.txt` (`check-synth-log-case` shows it failing on its bad inputs) |
| `make -f tools/checks.mk exception-counts` | the endpoints under each exception group in each mode, against the count its reason names, written to `runs/exception_counts.rst` |
| `make cell-kinds` | the final database's cells by kind: logic, spares, taps, fill, antenna diodes |
| `make congestion-map` | a picture of the global route's overflowed gcell edges over the macros |

`build/` holds every result; in a working checkout it can be a link to a
larger disk. A step runs again when the content of its inputs or its settings
changes, not their dates, so a new checkout can take over an existing build
folder and redo nothing. The hashes of the flow's steps are kept in
`build/flow/keys`.

## Hand-off views

`make views` writes them from a clean checkout into `build/flow/views/`,
from release 2.0's own database. Release 1.2's views are written from a
checkout of its commit 9714fcd.
`doc/integration.rst` says what each covers and leaves out.

| View | File |
|---|---|
| GDS, pins on drawn metal | `asrc.gds` |
| Abstract | `asrc.lef` |
| Timing models, f48 and f44 at ss, tt and ff | `asrc_f48_ss_100C_1v60.lib` and the five others (`asrc_{f48,f44}_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib`) |
| Netlist | `asrc.v` |
| Parasitics by corner | `asrc_ss_100C_1v60.spef`, `asrc_tt_025C_1v80.spef`, `asrc_ff_n40C_1v95.spef` |
| Constraints by mode | `asrc_f48.sdc`, `asrc_f44.sdc`, `asrc_shift.sdc` |
