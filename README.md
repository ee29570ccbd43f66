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

**Release 1.1, commit d709aa3, is the signed-off release.** From a clean
checkout, `make signoff SIGNOFF_OPTIONS=--release` at commit d709aa3 gave
**SIGNOFF PASS** with the release bars (30 checks, the lock, DRC, LVS and the
recorded figures included), and every own check of `make signoff` passed on
that run's parasitics. Release 1.1 keeps the netlist frozen for 1.0 and
changes the floorplan at the cause of the global-route overflow, adds 324
spare cells for a later metal-only fix, and rebuilds the top of the dsp tree
for the new floorplan. Its layout is the one that commit 99bdf1d builds: the
commits after it change records and documents only, and the same checkout,
first at commit 99bdf1d and then moved to d709aa3, rebuilt nothing. There
`make signoff SIGNOFF_OPTIONS=--record` gave SIGNOFF PASS (29 checks; the
record comparison is not applicable in a recording run) and recorded the
figures in `runs/signoff.csv`, and every own check passed: the clock table
(the dsp tree 3.10 to 3.37 ns in f48 and 3.12 to 3.39 ns from scan_clk in
shift, 70 ps or more inside each window), the modulator port at ss and ff, the
scan shift through all eight chains, the routed mux simulation at ss and ff on
equal and on extracted edges, the four-state reset check and the synthesis
log. `make check-views` passed on that layout's views (the six timing models
within 7.5 ps of the routed database on the views' own extraction, and each
mode's constraints read alone); `doc/integration.rst` describes them. The
remaining global-route overflow (20 tracks) stands in `signoff/pending` as
the project's own open item. The records are `runs/closure_overflow.rst`
(diagnosis, floorplans, trees and these runs) and `runs/spare_cells.rst`; the
requirement 7 table of the 1.1 layout is `runs/timing_table.rst`. The figures
in the 1.1 column below come from the run on commit 99bdf1d; in the release
run on d709aa3 sign-off's record check found its figures equal to the
recorded ones, and the own checks printed the same figures.

**Release 1.0, commit 749e262, stays buildable from its own commit.** From a
clean checkout of it `make signoff SIGNOFF_OPTIONS=--release` gave SIGNOFF
PASS with the release bars (30 checks), and the project's own checks passed
(`runs/closure_signoff.rst`).

