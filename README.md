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

**Release 1.2 is commit 9714fcd: release 1.1's routed database with a
metal-only change of input capture.** With INPUT_CTRL.SOURCE = AES3 the word
clock is now taken inverted, since AES3 receivers send channel A with lrclk
high, and a source change no longer lets a broken or early frame through
(`doc/design_review.rst`, E-1 to E-3). The change was a patch of the sources
and a scripted change of 1.1's database on six spare cells of the input
clusters, with 16 nets routed again and every other wire, cell, fill and tap
of 1.1 kept. From a clean checkout of commit 9714fcd,
`make signoff SIGNOFF_OPTIONS="--release -j 4" SIGNOFF_JOBS=2` gave
SIGNOFF PASS on both configurations (release 1.1's with 30 checks, the ECO's
with 31, its frozen check included), every own check of both passed, and
the view checks passed on the ECO's views; the `--record` run before it
(commit d1d13ce) gave the same figures. The detail is in the run record
`runs/eco_aes_polarity.rst`; `doc/integration.rst` gives what changed at the
ports and which masks differ from 1.1.

**Releases 1.2 (commit 9714fcd), 1.1 (commit d709aa3) and 1.0 (commit
749e262) build from their own commits.** The sources now hold release 1.2's
input capture and bench, and the constraints name what its select reaches,
so `make` builds a new base layout from them and rebuilds no released
database. A sign-off of an older release commit now fails its lock check on
the bench, because that bench predates the lock (the locked bench is release
1.2's bench with the polarity patch applied).

| Target | Limit | Release 1.1 (d709aa3, layout of 99bdf1d) | Release 1.2 (ECO database of 9714fcd) | Run of the 1.2 figure |
|---|---|---|---|---|
| Sign-off, modes f48, f44, shift | SIGNOFF PASS | SIGNOFF PASS, 30 checks with `--release` | SIGNOFF PASS, 31 checks (frozen included) with `--release`; 1.1's configuration 30 in the same run | release_1_2 |
| Frozen against 1.1 (ECO goals) | 0 cells added, removed, moved or resized; nets rerouted at most 16 |  | 0, 0, 0, 0; 16 nets; base layers, ports, pins, pin order, outline, clock tree, via4 and met5 unchanged | release_1_2 |
| Die area (goal at RTL freeze) | <= 5,738,800 um2 | 5,738,787 um2 | 5,738,787 um2 | release_1_2 |
| Setup slack at ss_100C_1v60, every mode | >= 0 | +0.563 ns | +0.563 ns (f48; f44 +0.619, shift +1.721) | release_1_2 |
| Hold slack, every corner | >= 0 | +0.147 ns (ff_n40C_1v95) | +0.147 ns (ff_n40C_1v95) | release_1_2 |
| AES3 word clock, setup at ss and hold at ff against an input delay of 40% of the bit clock | >= 0 |  | +43.367 ns, +0.423 ns; every ECO path at least +1.719 ns and +0.518 ns | release_1_2, the ECO's path timing (commit 9714fcd) |
| dsp_clk insertion delay, mux included (ss), f48 and f44 | 3.0 to 3.6 ns, skew 0.6 ns, own margin 50 ps | f48 3.10 to 3.37, f44 3.12 to 3.39 ns, skew 0.27 ns | f48 3.10 to 3.37, f44 3.12 to 3.39 ns, skew 0.27 ns | release_1_2, own timing table (`runs/timing_table_1_2.rst`) |
| dsp tree from scan_clk in shift | 3.0 to 3.5 ns, skew 0.6 ns, own margin 50 ps | 3.12 to 3.39 ns, skew 0.27 ns | 3.12 to 3.39 ns, skew 0.27 ns | release_1_2, own timing table |
| Other trees | <= 3.5 ns, skew 0.8 ns | bit clock 2.32 ns, hclk 1.05 ns; in shift 3.33 and 2.42 ns | bit clock 2.32 ns, hclk 1.05 ns; in shift 3.33 and 2.42 ns | release_1_2, own timing table |
| Global-route overflow (project's goal) | 0 tracks | **20 tracks, missed** (flow's global routing stage) | 20 tracks on the whole final database, against 33 for 1.1 in the same route | release_1_2, the ECO's global route (commit 9714fcd) |
| Modulator port: setup at ss against 3.3 ns, hold at ff against 3.3 ns scaled by our own tree | >= 0 | setup +1.312 ns, hold +0.243 ns (f48); +1.682 and +0.253 ns (f44) | setup +1.312 ns, hold +0.243 ns (f48); +1.682 and +0.253 ns (f44) | release_1_2, own check |
| Static IR drop, 4 mW an SRAM | <= 3% | 0.28% (estimate: typical SRAM view) | 0.29% (estimate: typical SRAM view) | release_1_2 |
| Narrowest pulse at a mux output (requirement 6), routed netlist, 200 switches a seed, equal rise and fall delays | >= 6.028 ns | 6.028 ns dsp mux, 20.0 ns bit-clock mux (ss and ff, 20 seeds each) | 6.028 ns dsp mux, 20.0 ns bit-clock mux (ss and ff, 20 seeds each) | release_1_2, own routed mux simulation |
| Requirement 6 with extracted rise and fall delays | no switching pulse narrower than the steady phase of its polarity | steady pll48_clk 6.479 / 5.577 ns at ss (6.167 / 5.889 at ff); no miss | the same; no miss at either mux | release_1_2, own routed mux simulation |
| Switch time (requirement 6), routed netlist | <= 8 new-clock cycles | 6.48 dsp mux, 7.62 bit-clock mux (ss); 6.34 and 7.61 (ff) | 6.48 and 7.62 (ss); 6.34 and 7.61 (ff) | release_1_2, own routed mux simulation |
| Scan | eight balanced chains | 8 chains of 637 and 638 flops, flushed on the routed netlist | 8 chains, flushed on the ECO's routed netlist | release_1_2, own scan shift |
| MAC cycles a channel-sample, phase sample to output | <= 16, <= 29 cycles | 16, 27 | 16, 27 | release_1_2 |
| Cells | planned 38,000, at most 76,000 | 24,914 synthesized; 35,363 placed logic cells, 324 spares | 24,794 synthesized from the patched RTL; 35,363 placed logic cells; 6 spares wired, 318 free | release_1_2, the ECO database's cell count (commit 9714fcd) |
| Cell area, routed |  | 389,930 um2 | 389,930 um2 | release_1_2 |
| Power (sign-off's estimate) |  | 100.0 mW (workload of silence, design review E-5) | 102.1 mW (workload with tones) | release_1_2 |
| Mutants, coverage | 85% / 70%, 90% | mutants 86.7% and 85.0%, coverage 98.9% of lines and 98.3% of branches | mutants 86.7% and 85.0%, coverage 98.9% and 98.3% | release_1_2 |
| Bench time in sign-off's Verilator | under 40 s | 26.6 s (six runs, in the same run) | 27.5 s (seven runs) | release_1_2 |

The requirement 6 figure of 6.028 ns is measured as the specification states
the limit, with every mux cell given the mean of its rise and fall delays.
With the layout's own delays the OR3 of the dsp clock mux falls slowly into
the tree's root, so a steady pll48_clk leaves the mux high longer than low;
the row below it gives those steady phases and shows that no switch makes a
narrower pulse (run record "Clock mux switching").

Open items:

- Global routing ends with 20 tracks of overflow on 19 gcell edges in the
  flow's global routing stage, one or two tracks an edge with raw tracks free,
  nearly all under coefficient bank 1's south-east corner; detailed routing,
  DRC and LVS pass (`signoff/pending`, global_route_overflow). The ECO adds
  none: a global route of the whole final database gives 33 tracks for 1.1
  and 20 for 1.2.
- The ECO changes 13 contacts (mcon with their li1 landings) besides met1 to
  met4, since the cells' pins are on li1 and each wired spare output needs
  one; `[frozen]` holds the base layers, via4 and met5 (`signoff/pending`
  of commit 9714fcd, eco_contact_layers).
- Release 1.2's constraints are 1.1's, so the reason of the aes_select
  exception and the exception count's bounds do not name the FIFO's write
  side, which the select now reaches (design review E-7). The constraints of
  the sources now name it, and `make -f tools/checks.mk exception-counts`
  passes on 1.2's database with 989 endpoints in f48 and f44 and 1,003 in
  shift (`runs/exception_counts.rst`).
- Release 1.1's bench sent silence in its workload and switch runs (design
  review E-5), so 1.1's power figure is that of a silent input; the patch
  fixes the source model, and 1.2's figure is on real tones. The top-level
  bench does not run in the four-state simulator (E-6).
- The first-cycle bus access after in_rst_n is checked; the values read
  during in_rst_n rest on reasoning (E-4).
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

`make views` writes them from a clean checkout into `build/flow/views/`.
Release 1.2's views are written from a checkout of its commit 9714fcd.
`doc/integration.rst` says what each covers and leaves out.

| View | File |
|---|---|
| GDS, pins on drawn metal | `asrc.gds` |
| Abstract | `asrc.lef` |
| Timing models, f48 and f44 at ss, tt and ff | `asrc_f48_ss_100C_1v60.lib` and the five others (`asrc_{f48,f44}_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib`) |
| Netlist | `asrc.v` |
| Parasitics by corner | `asrc_ss_100C_1v60.spef`, `asrc_tt_025C_1v80.spef`, `asrc_ff_n40C_1v95.spef` |
| Constraints by mode | `asrc_f48.sdc`, `asrc_f44.sdc`, `asrc_shift.sdc` |
