# Bael-NPU

Bael-NPU is the depth-first convolution tile engine of a 4K camera SoC. Each
of its eight instances runs the first two fused 3x3 convolution layers of the
camera's denoising network on one 480-pixel stripe of a 3840-pixel frame,
tile by tile, with the halo that neighbouring tiles share kept in row and
column caches. This repository holds one hard macro, `bael_npu`, in ASAP7 at
1.125 GHz (889 ps), with nine SRAM macros and four MAC lanes: its RTL and
testbench, constraints by mode, the layout flow from synthesis to GDS, the
sign-off configuration and the records of its runs.

![Placed and routed Bael-NPU](runs/layout.png)

## Targets and results

The figures come from the full sign-off run of the routed layout
(`signoff run signoff/bael_npu.toml`, with its figures recorded in
[runs/signoff.csv](runs/signoff.csv)) and from `make checks` on the same
layout, both at commit 3ae2c2a. `make signoff` at commit 9899f46, which
rebuilt the layout from the floorplan on after a change to the floorplan
script, wrote a finished DEF identical to the signed-off one and gave the
same verdict and figures; [runs/full_signoff.rst](runs/full_signoff.rst)
has the report's lines. The picture is that layout, drawn by
`scripts/layout_picture.tcl`.

| Target | Specification | Measured |
|---|---|---|
| Core clock, setup at SS with 5% OCV (functional mode) | 889 ps, slack at least 0 | +63.9 ps |
| Hold at FF, both modes | slack at least 0 | +8.9 ps |
| Scan shift mode, setup at SS | 10 ns, slack at least 0 | +608.2 ps |
| Accumulator loop at SS, functional and shift mode | slack at least 0 | +178.3 ps and +9,289 ps, no SLVT cell on the loop |
| Tile cycles, sustained workload | at most 9,216 at four lanes | 9,216 |
| SLVT share of the cells | at most 25% | 2.53% |
| Static IR drop per rail | at most 3% | 2.14% (VDD), 2.26% (VSS) |
| Outline | 3.5 times as tall as wide | 99.792 x 349.380 um die (3.501), 34,865 um2 |
| Starting utilization | 53% | 52.9% at the floorplan, 57.5% routed |
| Placed cells | about 48,000, at most 96,000 | 49,751 (43,862 synthesized) |
| Pins | north and south edges only | passes the floorplan check |
| Layers | signals on M1 to M7, power on M8 and M9 | no signal above M7 |
| DRC and LVS | no error class beyond a stock block's | 0 markers beyond the 48,044 stock ones, LVS clean |
| Testbench coverage | 90% of lines and branches | 100% of lines, 99.1% of branches |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 (one survivor changes no port, see the test plan) |
| Power on the sustained workload, TT | (reported) | 73.6 mW, of which 51.7 mW is the estimated macro power |

The macros' clock pins lead the register leaves by at least 92 ps at SS and
53 ps at FF, which covers their 50 ps input hold. Clock skew is 24 ps, and
the registers at the ports sit within 7.4 ps of the mean clock arrival.

## Status

The block is signed off: the full sign-off run of the routed layout ends
with SIGNOFF PASS at every target above, in both modes (functional and scan
shift) at SS, TT and FF, and the project's own checks (`make checks`) pass on
the same layout. Nothing stands in `signoff/pending`. The RTL is frozen at
commit 59d7ef7 (see the specification's section on RTL freeze), so a later
RTL change needs a reason from a report, a review or a failing test.

What the sign-off run and the checks leave out is said in their reports: the
SRAM macros have typical timing views only, so paths through them are
estimates with a 10% derate, and their power is the specification's
estimate. ASAP7 has no antenna rules and no LVS deck of its own, so LVS
traces the GDS's metal to the cells' pins. Hold at FF has 8.9 ps of margin,
which is thin for a flat timing run at the SoC level.

## Building

You need the ASAP7 kit with OpenROAD-flow-scripts' platform files
(`$FLOW_HOME/platforms/asap7`), Verilator 5, Python 3, KLayout's Python module
and the installed sign-off command `signoff`, which judges every result. The
synthesis, layout, simulation and equivalence tools, and which step runs
which, are listed in [tools/README.rst](tools/README.rst).

The test command, which CI runs with the other steps of `make ci`, is:

    signoff run signoff/bael_npu.toml --only lock,design,bench

| Target | What it builds or checks |
|---|---|
| `make synth`, `make lanes` | the netlist, and the cell counts at four, five and six lanes |
| `make place` | floorplan, power grid, scan, placement (the default goal) |
| `make route`, `make finish`, `make views` | clock tree, routing, GDS and the hand-off views |
| `make bench`, `make mutants`, `make model` | testbench runs, mutant runs, the write-back models |
| `make equiv`, `make early`, `make check-floorplan`, `make checks` | equivalence with the RTL, early sign-off, floorplan and scan targets, the project's own checks |
| `make signoff` | everything above, then the full sign-off run |
| `make ci` | what CI runs on every landing |

Every stage redoes itself when the content of its inputs changes. Results go
to `build/`.

## Documents

- [doc/specification.rst](doc/specification.rst): the design, its floorplan,
  clocks, power and the derivation of its sizes.
- [doc/interface.rst](doc/interface.rst): ports, registers, streams and resets,
  complete enough to verify from.
- [doc/design_review.rst](doc/design_review.rst): the review findings and the
  test or run that covers each.
- [doc/verification.rst](doc/verification.rst), [doc/models.rst](doc/models.rst)
  and [doc/checks.rst](doc/checks.rst): the testbench, the write-back models
  and the project's own checks.
- [runs/README.rst](runs/README.rst): the table of runs and a record of each
  run that decided something.
