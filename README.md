# Bael-NPU

<img src="runs/layout.png" align="right" alt="Floorplan of the finished Bael-NPU layout">

Bael-NPU is the depth-first convolution tile engine of a 4K camera SoC. Each
of its eight instances runs the first two fused 3x3 convolution layers of the
camera's denoising network on one 480-pixel stripe of a 3840-pixel frame,
tile by tile, with the halo that neighbouring tiles share kept in row and
column caches. This repository holds one hard macro, `bael_npu`, in ASAP7 at
1.125 GHz (889 ps), with nine SRAM macros and four MAC lanes, its
1.25 GHz grade (800 ps) in the same outline, a low-power layout of the
same RTL at 1.125 GHz, that layout again with spare cells for
metal-only changes, and a metal-only change on those spares: its RTL and testbench,
constraints by mode, the layout flow from synthesis to GDS, the sign-off
configurations and the records of its runs.

## Releases

Release 1.0 is commit 7261b0f. From a clean checkout of that commit, with
`build/` empty, `make signoff` rebuilt every stage from synthesis to the
hand-off views, and the sign-off run and the project's own checks passed.
`signoff run signoff/bael_npu.toml --release` then passed on the same build.
[runs/release_1_0.rst](runs/release_1_0.rst) has the report's lines.

Release 1.1 is release 1.0 with one functional ECO, the symmetric saturation
of the requantizer (every result saturates to -127..127, see
[doc/interface.rst](doc/interface.rst)). Its RTL, testbench and model changes
are patches in `eco/symmetric_saturation/`, and its layout is release 1.0's
finished layout with a change list of 36 cells, derived from the patched
RTL's netlist, plus one slew buffer. The ECO changes none of the released sources
and stages, and `make signoff` still rebuilds release 1.0's finished DEF
byte for byte (SHA-256 76e4028a). The ECO, its failing test run on release
1.0 and its sign-off are in
[runs/eco_symmetric_saturation.rst](runs/eco_symmetric_saturation.rst), and
the release runs in [runs/release_1_1.rst](runs/release_1_1.rst).

Release 1.2 is commit e5138ae, the 1.25 GHz grade of release 1.1, for the
SoC's faster product: release 1.1's RTL and testbench laid out again with
the core clock at 800 ps, in release 1.0's outline and with its pins and
macros, so that it drops into the same slot. It has its own constraints
(`constraints/bael_npu_1250mhz_*.sdc`), settings over the release's
(`flow/settings_1250mhz.tcl`), build folder (`build/bael_npu_1250mhz/`) and
sign-off configuration (`signoff/bael_npu_1250mhz.toml`). Its LEF equals
release 1.0's byte for byte. The plan and budget are in the specification's
section Speed grade at 1.25 GHz, and the runs in
[runs/grade_1250mhz.rst](runs/grade_1250mhz.rst).

Release 1.3 is release 1.1's RTL, testbench, constraints and workload laid
out again at 889 ps with less standard-cell power, for the SoC's power
budget of its eight engines, in release 1.0's outline and with its pins and
macros. It has its own settings over the release's
(`flow/settings_low_power.tcl`), build folder (`build/bael_npu_low_power/`)
and sign-off configuration (`signoff/bael_npu_low_power.toml`), whose limits
add the goal of at most 19.7 mW of standard-cell power. Its synthesis turns
the enables of 2,289 registers into 92 clock gates, and its LEF equals
release 1.0's. It cut the standard cells from 21.95 to 18.37 mW, 1.33 mW
under the goal. The plan, the split and the budget are in the
specification's section Low-power implementation, and the runs in
[runs/low_power.rst](runs/low_power.rst).

