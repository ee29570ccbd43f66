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

**Release 1.0 is commit 749e262.** From a clean checkout of that commit,
`make signoff SIGNOFF_OPTIONS=--release` rebuilt the layout and gave
**SIGNOFF PASS** with the release bars (30 checks, the lock, DRC, LVS and the
comparison with the recorded figures included), and the project's own checks
passed on its parasitics: the clock table meets every window in every mode,
with at least 52 ps to spare at each end, and the modulator port, scan shift,
routed mux simulation and four-state reset check pass. `signoff/pending` is
empty. The layout is the one first built and signed off from commit 40ac967
(whose later commits change only comments and records), at the die-area goal
(a 2,933.97 x 1,955.98 um die); that run recorded the figures in
`runs/signoff.csv`, and the figures below come from it, on sign-off's own
extraction; the release run's figures equal them. The records are
`runs/closure_signoff.rst` (sign-off runs), `runs/closure_shift_window.rst`
(the clock tree changes that closed shift) and `runs/closure_die_goal.rst`
(outline), and the requirement 7 table is `runs/timing_table.rst`.

| Target | Limit | Measured |
|---|---|---|
| Sign-off, modes f48, f44, shift | SIGNOFF PASS | SIGNOFF PASS, 30 checks with `--release` (749e262) |
| Die area (goal at RTL freeze) | <= 5,738,800 um2 | 5,738,787 um2 |
| Setup slack at ss_100C_1v60, every mode | >= 0 | +0.675 ns |
| Hold slack, every corner | >= 0 | +0.063 ns (ff_n40C_1v95) |
| dsp_clk insertion delay, mux included (ss), f48 and f44 | 3.0 to 3.6 ns, skew 0.6 ns | f48 3.05 to 3.43, f44 3.09 to 3.47 ns, skew 0.38 ns |
| dsp tree from scan_clk in shift | 3.0 to 3.5 ns, skew 0.6 ns | 3.07 to 3.45 ns, skew 0.38 ns |
| Other trees | <= 3.5 ns, skew 0.8 ns | bit clock 2.26 ns, hclk 1.30 ns; in shift 3.28 ns (bit clock) and 2.75 ns (hclk) |
| Modulator port: setup at ss against 3.3 ns, hold at ff against 3.3 ns scaled by our own tree | >= 0 | setup +1.781 ns, hold +0.259 ns |
| Static IR drop, 4 mW an SRAM | <= 3% | passed (estimate: typical SRAM view) |
| Narrowest pulse at a mux output (requirement 6), routed netlist, 200 switches a seed | >= 6.028 ns | 6.028 ns dsp mux, 20.0 ns bit-clock mux (ss and ff, 20 seeds each) |
| Switch time (requirement 6), routed netlist | <= 8 new-clock cycles | 6.47 dsp mux, 7.62 bit-clock mux (ss); 6.30 and 7.61 (ff) |
| Scan | eight balanced chains | 8 chains of 637 and 638 flops, flushed on the routed netlist |
| MAC cycles a channel-sample | <= 16 | 16 |
| Phase sample to output register | <= 29 cycles | 27 |
| Cells | planned 38,000, at most 76,000 | 24,914 synthesized (sign-off's count) |
| Utilization | 46% at the start | 46.1% at the floorplan, 46.4% routed |
| Power (sign-off's estimate) | | 98.6 mW |
| Mutants, coverage | 85% / 70%, 90% | sign-off's mutants and coverage checks passed |

Open items:

- Global routing ends with about 1,000 tracks of overflow in the centre
  channel's mouth and at hb_ram's top-left corner; detailed routing resolves
  it, and the routing, antenna, DRC and LVS checks pass.
- The modulator port's hold at ff assumes that the modulator's clock tree
  scales with the corner as ours does (`doc/integration.rst`).
- Figures through the SRAMs rest on their typical timing view, derated by
  10%.
- The timing models are compared arc by arc with the routed database on the
  views' own extraction (`make check-views`, passed on the layout of commit
  40ac967, within 7.6 ps), not on sign-off's extraction.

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
equivalence of the placed netlist with the RTL, the early sign-off of the
placed design and the floorplan check. Everything else:

| Command | What it does |
|---|---|
| `make` | synthesis, floorplan, placement, clock tree, routing and the final database |
| `make views` | the hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| `make signoff` | rebuilds the design and runs the whole sign-off and the project's own checks (`SIGNOFF_OPTIONS=--record` records the figures in `runs/signoff.csv`) |
| `make -f tools/checks.mk checks` | the clock table, the modulator port check at ss and ff, and the scan shift simulation |
| `make -f tools/checks.mk timing-table` | the requirement 7 table, written to `runs/timing_table.rst` |
| `make -f tools/mux.mk mux-sim-scan-in-reset` | the requirement 6 clock mux simulation on the RTL |
| `make -f tools/mux.mk mux-sim-routed-seeds MUX_CORNER=ss` | the same on the routed netlist with SDF from sign-off's parasitics (also `ff`) |
| `make check-views` | compares the timing models with the routed database and reads each written SDC alone |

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
