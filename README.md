# Bael-NPU

Bael-NPU is the depth-first convolution tile engine of a 4K camera SoC. Each
of its eight instances runs the first two fused 3x3 convolution layers of the
camera's denoising network on one 480-pixel stripe of a 3840-pixel frame,
tile by tile, and keeps the halo that neighbouring tiles share in row and
column caches. The engine is one flat hard macro, `bael_npu`, in ASAP7 with
its core clock at 1.125 GHz (889 ps). It contains nine SRAM macros and four
MAC lanes, and its outline was sized for about 48,000 placed cells. The same
function is also laid out as a 1.25 GHz grade in the same outline, and as a
five-lane derivative for the 4K30 product in an outline of its own (release
1.6). This repository holds the RTL and
testbench, the constraints by mode, the layout flow from synthesis to GDS,
the sign-off configurations and the records of the runs.

<p align="center"><img src="runs/five_lanes_closure_layout.png" alt="Layout of release 1.6"><br>
<em>Release 1.6, the five-lane derivative, signed off on run 15 of its
closure, drawn by <code>make five-lanes-picture</code>. The dashed box is the
MAC array's region, which also holds each lane's hold registers and channel
pick (orange among the red), and the spare groups are black.</em></p>

## Targets and figures

Each target comes from a section of *Bael-NPU specification* or from the
sign-off limits, and each figure from the run in the first row. *Releases*,
section Figures, has the figures of every release.

| Figure | Target | Source | 1.125 GHz, release 1.5 | 1.25 GHz grade, release 1.2 | Five-lane derivative, release 1.6 |
|---|---|---|---|---|---|
| Run | | | Sign-off with `--record` at 6bbbf12 (*Tile hold*, run 7) | `make signoff` at e5138ae on run 1's layout (*Release 1.2*, *1.25 GHz grade*) | Sign-off with `--record` on the layout of run 15 at 6fe1709, recorded at 7586f12 (*Five-lane closure*) |
| Core clock | 889 ps, 800 ps for the grade | sections Clocks and Speed grade at 1.25 GHz | 889 ps | 800 ps | 889 ps |
| Setup slack, SS with 5% OCV, functional mode | at least 0 | sign-off limits | +19.8 ps (`m_axis_tready`) | +24.9 ps (`m_axis_tready`) | +45.7 ps (requantizer, before its last stage) |
| Hold slack, FF, both modes | at least 0 | sign-off limits | +10.7 ps | +8.5 ps | +12.0 ps |
| Tile cycles, sustained workload | at most 9,216 | section Sizes and margins | 9,216 with `HOLD` clear | 9,216 | 7,488 (at most 7,488 at five lanes) |
| Standard-cell power, TT | at most 19.7 mW from release 1.3 | section Low-power implementation | 18.737 mW | 24.7 mW, reported only | 20.688 mW (goal at most 22.4 mW), 2,894.7 nJ against release 1.5's 3,140.2 |
| Static IR drop per rail | at most 3% | section Power grid and layers | 2.14% (VDD), 2.26% (VSS) | 2.37% (VDD), 2.51% (VSS) | 1.91% (VDD), 2.25% (VSS) |
| Die area and outline | at most 34,866 um2 | sign-off goal | 34,865 um2, 99.792 x 349.380 um | the same outline | 36,072 um2, 101.520 x 355.320 um, derived at 53% (goal at most 36,073) |
| Placed cells | about 48,000, at most 96,000 | section Sizes and margins | 51,412, of them 1,934 spares (26 used) | 52,154 | 60,274, of them 2,072 spares |
| DRC and LVS | no error class beyond a stock block's | sign-off | 0 markers beyond 56,010 stock ones, LVS clean | 0 markers beyond 48,033 stock ones, LVS clean | 0 markers beyond 56,596 stock ones, LVS clean |
| Sign-off verdict | `SIGNOFF PASS` | `signoff` | `SIGNOFF PASS bael_npu_tile_hold: 29 passed` | `SIGNOFF PASS bael_npu_1250mhz: 29 passed` | `SIGNOFF PASS bael_npu_five_lanes: 28 passed` (with `--record`) |

## Status

Releases 1.0 to 1.6 are signed off. Release 1.6 is the five-lane derivative
for the 4K30 product (*Five-lane closure*), in its own outline with two RTL
patches over release 1.5's function, clock gates over the MACs' bias
registers and a channel pick within each lane, each proved equal to the
first pass. It meets its power goal with 20.688 mW against 22.4 mW, and
its clock slew at TT with 51.6 ps against 60. At commit 2c36295 a clean
`make signoff` (7,358 s at eight threads) rebuilt releases 1.0 to 1.5 to
their recorded finished DEFs, built release 1.6 to the working build's,
passed all seven sign-off runs and the project's checks on every layout.
On that build `signoff run signoff/bael_npu_five_lanes.toml --release`
passed as well.

The items below are open. They are weaknesses rather than failures, and
*Releases*, section Open items and known weaknesses, gives each in full.