Release 1.4 is release 1.3 laid out again with 89 groups of spare cells
(1,934 cells, 2.8% of the standard-cell area), so that the next functional
change can be made in metal alone, with every cell, tap and fill cell
where it is. It has its own settings over release 1.3's
(`flow/settings_spare_cells.tcl`), a spare-cell stage after global
placement (`flow/spare_cells.tcl`), its build folder
(`build/bael_npu_spare_cells/`) and sign-off configuration
(`signoff/bael_npu_spare_cells.toml`), with release 1.3's limits. Its LEF
equals release 1.0's. `make spare-cells-check` holds the finished layout to
the plan: every group in place with its cells, inputs tied, outputs open,
flops and gates on `core_clk`, flops on the core chains, and every cell
within 20 um of each base function. The plan is in the specification's
section Spare cells, the runs in [runs/spare_cells.rst](runs/spare_cells.rst)
with the layout and its groups in
[runs/spare_cells_layout.png](runs/spare_cells_layout.png), and how a
change finds and connects the spares in
[doc/integration.rst](doc/integration.rst).

Release 1.5 is release 1.4 with the tile hold, a functional change made in
metal alone: a `HOLD` register at 0x018 with which the SoC's power manager
pauses the engine between tiles, and `STATUS[2]` `HELD`, which reads 1 once
the pause has taken effect (see [doc/interface.rst](doc/interface.rst)).
Its RTL, testbench, model and interface changes are patches in
`eco/tile_hold/`, applied after release 1.1's, and its layout is release
1.4's finished layout with a net edit on 26 spare cells and one pin of four
other cells (`eco/tile_hold/changes.tcl`). Only the 52 changed nets are
routed again, with every other wire held, so no cell is added, removed,
resized or moved, and the fill, M8, M9 and the vias above M7 stay. The change
makes the masks of M2 to M7 and V1 to V6 again. It has its own build folder
(`build/eco/tile_hold/`) and sign-off configuration
(`signoff/bael_npu_tile_hold.toml`), with release 1.4's limits, and its
LEF equals release 1.0's. `make tile-hold-spare-check` holds every spare to
the change list. The runs are in
[runs/eco_tile_hold.rst](runs/eco_tile_hold.rst), with the layout and the
used groups in [runs/tile_hold_layout.png](runs/tile_hold_layout.png), and
the hand-off in [doc/integration.rst](doc/integration.rst).

The picture is release 1.0's layout, generated from its finished DEF by
`scripts/floorplan_picture.py` (`make picture`, then `make record-picture`).
It shows the macros by instance, the standard cells shaded by unit, the
placement region of the MAC array dashed and the signal pins in red. The
same layout with its routing is [runs/layout_routed.png](runs/layout_routed.png).
Release 1.1 keeps every pin, macro and start cell in its place. Releases
1.2 and 1.3 have the same macros, pins and placement region, and their units
fall in the same places, so they are not drawn apart.

The release 1.0 figures come from `make signoff` at commit 7261b0f, and the
release 1.1 figures from `make signoff` at commit 5ee7d9f in a clean
checkout, with the ECO's sign-off configuration
`signoff/bael_npu_symmetric_saturation.toml`. The release 1.2 figures come
from `make signoff` at commit e5138ae in a clean checkout, whose grade
layout is run 1 of [runs/grade_1250mhz.rst](runs/grade_1250mhz.rst) (the
same finished DEF as the run with `--record`). The release 1.3 figures come
from its sign-off run with `--record` at commit 1edb94d (run 24 of
[runs/low_power.rst](runs/low_power.rst)), the project's checks on that
layout and `make timing-paths` on that run. The release 1.4 figures come
from its sign-off run with `--record` at commit cb1c449 (run 7 of
[runs/spare_cells.rst](runs/spare_cells.rst)), the spare-cell check and
`make timing-paths` on that run. The release 1.5 figures come from its
sign-off run with `--record` at commit 6bbbf12 (run 7 of
[runs/eco_tile_hold.rst](runs/eco_tile_hold.rst)), the project's checks on
that layout and `make timing-paths` on that run.