| Target | Limit | Release 1.0 (749e262) | Release 1.1 (d709aa3, layout of 99bdf1d) |
|---|---|---|---|
| Sign-off, modes f48, f44, shift | SIGNOFF PASS | SIGNOFF PASS, 30 checks with `--release` | SIGNOFF PASS, 30 checks with `--release` (d709aa3); 29 with `--record` (99bdf1d) |
| Die area (goal at RTL freeze) | <= 5,738,800 um2 | 5,738,787 um2 | 5,738,787 um2 |
| Setup slack at ss_100C_1v60, every mode | >= 0 | +0.675 ns | +0.563 ns |
| Hold slack, every corner | >= 0 | +0.063 ns (ff_n40C_1v95) | +0.147 ns (ff_n40C_1v95) |
| dsp_clk insertion delay, mux included (ss), f48 and f44 | 3.0 to 3.6 ns, skew 0.6 ns, own margin 50 ps | f48 3.05 to 3.43, f44 3.09 to 3.47 ns, skew 0.38 ns | f48 3.10 to 3.37, f44 3.12 to 3.39 ns, skew 0.27 ns |
| dsp tree from scan_clk in shift | 3.0 to 3.5 ns, skew 0.6 ns, own margin 50 ps | 3.07 to 3.45 ns, skew 0.38 ns | 3.12 to 3.39 ns, skew 0.27 ns |
| Other trees | <= 3.5 ns, skew 0.8 ns | bit clock 2.26 ns, hclk 1.30 ns; in shift 3.28 ns (bit clock) and 2.75 ns (hclk) | bit clock 2.32 ns, hclk 1.05 ns; in shift 3.33 ns (bit clock) and 2.42 ns (hclk) |
| Global-route overflow (project's goal for 1.1) | 0 tracks | 1,013 tracks | **20 tracks, missed** (16 after the stage's repair) |
| Modulator port: setup at ss against 3.3 ns, hold at ff against 3.3 ns scaled by our own tree | >= 0 | setup +1.781 ns, hold +0.259 ns | setup +1.312 ns, hold +0.243 ns (f48); +1.682 and +0.253 ns (f44) |
| Static IR drop, 4 mW an SRAM | <= 3% | passed (estimate: typical SRAM view) | 0.28% (estimate: typical SRAM view) |
| Narrowest pulse at a mux output (requirement 6), routed netlist, 200 switches a seed, equal rise and fall delays | >= 6.028 ns | 6.028 ns dsp mux, 20.0 ns bit-clock mux (ss and ff, 20 seeds each) | 6.028 ns dsp mux, 20.0 ns bit-clock mux (ss and ff, 20 seeds each) |
| Requirement 6 with extracted rise and fall delays | no switching pulse narrower than the steady phase of its polarity | dsp mux steady pll48_clk 6.496 / 5.560 ns high / low at ss (6.181 / 5.875 at ff), narrowest switching pulse the same | dsp mux steady pll48_clk 6.479 / 5.577 ns at ss (6.167 / 5.889 at ff), narrowest switching pulse the same; no miss at either mux |
| Switch time (requirement 6), routed netlist | <= 8 new-clock cycles | 6.47 dsp mux, 7.62 bit-clock mux (ss); 6.30 and 7.61 (ff) | 6.48 dsp mux, 7.62 bit-clock mux (ss); 6.34 and 7.61 (ff) |
| Scan | eight balanced chains | 8 chains of 637 and 638 flops, flushed on the routed netlist | 8 chains of 637 and 638 flops, flushed on the routed netlist (scan shift passed) |
| MAC cycles a channel-sample | <= 16 | 16 | 16 (RTL unchanged) |
| Phase sample to output register | <= 29 cycles | 27 | 27 (RTL unchanged) |
| Cells | planned 38,000, at most 76,000 | 24,914 synthesized (sign-off's count) | 24,914 synthesized; 35,363 placed logic cells and 324 spares |
| Utilization | 46% at the start | 46.1% at the floorplan, 46.4% routed | 46.1% at the floorplan; cell area 389,930 um2 routed (383,868 in 1.0) |
| Power (sign-off's estimate) | | 98.6 mW | 100.0 mW |
| Mutants, coverage | 85% / 70%, 90% | sign-off's mutants and coverage checks passed | passed (mutants 86.7% and 85.0%, coverage 98.9% of lines and 98.3% of branches) |

The requirement 6 figure of 6.028 ns is measured as the specification states
the limit, with every mux cell given the mean of its rise and fall delays.
With the layout's own delays the OR3 of the dsp clock mux falls slowly into
the tree's root, so a steady pll48_clk leaves the mux high longer than low;
the row below it gives those steady phases and shows that no switch makes a
narrower pulse (run record "Clock mux switching").

Changes since release 1.0:

- Floorplan: the coefficient row's outer channels keep 36 um and the centre
  one 89.7 um, since the centre channel carried 149 nets (the AHB traffic and
  the R ports of banks 1 and 2) against 28 and 30; the history row stands
  34.5 um higher; the gates of the input capture and the FIFO join their
  region. Global-route overflow fell from 1,013 to 20 tracks.
- 324 spare cells in 27 clusters of twelve (inverters, NAND, NOR, AND-OR,
  OR-AND, mux and buffers, inputs tied low, dont_touch), placed by unit after
  global placement (specification, section Spare cells). The routed layout of
  commit 99bdf1d holds 35,363 logic cells (clock tree and repair cells
  included), 324 spare cells with their 27 tie cells, 90 antenna diodes,
  44,280 tap cells and 370,552 fill cells besides the nine SRAMs
  (`make cell-kinds`); the spares are 0.92% of the logic cells.
- dsp tree: gate groups on branches from the mux, a second hub for far or
  surplus parts, and a clock gate's light parts on a clkbuf_8, whose input
  loads the gate half as much, with heavy parts halved; skew fell from 0.38 to
  0.27 ns. The ECO keeps 0.15 ns of hold.
- Constraints: the sample FIFO's dsp_clk to bit-clock bound now reaches only
  the read pointer synchronizers, and every exception group is counted by
  mode against what its reason names (specification, section Timing
  exceptions; `runs/exception_counts.rst`, on the layout of commit 99bdf1d
  with the release run's ss extraction).
- The synthesis log is held to a list of expected warnings with their reasons
  (`tools/synthesis_warnings.txt`), and CI fails on any other.
- Every make step is keyed on the content of its inputs, so a new checkout
  with a kept build folder redoes nothing.

Open items:

- Global routing of the 1.1 layout ends with 20 tracks of overflow on 19
  gcell edges, one or two tracks an edge with raw tracks free, nearly all
  under coefficient bank 1's south-east corner where the register port's
  wires turn into the centre channel; detailed routing, DRC and LVS pass
  (`signoff/pending`, global_route_overflow). Seven floorplans were judged at
  global route; none reached zero.
- Setup margin fell from +0.675 ns (1.0) to +0.563 ns: the half-band's sum
  path from hb_ram's read capture registers into registers behind the
  half-band gate, which now lands 0.08 ns earlier.
- The modulator port's hold at ff assumes that the modulator's clock tree
  scales with the corner as ours does (`doc/integration.rst`).
- Figures through the SRAMs rest on their typical timing view, derated by
  10%.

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
| `signoff/` | sign-off configuration, the locked limits and the pending list |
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
synthesis log against its list of expected warnings, the
equivalence of the placed netlist with the RTL, the early sign-off of the
placed design and the floorplan check. Everything else:

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, placement, clock tree, routing and the final database |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| `make signoff` | rebuilds the design and runs the whole sign-off and the project's own checks, the synthesis log check and the routed mux simulation on equal and on extracted edges included (`SIGNOFF_OPTIONS=--record` records the figures in `runs/signoff.csv`) |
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

`make views` writes them from a clean checkout into `build/flow/views/`;
`doc/integration.rst` says what each covers and leaves out.

| View | File |
|---|---|
| GDS, pins on drawn metal | `asrc.gds` |
| Abstract | `asrc.lef` |
| Timing models, f48 and f44 at ss, tt and ff | `asrc_f48_ss_100C_1v60.lib` and the five others (`asrc_{f48,f44}_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.lib`) |
| Netlist | `asrc.v` |
| Parasitics by corner | `asrc_ss_100C_1v60.spef`, `asrc_tt_025C_1v80.spef`, `asrc_ff_n40C_1v95.spef` |
| Constraints by mode | `asrc_f48.sdc`, `asrc_f44.sdc`, `asrc_shift.sdc` |