- Release 1.2's hold at FF is only 1.1 ps over its allowance on the input stream.
- Release 1.2's worst setup path carries a hold buffer on the `m_axis_tready` trunk.
- Hold inside the block is thin and could fall to about 4 ps in a flat chip run.
- The SRAM macros have typical views only, so their timing and power are estimates.
- The scan port budgets, the driver, the output load and slew are the project's choice.
- The Liberty models leave out the clock crossings and the reset bound.
- No LVS at a top and no top-level routing on the abstract have been tried.
- The minimum reset length was simulated up to core periods of about 14 ns only.
- One mutant survives that no run can catch.
- One port reset register gates both streams across the die.
- Release 1.1's ECO rerouted four nets that its change list does not name.
- The ECO stage repairs no hold.
- Release 1.1's derived change list copies 36 cells where a hand patch would need fewer.
- Release 1.1's sign-off drew no mutant on the changed lines.
- Release 1.1's hand-off constraints state the same budgets in other numbers.
- Sign-off's rtl item leaves 50 bits of `u_requant.high_3` and `low_3` to random cycles; the project's equivalence step proves them only through the outputs.
- The functional ECO stage repeats two procedures of the timing ECO stage.
- Release 1.6's tree builder put the register mean 146 ps later when only the scan order changed.
- Release 1.6's register at the end of scan chain 1 keeps 2.6 ps of port skew margin.
- No step of the flow holds a clock gate's output slew to sign-off's limit, and sign-off does not judge the slew at a gate's own clock input.

## Building

You need the ASAP7 kit with OpenROAD-flow-scripts' platform files
(`$FLOW_HOME/platforms/asap7`), Verilator 5, Python 3, KLayout's Python
module and the installed sign-off command `signoff`, which judges every
result. Only a run that ends in `SIGNOFF PASS` is signed off. The tools for
synthesis, layout, simulation and equivalence, their versions and the step
each one runs are listed in [tools/README.rst](tools/README.rst).

Results go to `build/`, which may be a link to a folder elsewhere. Every
stage redoes itself when the content of its inputs changes.

CI runs `.ci/run`, which calls `make ci` and its `CI_STEPS`. Among them are
these (`make eco-sources` and `make tile-hold-sources` write the patched sources of
releases 1.1 and 1.5, and releases 1.2 and 1.3 run on release 1.1's):

    signoff run signoff/bael_npu.toml --only lock,design,bench
    make eco-sources
    signoff run signoff/bael_npu_symmetric_saturation.toml --only lock,design,bench
    signoff run signoff/bael_npu_1250mhz.toml --only lock,design,bench
    signoff run signoff/bael_npu_low_power.toml --only lock,design,bench
    make tile-hold-sources
    signoff run signoff/bael_npu_tile_hold.toml --only lock,design,bench
    make five-lanes-sources
    signoff run signoff/bael_npu_five_lanes.toml --only lock,design,bench
    make five-lanes-bias-gate-proof five-lanes-lane-select-proof

| Target | What it builds or checks |
|---|---|
| `make synth`, `make lanes` | the netlist, and the cell counts at four, five and six lanes |
| `make place` | floorplan, power grid, scan and placement (the default goal) |
| `make route`, `make eco`, `make finish` | clock tree, routing, timing ECO and fill |
| `make views` | the hand-off views |
| `make bench`, `make mutants`, `make model` | testbench, mutants, write-back models |
| `make equiv`, `make early`, `make check-floorplan`, `make checks` | equivalence, early sign-off, floorplan and scan targets, the project's own checks |
| `make timing-paths`, `make release-defs-check` | slack by path class, the released DEFs against their SHA-256 |
| `make signoff` | all seven released layouts, their sign-off runs and the project's checks |
| `make ci` | what CI runs on every landing |

Releases 1.1 to 1.5 have their own targets under the prefixes `eco-`,
`grade-`, `low-power-`, `spare-cells-` and `tile-hold-`, listed in the
release record, and the five-lane derivative under `five-lanes-`
(*Five-lane derivative*, *Five-lane closure*). `make tile-hold-held-proof`
proves release 1.5's surviving `HELD` mutant equivalent. Nothing stands in
`signoff/pending` or `tb/pending`.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its floorplan,
  clocks, power and the derivation of its sizes.
- [doc/interface.rst](doc/interface.rst): ports, registers, streams and resets,
  complete enough to verify from.
- [doc/integration.rst](doc/integration.rst): integrating the block in the chip.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the
  test or run that covers each.
- [doc/verification.rst](doc/verification.rst), [doc/models.rst](doc/models.rst)
  and [doc/checks.rst](doc/checks.rst): the testbench, the write-back models
  and the project's own checks.
- [runs/releases.rst](runs/releases.rst): every release, its figures, and the
  open items and known weaknesses.
- [runs/five_lanes.rst](runs/five_lanes.rst): the five-lane derivative's first
  pass, its outline, runs, sign-off, power and timing by class.
- [runs/five_lanes_closure.rst](runs/five_lanes_closure.rst): its closure as
  release 1.6, the energy by net group, the RTL patches, the clock tree and
  hold buffers by class, and the release's sign-off.
- [runs/README.rst](runs/README.rst): the table of runs and a record of each
  run that decided something.
- [tools/README.rst](tools/README.rst): the tools, their versions and the step each runs.