| Target | Specification | Release 1.0 | Release 1.1 | Release 1.2 | Release 1.3 | Release 1.4 | Release 1.5 |
|---|---|---|---|---|---|---|---|
| Core clock, setup at SS with 5% OCV (functional mode) | 889 ps (800 ps for release 1.2), slack at least 0 | +64.8 ps, on the `m_axis_tready` input path | +63.9 ps, on the same path | +24.9 ps at 800 ps, on the `m_axis_tready` input path | +53.4 ps, on the `s_axis_tvalid` input path | +20.3 ps, on the `m_axis_tready` input path | +19.8 ps, on the `m_axis_tready` input path |
| Hold at FF, both modes | slack at least 0 | +9.9 ps, scan input of a requantizer register | +9.9 ps, the same path | +8.5 ps, scan input of a requantizer register | +10.6 ps, scan input of a MAC register | +10.7 ps, scan input of a fetch register | +10.7 ps, scan input of a fetch register |
| Scan shift mode, setup at SS | 10 ns, slack at least 0 | +608.2 ps | +608.2 ps | +616.7 ps | +614.5 ps | +601.1 ps | +600.9 ps |
| Accumulator loop at SS, functional and shift mode | slack at least 0 | +178.3 ps and +9,289 ps, no SLVT cell on the loop | +178.4 ps and +9,289 ps, no SLVT cell on the loop | +142.7 ps and +9,343 ps at 800 ps, 18 SLVT cells of 7,032 on the loop (0.3%) | +161.0 ps and +9,272 ps, no SLVT cell on the loop | +180.8 ps and +9,292 ps, no SLVT cell on the loop | +180.8 ps and +9,292 ps, no SLVT cell on the loop |
| Saturation of every result | -127..127 from release 1.1 | -128..127 | -127..127 | -127..127 | -127..127 | -127..127 | -127..127 |
| Tile cycles, sustained workload | at most 9,216 at four lanes | 9,216 | 9,216 | 9,216 | 9,216 | 9,216 | 9,216 with `HOLD` clear |
| Die area | at most 34,866 um2 | 34,865 um2 (99.792 x 349.380 um, 3.501 tall to wide) | the same outline | the same outline, 34,865 um2 | the same outline, 34,865 um2 | the same outline, 34,865 um2 | the same outline, 34,865 um2 |
| SLVT share of the cells | at most 25% | 2.51% | 2.53% | 2.06% | 3.40% | 2.80% (1,438 of 51,412; the 1,934 spare cells hold none) | 2.80%, as release 1.4 |
| Static IR drop per rail | at most 3% | 2.14% (VDD), 2.26% (VSS) | 2.14% (VDD), 2.26% (VSS) | 2.37% (VDD), 2.51% (VSS), with the SRAM estimates scaled to 1.25 GHz | 2.14% (VDD), 2.26% (VSS) | 2.14% (VDD), 2.26% (VSS) | 2.14% (VDD), 2.26% (VSS) |
| Starting utilization | 53% | 52.9% at the floorplan, 57.6% routed | 57.6% routed | 53.1% at the floorplan (outline set to release 1.0's), 57.9% routed | 52.1% at the floorplan in release 1.0's outline, which its clock gates fill less (not held; the outline's 52.9% is) | as release 1.3's netlist, with the spare cells printed beside it (not held) | release 1.4's placement (frozen) |
| Placed cells | about 48,000, at most 96,000 | 50,108 (43,862 synthesized) | 50,141 (43,970 in the patched RTL's synthesis) | 52,154 (43,973 synthesized at 800 ps) | 47,309 (40,996 synthesized) | 51,412, of them 1,934 spare cells (40,996 synthesized) | 51,412, as release 1.4; 26 spare cells used |
| Pins | north and south edges only | passes the floorplan check | unchanged (frozen check), passes the floorplan check | release 1.0's pins (LEF equal), passes the floorplan check | release 1.0's pins (LEF equal), passes the floorplan check | release 1.0's pins (LEF equal) | release 1.4's (frozen, LEF equal) |
| Layers | signals on M1 to M7, power on M8 and M9 | no signal above M7 | no signal above M7 | no signal above M7 | no signal above M7 | no signal above M7 | no signal above M7; M8, M9 and V7 to V9 unchanged (frozen) |
| DRC and LVS | no error class beyond a stock block's | 0 markers beyond the 48,042 stock ones, LVS clean | 0 markers beyond the 48,063 stock ones, LVS clean | 0 markers beyond the 48,033 stock ones, LVS clean | 0 markers beyond the 54,534 stock ones, LVS clean | 0 markers beyond the 55,982 stock ones, LVS clean | 0 markers beyond the 56,010 stock ones, LVS clean |
| Testbench coverage | 90% of lines and branches | 100% of lines, 99.1% of branches | 100% of lines, 99.1% of branches | 100% of lines, 99.1% of branches | 100% of lines, 99.1% of branches | 100% of lines, 99.1% of branches | 100% of lines, 99.1% of branches |
| Mutants | 26 of 30, and 14 of 20 in control logic | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Power on the sustained workload, TT | (reported) | 73.6 mW: 21.9 mW of standard cells, 31.5 mW from the macros' Liberty and 20.2 mW of the specification's macro estimate | 73.6 mW: 21.95 mW of standard cells and 51.7 mW of macro power | 82.0 mW at 1.25 GHz: 24.7 mW of standard cells, 34.9 mW from the macros' Liberty and 22.5 mW of the scaled macro estimate | 70.1 mW: 18.37 mW of standard cells and 51.7 mW of macro power, as release 1.1's | 70.4 mW: 18.74 mW of standard cells and 51.7 mW of macro power | 70.4 mW: 18.74 mW of standard cells and 51.7 mW of macro power |
| Standard-cell power on the sustained workload, TT | at most 19.7 mW for release 1.3 | 21.9 mW | 21.95 mW | 24.7 mW at 1.25 GHz | 18.37 mW (clock tree 4.01, registers 10.06, clock gates 0.10, hold buffers 0.30, repair buffers 0.54, logic 3.37) | 18.74 mW (clock tree 4.11, registers 10.05, clock gates 0.09, hold buffers 0.47, repair buffers 0.54, logic 3.34, spare cells 0.14) | 18.737 mW |
| ECO cells added, removed, resized, moved | goals of the ECO: at most 40, 4, 0, 0 | | 37, 4, 0, 0 | | | | 0, 0, 0, 0 (goals: at most 0 each) |
| ECO nets rerouted | goal of the ECO: at most 110 | | 104 | | | | 52 (goal: at most 52, the changed nets) |
| Frozen ports, pins, pin order, outline, clock tree, placement | no change | | no change | | | | no change, and no change to base layers, M8, M9 and V7 to V9 |

The stream input paths set the clock, and the hold margin of each endpoint
class at FF, before and after the input-port margin of the routed repair,
is in [runs/closure_timing.rst](runs/closure_timing.rst). Sign-off counts
the macros' Liberty power and the specification's estimate together (51.7 mW
of macro power), and so does the static drop, which is therefore
pessimistic (see the specification's section on power figures). Clock skew
is 24 ps, the registers at the ports sit within 7.4 ps of the mean clock
arrival, and the macros' clock pins lead the register leaves by at least
92 ps at SS and 53 ps at FF.

## Status

Release 1.5 is signed off with `--record` at commit 6bbbf12
(`SIGNOFF PASS bael_npu_tile_hold: 29 passed`). The frozen check holds
ports, pins, pin order, outline, clock tree, placement and base layers to
release 1.4's finished layout, and M8, M9 and V7 to V9 unchanged. The goals
of the change hold: no cell added, removed, resized or moved, and 52 nets
rerouted, the changed nets alone. In OpenROAD's timer the change's paths
keep at least +71.2 ps of setup at SS (the `HOLD` store) and +46.4 ps of
hold at FF (`make tile-hold-plan`). Setup is
+19.8 ps and hold +10.7 ps, port skew 43.8 of 44.45 ps, and the standard
cells take 18.737 mW. The patched bench passes at 9,216 cycles a tile with
`HOLD` clear, and every hold case fails on release 1.4's RTL by the bench's
own hold checks (`make tile-hold-bench-release`, in CI). Every path class
that the change does not touch keeps release 1.4's slack within 0.8 ps in
both modes. The change's own classes lost up to 62 ps of setup,
because their shared decode nets were routed again (all figures in
[runs/eco_tile_hold.rst](runs/eco_tile_hold.rst)). The sign-off mutants drew
none in the new logic; of 13 placed there by hand, 12 were killed, and the
one left (`!layer1_pending` taken out of `HELD`) changes no output, because
that flag is set only while `tile_valid` is.

At commit f6b21a5, `make signoff` in a clean checkout (8 threads, 5,448 s,
exit 0) rebuilt releases 1.0 to 1.4 to their recorded finished DEFs, built
release 1.5 to the same finished DEF as the working build (SHA-256
08701232…), and passed all six sign-off runs:

    SIGNOFF PASS bael_npu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_symmetric_saturation: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_spare_cells: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_tile_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's checks passed on all six layouts, release 1.5's spare-cell
check and its self-test passed, and the mask list named the same twelve
changed layers, M2 to M7 and V1 to V6. On that build,
`signoff run signoff/bael_npu_tile_hold.toml --release` gave `SIGNOFF PASS
bael_npu_tile_hold: 30 passed` in 792 s.

CI (`.ci/run` with an empty HOME, a fresh clone of f6b21a5) passed 29 of 29
steps in 971 s. An earlier clean run at commit 6e6a751 had failed release
1.5's sign-off because the signoff rule named the patched RTL's netlist
through a variable that the Makefile sets later; commit 3f2f3a5 fixed the
rule, and the run at f6b21a5 is the first whole one after that fix. The
commits between 3f2f3a5 and f6b21a5 change documents and move repeated
flow, check and bench code into shared procedures and recipes, with the
same finished DEFs.

Release 1.4 is signed off (`SIGNOFF PASS bael_npu_spare_cells: 28 passed`
with `--record` at commit cb1c449). It carries 89 groups of 1,934 spare
cells, every placed cell within 19.6 um of each base function and 22.8 um
of a clock gate, with every spare input tied, its flops on the core chains
and `make spare-cells-check` passing. Setup keeps +20.3 ps (every class at
least 15 ps), hold +10.7 ps (every class within its allowance), SLVT 2.8%,
static drop 2.14% and 2.26%, and the standard cells take 18.736 mW, under
the goal of 19.7 mW. Its LEF equals release 1.0's. Open against its plan:
the clock slew at TT is 54.8 ps, under the 60 ps limit but 0.8 ps over the
54 ps that keeps a tenth of it in hand, and the spares cost 0.41 mW with
their clock buffers against the 0.15 to 0.2 mW planned. Release 1.1's
saturation change is deeper than any metal-only change can carry on its
class; the largest change each class can carry is in the specification's
section Spare cells. The routing room around the groups was measured on
the routed layout, not at global route. At commit de51a5d, `make signoff`
in a clean checkout rebuilt releases 1.0 to 1.3 to their recorded finished
DEFs, built release 1.4, and passed the five sign-off runs and the project's
checks on all five layouts ([runs/spare_cells.rst](runs/spare_cells.rst)).

Release 1.3 is signed off (`SIGNOFF PASS bael_npu_low_power: 28 passed`
with `--record` at commit 1edb94d). Its standard cells take 18.369 mW on the
sustained workload at TT, 3.585 mW under release 1.1's 21.954 mW and
1.331 mW under the goal of 19.7 mW: clock gates from synthesis over the
registers that load by an enable took the registers from 12.7 to 10.1 mW,
and the clock tree, placement priced by power and denser placement the
rest. Setup keeps +53.4 ps and hold +10.6 ps, every setup class at least
53 ps and every hold class within its allowance, 3.40% SLVT, static drop
2.14% and 2.26%, and its LEF equals release 1.0's. Its netlist fills
release 1.0's outline to 52.1% at the floorplan, under the 53% that sized
that outline, and the floorplan check prints that share as not held (see
the specification's section Low-power implementation). The MACs' bias
registers, which hold their value in nearly every cycle, have no enable
and stay ungated, and a clock gate over them in the RTL is the next step.
At commit 1098ae9, `make signoff` in a clean checkout rebuilt releases 1.0,
1.1 and 1.2 to their recorded finished DEFs, built release 1.3, and passed
the four sign-off runs and the project's checks on all four layouts.
`signoff run signoff/bael_npu_low_power.toml --release` then passed on that
build ([runs/low_power.rst](runs/low_power.rst)).

Closed for releases 1.0, 1.1 and 1.2. At commit e5138ae, the commit of release
1.2, `make signoff` in a clean checkout rebuilt release 1.0 and 1.1 to their
recorded finished DEFs, built the 1.25 GHz grade, and passed the three
sign-off runs and the project's checks on each layout
([runs/release_1_2.rst](runs/release_1_2.rst)).
`signoff run signoff/bael_npu_1250mhz.toml --release` passed on that build.
The grade passed with 29 checks, and the project's checks on its layout
passed too (scan shift through all eight chains, no unknown control output
after reset, accumulator loop +142.7 ps at 800 ps, Vt share 2.06%,
final-layout floorplan, pin, layer and chain targets). Its LEF equals
release 1.0's.

For releases 1.0 and 1.1, at commit 5ee7d9f, the commit of release 1.1,
`make signoff` in a clean checkout rebuilt release 1.0 to the same finished
DEF and passed its sign-off run and `make checks` as at release 1.0, then
built the ECO through finish and its views and passed the ECO's sign-off
run, with the frozen check and the ECO's goals, and the same project checks
on the ECO's layout (`make eco-checks`: scan shift through all eight chains,
no unknown control output after reset, accumulator loop and SLVT share, Vt
share, final-layout floorplan, pin, layer and chain targets).
`signoff run signoff/bael_npu_symmetric_saturation.toml --release` passed on
that build. Nothing for releases 1.0 to 1.2 stands in `signoff/pending` or
`tb/pending`. The RTL of
release 1.0 is frozen and locked; release 1.1 changes it only through the
patch in `eco/symmetric_saturation/` (see the specification's section on
RTL freeze).

`make views` builds the hand-off views (GDS, LEF, Liberty at SS, FF and TT,
the netlist with and without supplies, SPEF, and self-contained constraints
of both modes at each corner), and `make signoff` builds them too. The chip
team's guide is [doc/integration.rst](doc/integration.rst), and the model
against flat timing is in [runs/views_model.rst](runs/views_model.rst).

Open, and listed as weaknesses rather than failures:

- Release 1.2's input stream keeps 18.1 ps of hold at FF, 1.1 ps over the
  17 ps allowance for port paths at a flat chip, and its scan links keep
  8.5 ps, 2.5 ps over the 6 ps allowance inside the block.
- Release 1.2's worst setup path, from `m_axis_tready`, carries a hold buffer
  on the port's trunk (27 ps at SS). Holding the trunk free moved the
  padding one gate further and lost 7 ps (run 2 of the grade's record). A
  register at the stream inputs, an RTL change that no release has made,
  would free these paths of padding.

- Hold at FF inside the block is thin: 9.9 ps on scan shift paths, 11.3 ps
  at the synchronizers and 16.7 ps register to register. A flat chip run has
  read 4 to 6 ps worse than a block alone, which would leave about 4 ps.
- The SRAM macros have typical timing views only, so paths through them are
  estimates with a 10% derate, and their power is an estimate.
- The port budgets for the scan ports, the BUFx2 driver, the 4 fF output
  load and the 100 ps output slew are the project's own choice, because the
  specification gives none.
- The Liberty models carry neither the clock crossings inside the block nor
  the bound on the reset inputs, and no shift-mode model is written; these
  must be timed flat. The views' timer reads up to 15.6 ps less hold than
  sign-off on the output stream.
- No LVS of the supply netlist at a top, and no top-level routing on the
  abstract, has been tried. ASAP7 has no antenna rules and no LVS deck of
  its own, so LVS traces the GDS's metal to the cells' pins.
- The minimum reset length was simulated with core periods up to about
  14 ns only.
- One mutant survives that no run can catch (extra column-cache reads, see
  the test plan).
- One port reset register gates both streams across the die (row C3 of the
  design review), with 148.5 ps of slack on that path.
- In the release 1.1 ECO the router touched up four neighbouring nets near
  the new cells, which the change list did not name (104 nets rerouted in
  all, against 100 that the change creates, changes, removes or buffers).
- The ECO stage repairs no hold. Hold did not move (+9.9 ps at FF), but it
  is not padded for the new paths.
- The derived change list copies 36 cells where a hand-written patch of the
  byte's bit 0 would need fewer, because no released net carries the
  saturated byte ahead of its load enable.
- The mutant draw of the ECO's sign-off run holds no mutant on the changed
  lines; the failing run of the new bench on release 1.0 shows that the
  bench sees the change.
- Release 1.1's hand-off constraints state the same budgets in other numbers,
  because their script takes another reference register after the mean
  clock arrival moved by 0.02 ps.
- Sign-off's comparison of the RTL with the finished netlist proves all but
  50 of its compare points (35,616 to 35,680 by configuration). The 50 are
  bits of the requantizer's product register `u_requant.high_3`, and rest on
  20,000 random cycles, in all six configurations (the note of the rtl item
  in each run at f6b21a5). The project has run no proof of its own on them.
- The functional ECO stage repeats two procedures of the timing ECO stage:
  timing after extraction, and the snapshot of cells and wiring.

## Building

You need the ASAP7 kit with OpenROAD-flow-scripts' platform files
(`$FLOW_HOME/platforms/asap7`), Verilator 5, Python 3, KLayout's Python module
and the installed sign-off command `signoff`, which judges every result. The
synthesis, layout, simulation and equivalence tools, and which step runs
which, are listed in [tools/README.rst](tools/README.rst).

The test commands, which CI runs with the other steps of `make ci`, are
those of release 1.0, of the symmetric saturation ECO (release 1.1), whose
patched sources `make eco-sources` writes first, and of the 1.25 GHz grade
(release 1.2) and the low-power implementation (release 1.3), which run on
the same sources, and of the tile hold (release 1.5), whose patched sources
`make tile-hold-sources` writes first:

    signoff run signoff/bael_npu.toml --only lock,design,bench
    make eco-sources
    signoff run signoff/bael_npu_symmetric_saturation.toml --only lock,design,bench
    signoff run signoff/bael_npu_1250mhz.toml --only lock,design,bench
    signoff run signoff/bael_npu_low_power.toml --only lock,design,bench
    make tile-hold-sources
    signoff run signoff/bael_npu_tile_hold.toml --only lock,design,bench

| Target | What it builds or checks |
|---|---|
| `make synth`, `make lanes` | the netlist, and the cell counts at four, five and six lanes |
| `make place` | floorplan, power grid, scan, placement (the default goal) |
| `make route`, `make eco`, `make finish` | clock tree, routing, the routed timing ECO and fill, to the finished database |
| `make eco-sources`, `make eco-synth` | the ECO's patched copies of `rtl/`, `tb/` and `model/` in `build/eco/NAME/src/`, and their synthesis (`ECO=symmetric_saturation` by default) |
| `make eco-changes`, `make eco-changes-check`, `make eco-derive-self-test` | the ECO's change list derived from that netlist, the same compared with the committed list, and the derivation's check on damaged patches |
| `make eco-run`, `make eco-views`, `make eco-checks` | the change list on the release's finished layout through the functional ECO stage and finish, the ECO's views (its LEF must equal the release's), and the project's checks on its layout |
| `make eco-bench`, `make eco-mutants`, `make eco-bench-4state`, `make eco-bench-release` | the ECO's testbench runs and mutants, its runs in the four-state simulator, and its extremes run on the released RTL, which must fail |
| `make grade-synth`, `make grade-place`, `make grade-finish` | the 1.25 GHz grade's synthesis and layout stages, in `build/bael_npu_1250mhz/` |
| `make grade-views`, `make grade-checks`, `make grade-equiv`, `make grade-early`, `make grade-check-floorplan`, `make grade-bench` | the grade's views (its LEF must equal release 1.0's), the project's checks on its layout, its equivalence proof and early sign-off on the placed layout, its floorplan and scan targets, and its testbench runs |
| `make low-power-synth`, `make low-power-place`, `make low-power-finish` | the low-power implementation's synthesis and layout stages, in `build/bael_npu_low_power/` |
| `make low-power-views`, `make low-power-checks`, `make low-power-equiv`, `make low-power-early`, `make low-power-check-floorplan`, `make low-power-bench` | its views (its LEF must equal release 1.0's), the project's checks on its layout, its equivalence proof and early sign-off on the placed layout, its floorplan and scan targets, and its testbench runs |
| `make spare-cells-synth`, `make spare-cells-stage`, `make spare-cells-place`, `make spare-cells-finish` | release 1.4's synthesis and layout stages with the spare-cell stage, in `build/bael_npu_spare_cells/` |
| `make spare-cells-views`, `make spare-cells-checks`, `make spare-cells-check`, `make spare-cells-check-placed`, `make spare-cells-equiv`, `make spare-cells-early`, `make spare-cells-check-floorplan`, `make spare-cells-lock`, `make spare-cells-picture`, `make spare-case` | its views (its LEF must equal release 1.0's), the project's checks and the spare-cell check with its self-test on the finished and the placed layout, its equivalence proof and early sign-off, its floorplan and scan targets, the lock and design items, the layout picture with the groups, and the plan's mapped cases |
| `make tile-hold-sources`, `make tile-hold-synth`, `make tile-hold-model` | release 1.5's patched sources in `build/eco/tile_hold/src/`, the patched RTL's synthesis (the reference for equivalence), and the pipeline model with the hold |
| `make tile-hold-edit`, `make tile-hold-layout`, `make tile-hold-views`, `make tile-hold-picture` | the net edit on release 1.4's finished layout, the held routing of the changed nets and the final views, the hand-off views (the LEF must equal release 1.0's), and the layout picture with the used groups |
| `make tile-hold-bench`, `make tile-hold-mutants`, `make tile-hold-bench-4state`, `make tile-hold-bench-release` | the patched bench and mutants in the sign-off command, the bench in the four-state simulator, and the hold cases on release 1.4's RTL, which must each fail by the bench's own hold checks |
| `make tile-hold-checks`, `make tile-hold-spare-check`, `make tile-hold-spare-check-self-test`, `make tile-hold-masks`, `make tile-hold-plan` | the project's checks on the layout, the spare cells against the change list and the check's self-test, the GDS layers that differ from release 1.4's, and the change's paths against release 1.4's classes |
| `make release-defs-check` | the finished DEFs of releases 1.0 to 1.4 against their recorded SHA-256 |
| `make timing-paths` | worst paths, and setup and hold slack by class, of a sign-off run ([runs/closure_timing.rst](runs/closure_timing.rst)) |
| `make views` | the hand-off views: GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and the constraints of each mode and corner, checked against the project's constraints and the model against flat timing ([runs/views_model.rst](runs/views_model.rst)) |
| `make views-compare` | the model against flat timing alone |
| `make bench`, `make mutants`, `make model` | testbench runs, mutant runs, the write-back models |
| `make equiv`, `make early`, `make check-floorplan`, `make checks` | equivalence with the RTL, early sign-off, floorplan and scan targets, the project's own checks |
| `make signoff` | everything above with the six layouts' views, the check of the released DEFs of releases 1.0 to 1.4, then the full sign-off run and the project's checks of each release: `make checks` on release 1.0, `make eco-checks` on the ECO, `make grade-checks` on the grade, `make low-power-checks` on the low-power implementation, `make spare-cells-checks` on release 1.4, and `make tile-hold-checks`, the spare check against the change list with its self-test and `make tile-hold-masks` on release 1.5 |
| `make ci` | what CI runs on every landing |

Every stage redoes itself when the content of its inputs changes. Results go
to `build/`.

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
- [runs/README.rst](runs/README.rst): the table of runs and a record of each
  run that decided something.
