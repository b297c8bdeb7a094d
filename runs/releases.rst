Releases
========

Bael-NPU is released as one hard macro, ``bael_npu``, in ASAP7. Release 1.0
is the block at 1.125 GHz (889 ps) with nine SRAM macros and four MAC lanes.
Every later release starts from an earlier one and keeps release 1.0's
outline, pins and macros. Release 1.1 adds a functional ECO to release 1.0's
layout. Release 1.2 is the 1.25 GHz grade (800 ps) of release 1.1, and
release 1.3 lays out the same RTL again at 1.125 GHz with less power.
Release 1.4 is that low-power layout with spare cells for metal-only
changes, and release 1.5 is a metal-only change on those spares. Release
1.6 is the five-lane derivative, release 1.5's function with five lanes, a
new hard macro in an outline of its own. Each release below names the commit
and the run that made its figures, and the record of each run stands beside
this file.

Figures
-------

The release 1.0 figures come from ``make signoff`` at commit 7261b0f. The
release 1.1 figures come from ``make signoff`` at commit 5ee7d9f in a clean
checkout, with the ECO's sign-off configuration
``signoff/bael_npu_symmetric_saturation.toml``. The release 1.2 figures come
from ``make signoff`` at commit e5138ae in a clean checkout. Its grade layout
is run 1 of `1.25 GHz grade <grade_1250mhz.rst>`__, the same finished DEF as
the run with ``--record``. The release 1.3 figures come from its sign-off
run with ``--record`` at commit 1edb94d (run 24 of `Low-power implementation
<low_power.rst>`__), the project's checks on that layout and
``make timing-paths`` on that run. The release 1.4 figures come from its
sign-off run with ``--record`` at commit cb1c449 (run 7 of `Spare cells
<spare_cells.rst>`__), the spare-cell check and ``make timing-paths`` on that
run. The release 1.5 figures come from its sign-off run with ``--record`` at
commit 6bbbf12 (run 7 of `Tile hold <eco_tile_hold.rst>`__), the project's
checks on that layout and ``make timing-paths`` on that run.

.. list-table:: Figures by release
   :header-rows: 1

   * - Target
     - Specification
     - Release 1.0
     - Release 1.1
     - Release 1.2
     - Release 1.3
     - Release 1.4
     - Release 1.5
   * - Core clock, setup at SS with 5% OCV (functional mode)
     - 889 ps (800 ps for release 1.2), slack at least 0
     - +64.8 ps, on the ``m_axis_tready`` input path
     - +63.9 ps, on the same path
     - +24.9 ps at 800 ps, on the ``m_axis_tready`` input path
     - +53.4 ps, on the ``s_axis_tvalid`` input path
     - +20.3 ps, on the ``m_axis_tready`` input path
     - +19.8 ps, on the ``m_axis_tready`` input path
   * - Hold at FF, both modes
     - slack at least 0
     - +9.9 ps, scan input of a requantizer register
     - +9.9 ps, the same path
     - +8.5 ps, scan input of a requantizer register
     - +10.6 ps, scan input of a MAC register
     - +10.7 ps, scan input of a fetch register
     - +10.7 ps, scan input of a fetch register
   * - Scan shift mode, setup at SS
     - 10 ns, slack at least 0
     - +608.2 ps
     - +608.2 ps
     - +616.7 ps
     - +614.5 ps
     - +601.1 ps
     - +600.9 ps
   * - Accumulator loop at SS, functional and shift mode
     - slack at least 0
     - +178.3 ps and +9,289 ps, no SLVT cell on the loop
     - +178.4 ps and +9,289 ps, no SLVT cell on the loop
     - +142.7 ps and +9,343 ps at 800 ps, 18 SLVT cells of 7,032 on the
       loop (0.3%)
     - +161.0 ps and +9,272 ps, no SLVT cell on the loop
     - +180.8 ps and +9,292 ps, no SLVT cell on the loop
     - +180.8 ps and +9,292 ps, no SLVT cell on the loop
   * - Saturation of every result
     - -127..127 from release 1.1
     - -128..127
     - -127..127
     - -127..127
     - -127..127
     - -127..127
     - -127..127
   * - Tile cycles, sustained workload
     - at most 9,216 at four lanes
     - 9,216
     - 9,216
     - 9,216
     - 9,216
     - 9,216
     - 9,216 with ``HOLD`` clear
   * - Die area
     - at most 34,866 um2
     - 34,865 um2 (99.792 x 349.380 um, 3.501 tall to wide)
     - the same outline
     - the same outline, 34,865 um2
     - the same outline, 34,865 um2
     - the same outline, 34,865 um2
     - the same outline, 34,865 um2
   * - SLVT share of the cells
     - at most 25%
     - 2.51%
     - 2.53%
     - 2.06%
     - 3.40%
     - 2.80% (1,438 of 51,412, and the 1,934 spare cells hold none)
     - 2.80%, as release 1.4
   * - Static IR drop per rail
     - at most 3%
     - 2.14% (VDD), 2.26% (VSS)
     - 2.14% (VDD), 2.26% (VSS)
     - 2.37% (VDD), 2.51% (VSS), with the SRAM estimates scaled to 1.25 GHz
     - 2.14% (VDD), 2.26% (VSS)
     - 2.14% (VDD), 2.26% (VSS)
     - 2.14% (VDD), 2.26% (VSS)
   * - Starting utilization
     - 53%
     - 52.9% at the floorplan, 57.6% routed
     - 57.6% routed
     - 53.1% at the floorplan (outline set to release 1.0's), 57.9% routed
     - 52.1% at the floorplan in release 1.0's outline, which its clock gates
       fill less (not held, the outline's 52.9% is)
     - as release 1.3's netlist, with the spare cells printed beside it (not
       held)
     - release 1.4's placement (frozen)
   * - Placed cells
     - about 48,000, at most 96,000
     - 50,108 (43,862 synthesized)
     - 50,141 (43,970 in the patched RTL's synthesis)
     - 52,154 (43,973 synthesized at 800 ps)
     - 47,309 (40,996 synthesized)
     - 51,412, of them 1,934 spare cells (40,996 synthesized)
     - 51,412, as release 1.4, with 26 spare cells used
   * - Pins
     - north and south edges only
     - passes the floorplan check
     - unchanged (frozen check), passes the floorplan check
     - release 1.0's pins (LEF equal), passes the floorplan check
     - release 1.0's pins (LEF equal), passes the floorplan check
     - release 1.0's pins (LEF equal)
     - release 1.4's (frozen, LEF equal)
   * - Layers
     - signals on M1 to M7, power on M8 and M9
     - no signal above M7
     - no signal above M7
     - no signal above M7
     - no signal above M7
     - no signal above M7
     - no signal above M7, and M8, M9 and V7 to V9 unchanged (frozen)
   * - DRC and LVS
     - no error class beyond a stock block's
     - 0 markers beyond the 48,042 stock ones, LVS clean
     - 0 markers beyond the 48,063 stock ones, LVS clean
     - 0 markers beyond the 48,033 stock ones, LVS clean
     - 0 markers beyond the 54,534 stock ones, LVS clean
     - 0 markers beyond the 55,982 stock ones, LVS clean
     - 0 markers beyond the 56,010 stock ones, LVS clean
   * - Testbench coverage
     - 90% of lines and branches
     - 100% of lines, 99.1% of branches
     - 100% of lines, 99.1% of branches
     - 100% of lines, 99.1% of branches
     - 100% of lines, 99.1% of branches
     - 100% of lines, 99.1% of branches
     - 100% of lines, 99.1% of branches
   * - Mutants killed
     - 26 of 30, and 14 of 20 in control logic
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
     - 29 of 30, 20 of 20
   * - Power on the sustained workload, TT
     - (reported)
     - 73.6 mW, of which 21.9 mW of standard cells, 31.5 mW from the
       macros' Liberty and 20.2 mW of the specification's macro estimate
     - 73.6 mW, of which 21.95 mW of standard cells and 51.7 mW of macro
       power
     - 82.0 mW at 1.25 GHz, of which 24.7 mW of standard cells, 34.9 mW
       from the macros' Liberty and 22.5 mW of the scaled macro estimate
     - 70.1 mW, of which 18.37 mW of standard cells and 51.7 mW of macro
       power, as release 1.1's
     - 70.4 mW, of which 18.74 mW of standard cells and 51.7 mW of macro
       power
     - 70.4 mW, of which 18.74 mW of standard cells and 51.7 mW of macro
       power
   * - Standard-cell power on the sustained workload, TT
     - at most 19.7 mW for release 1.3
     - 21.9 mW
     - 21.95 mW
     - 24.7 mW at 1.25 GHz
     - 18.37 mW (clock tree 4.01, registers 10.06, clock gates 0.10, hold
       buffers 0.30, repair buffers 0.54, logic 3.37)
     - 18.74 mW (clock tree 4.11, registers 10.05, clock gates 0.09, hold
       buffers 0.47, repair buffers 0.54, logic 3.34, spare cells 0.14)
     - 18.737 mW
   * - ECO cells added, removed, resized, moved
     - goals of the ECO: at most 40, 4, 0, 0
     -
     - 37, 4, 0, 0
     -
     -
     -
     - 0, 0, 0, 0 (goals: at most 0 each)
   * - ECO nets rerouted
     - goal of the ECO: at most 110
     -
     - 104
     -
     -
     -
     - 52 (goal: at most 52, the changed nets)
   * - Frozen ports, pins, pin order, outline, clock tree, placement
     - no change
     -
     - no change
     -
     -
     -
     - no change, and no change to base layers, M8, M9 and V7 to V9

The stream input paths set the clock. The hold margin of each endpoint class
at FF, before and after the input-port margin of the routed repair, is given
in `Closure under the outline limit <closure_timing.rst>`__. Sign-off counts
the macros' Liberty power and the specification's estimate together (51.7 mW
of macro power), and the static drop does the same, so the drop is
pessimistic (see *Bael-NPU specification*, section Power figures). Clock
skew is 24 ps, and the registers at the ports sit within 7.4 ps of the mean
clock arrival. The macros' clock pins see each edge at least 92 ps at SS and
53 ps at FF before the register leaves.

Release 1.0
-----------

Release 1.0 is commit 7261b0f. From a clean checkout of that commit, with
``build/`` empty, ``make signoff`` rebuilt every stage from synthesis to the
hand-off views, and the sign-off run and the project's own checks passed.
``signoff run signoff/bael_npu.toml --release`` then passed on the same
build. The report's lines are in `Release 1.0 <release_1_0.rst>`__.

.. image:: layout.png
   :alt: Floorplan of the finished Bael-NPU layout

The picture is release 1.0's layout, generated from its finished DEF by
``scripts/floorplan_picture.py`` (``make picture``, then
``make record-picture``). It shows the macros by instance, the standard cells
shaded by unit, the placement region of the MAC array dashed and the signal
pins in red. The same layout with its routing is ``layout_routed.png``.

``make views`` builds the hand-off views: GDS, LEF, Liberty at SS, FF and
TT, the netlist with and without supplies, SPEF, and self-contained
constraints of both modes at each corner. ``make signoff`` builds them too.
The chip team's guide is *Bael-NPU integration*, and the model against flat
timing is in `Hand-off views and the model against flat timing
<views_model.rst>`__.

The RTL of release 1.0 is frozen and locked. Release 1.1 changes it only
through the patch in ``eco/symmetric_saturation/`` (see *Bael-NPU
specification*, section RTL freeze).

The targets below build and check release 1.0, and the last four serve every
release.

.. list-table:: Release 1.0 and shared targets
   :header-rows: 1

   * - Target
     - What it builds or checks
   * - ``make synth``, ``make lanes``
     - the netlist, and the cell counts at four, five and six lanes
   * - ``make place``
     - floorplan, power grid, scan, placement (the default goal)
   * - ``make route``, ``make eco``, ``make finish``
     - clock tree, routing, the routed timing ECO and fill, to the finished
       database
   * - ``make views``
     - the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlists,
       SPEF and the constraints of each mode and corner), checked against
       the project's constraints and the model against flat timing
       (`Hand-off views and the model against flat timing <views_model.rst>`__)
   * - ``make views-compare``
     - the model against flat timing alone
   * - ``make bench``, ``make mutants``, ``make model``
     - testbench runs, mutant runs, the write-back models
   * - ``make equiv``, ``make early``, ``make check-floorplan``,
       ``make checks``
     - equivalence with the RTL, early sign-off, floorplan and scan targets,
       the project's own checks
   * - ``make timing-paths``
     - worst paths, and setup and hold slack by class, of a sign-off run
       (`Closure under the outline limit <closure_timing.rst>`__)
   * - ``make release-defs-check``
     - the finished DEFs of releases 1.0 to 1.4 against their recorded
       SHA-256
   * - ``make signoff``
     - everything above with the six layouts' views, the check of the
       released DEFs of releases 1.0 to 1.4, then the full sign-off run and
       the project's checks of each release: ``make checks`` on release 1.0,
       ``make eco-checks`` on the ECO, ``make grade-checks`` on the grade,
       ``make low-power-checks`` on the low-power implementation,
       ``make spare-cells-checks`` on release 1.4, and
       ``make tile-hold-checks``, the spare check against the change list
       with its self-test and ``make tile-hold-masks`` on release 1.5
   * - ``make ci``
     - what CI runs on every landing

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional ECO, the symmetric saturation
of the requantizer. Every result saturates to -127..127 (see *Bael-NPU
interface*, section Convolution). The RTL, testbench and model changes are
patches in ``eco/symmetric_saturation/``. The layout is release 1.0's
finished layout with a change list of 36 cells, derived from the patched
RTL's netlist, and one slew buffer. The ECO changes none of the released
sources and stages, and ``make signoff`` still rebuilds release 1.0's
finished DEF byte for byte (SHA-256 76e4028a). Release 1.1 keeps every pin,
macro and start cell of release 1.0 in its place. The ECO, its failing test
run on release 1.0 and its sign-off are recorded in `Symmetric saturation
ECO <eco_symmetric_saturation.rst>`__, and the release runs in `Release 1.1
<release_1_1.rst>`__.

At commit 5ee7d9f, the commit of release 1.1, ``make signoff`` in a clean
checkout rebuilt release 1.0 to the same finished DEF and passed its
sign-off run and ``make checks`` as at release 1.0. It then built the ECO
through finish and its views, and passed the ECO's sign-off run with the
frozen check and the ECO's goals. The same project checks passed on the
ECO's layout (``make eco-checks``): scan shift through all eight chains, no
unknown control output after reset, the accumulator loop and its SLVT share,
the Vt share, and the final-layout floorplan, pin, layer and chain targets.
``signoff run signoff/bael_npu_symmetric_saturation.toml --release`` passed
on that build.

.. list-table:: Release 1.1 targets
   :header-rows: 1

   * - Target
     - What it builds or checks
   * - ``make eco-sources``, ``make eco-synth``
     - the ECO's patched copies of ``rtl/``, ``tb/`` and ``model/`` in
       ``build/eco/NAME/src/``, and their synthesis
       (``ECO=symmetric_saturation`` by default)
   * - ``make eco-changes``, ``make eco-changes-check``,
       ``make eco-derive-self-test``
     - the ECO's change list derived from that netlist, the same compared
       with the committed list, and the derivation's check on damaged
       patches
   * - ``make eco-run``, ``make eco-views``, ``make eco-checks``
     - the change list on the release's finished layout through the
       functional ECO stage and finish, the ECO's views (its LEF must equal
       the release's), and the project's checks on its layout
   * - ``make eco-bench``, ``make eco-mutants``, ``make eco-bench-4state``,
       ``make eco-bench-release``
     - the ECO's testbench runs and mutants, its runs in the four-state
       simulator, and its extremes run on the released RTL, which must fail

Release 1.2
-----------

Release 1.2 is commit e5138ae, the 1.25 GHz grade of release 1.1 for the
SoC's faster product. Release 1.1's RTL and testbench are laid out again
with the core clock at 800 ps, in release 1.0's outline and with its pins
and macros, so that the grade drops into the same slot. It has its own
constraints (``constraints/bael_npu_1250mhz_*.sdc``), settings over the
release's (``flow/settings_1250mhz.tcl``), build folder
(``build/bael_npu_1250mhz/``) and sign-off configuration
(``signoff/bael_npu_1250mhz.toml``). Its LEF equals release 1.0's byte for
byte. The plan and the budget are in *Bael-NPU specification*, section Speed
grade at 1.25 GHz, and the runs in `1.25 GHz grade <grade_1250mhz.rst>`__.

At commit e5138ae, ``make signoff`` in a clean checkout rebuilt releases 1.0
and 1.1 to their recorded finished DEFs, built the 1.25 GHz grade, and
passed the three sign-off runs and the project's checks on each layout
(`Release 1.2 <release_1_2.rst>`__). This closed releases 1.0, 1.1 and 1.2.
``signoff run signoff/bael_npu_1250mhz.toml --release`` passed on that
build. The grade passed with 29 checks, and the project's checks on its
layout passed as well: scan shift through all eight chains, no unknown
control output after reset, the accumulator loop at +142.7 ps at 800 ps, a
Vt share of 2.06%, and the final-layout floorplan, pin, layer and chain
targets. Nothing for releases 1.0 to 1.2 stands in ``signoff/pending`` or
``tb/pending``.

Releases 1.2 and 1.3 have release 1.0's macros, pins and placement region,
and their units fall in the same places, so they are not drawn apart.

.. list-table:: Release 1.2 targets
   :header-rows: 1

   * - Target
     - What it builds or checks
   * - ``make grade-synth``, ``make grade-place``, ``make grade-finish``
     - the 1.25 GHz grade's synthesis and layout stages, in
       ``build/bael_npu_1250mhz/``
   * - ``make grade-views``, ``make grade-checks``, ``make grade-equiv``,
       ``make grade-early``, ``make grade-check-floorplan``,
       ``make grade-bench``
     - the grade's views (its LEF must equal release 1.0's), the project's
       checks on its layout, its equivalence proof and early sign-off on the
       placed layout, its floorplan and scan targets, and its testbench runs

Release 1.3
-----------

Release 1.3 lays out release 1.1's RTL, testbench, constraints and workload
again at 889 ps with less standard-cell power, to meet the SoC's power
budget for its eight engines. It keeps release 1.0's outline, pins and
macros. It has its own settings over the release's
(``flow/settings_low_power.tcl``), build folder
(``build/bael_npu_low_power/``) and sign-off configuration
(``signoff/bael_npu_low_power.toml``), whose limits add a goal of at most
19.7 mW of standard-cell power. Its synthesis turns the enables of 2,289
registers into 92 clock gates, and its LEF equals release 1.0's. The
standard cells fell from 21.95 to 18.37 mW, 1.33 mW under the goal. The
plan, the split and the budget are in *Bael-NPU specification*, section
Low-power implementation, and the runs in `Low-power implementation
<low_power.rst>`__.

Release 1.3 is signed off (``SIGNOFF PASS bael_npu_low_power: 28 passed``
with ``--record`` at commit 1edb94d). Its standard cells take 18.369 mW on
the sustained workload at TT. That is 3.585 mW under release 1.1's
21.954 mW and 1.331 mW under the goal of 19.7 mW. The clock gates from
synthesis over the registers that load by an enable took the registers from
12.7 to 10.1 mW, and the clock tree, placement priced by power and denser
placement gave the rest. Setup keeps +53.4 ps and hold +10.6 ps, with every
setup class at least 53 ps and every hold class within its allowance. SLVT
is 3.40%, the static drop 2.14% and 2.26%, and the LEF equals release
1.0's. The netlist fills release 1.0's outline to 52.1% at the floorplan,
under the 53% that sized that outline, and the floorplan check prints that
share as not held (see *Bael-NPU specification*, section Low-power
implementation). The MACs' bias registers hold their value in nearly every
cycle but have no enable, so they stay ungated. A clock gate over them in
the RTL is the next step.

At commit 1098ae9, ``make signoff`` in a clean checkout rebuilt releases
1.0, 1.1 and 1.2 to their recorded finished DEFs, built release 1.3, and
passed the four sign-off runs and the project's checks on all four layouts.
``signoff run signoff/bael_npu_low_power.toml --release`` then passed on
that build (`Low-power implementation <low_power.rst>`__).

.. list-table:: Release 1.3 targets
   :header-rows: 1

   * - Target
     - What it builds or checks
   * - ``make low-power-synth``, ``make low-power-place``,
       ``make low-power-finish``
     - the low-power implementation's synthesis and layout stages, in
       ``build/bael_npu_low_power/``
   * - ``make low-power-views``, ``make low-power-checks``,
       ``make low-power-equiv``, ``make low-power-early``,
       ``make low-power-check-floorplan``, ``make low-power-bench``
     - its views (its LEF must equal release 1.0's), the project's checks on
       its layout, its equivalence proof and early sign-off on the placed
       layout, its floorplan and scan targets, and its testbench runs

Release 1.4
-----------

Release 1.4 is release 1.3 laid out again with 89 groups of spare cells
(1,934 cells, 2.8% of the standard-cell area), so that the next functional
change can be made in metal alone with every cell, tap and fill cell left
where it is. It has its own settings over release 1.3's
(``flow/settings_spare_cells.tcl``), a spare-cell stage after global
placement (``flow/spare_cells.tcl``), its build folder
(``build/bael_npu_spare_cells/``) and its sign-off configuration
(``signoff/bael_npu_spare_cells.toml``) with release 1.3's limits. Its LEF
equals release 1.0's. ``make spare-cells-check`` holds the finished layout
to the plan. Every group must be in place with its cells, inputs tied and
outputs open, flops and gates on ``core_clk``, flops on the core chains, and
every cell within 20 um of each base function. The plan is in *Bael-NPU
specification*, section Spare cells, and the runs in `Spare cells
<spare_cells.rst>`__ with the layout and its groups in
``spare_cells_layout.png``. How a change finds and connects the spares is
described in *Bael-NPU integration*, section How a metal-only change uses
the spares.

Release 1.4 is signed off (``SIGNOFF PASS bael_npu_spare_cells: 28 passed``
with ``--record`` at commit cb1c449). It carries 89 groups of 1,934 spare
cells. Every placed cell lies within 19.6 um of each base function and
22.8 um of a clock gate, every spare input is tied, the spare flops are on
the core chains and ``make spare-cells-check`` passes. Setup keeps +20.3 ps
with every class at least 15 ps, and hold +10.7 ps with every class within
its allowance. SLVT is 2.8%, the static drop 2.14% and 2.26%, and the
standard cells take 18.736 mW, under the goal of 19.7 mW. Its LEF equals
release 1.0's.

Two points remain open against the plan. The clock slew at TT is 54.8 ps,
under the 60 ps limit but 0.8 ps over the 54 ps that keeps a tenth of the
limit in hand. The spares cost 0.41 mW with their clock buffers, against the
0.15 to 0.2 mW planned. Release 1.1's saturation change is deeper than any
metal-only change can carry on its class, and the largest change each class
can carry is given in *Bael-NPU specification*, section Spare cells. The
routing room around the groups was measured on the routed layout, not at
global route.

At commit de51a5d, ``make signoff`` in a clean checkout rebuilt releases 1.0
to 1.3 to their recorded finished DEFs, built release 1.4, and passed the
five sign-off runs and the project's checks on all five layouts (`Spare
cells <spare_cells.rst>`__).

.. list-table:: Release 1.4 targets
   :header-rows: 1

   * - Target
     - What it builds or checks
   * - ``make spare-cells-synth``, ``make spare-cells-stage``,
       ``make spare-cells-place``, ``make spare-cells-finish``
     - release 1.4's synthesis and layout stages with the spare-cell stage,
       in ``build/bael_npu_spare_cells/``
   * - ``make spare-cells-views``, ``make spare-cells-checks``,
       ``make spare-cells-check``, ``make spare-cells-check-placed``,
       ``make spare-cells-equiv``, ``make spare-cells-early``,
       ``make spare-cells-check-floorplan``, ``make spare-cells-lock``,
       ``make spare-cells-picture``, ``make spare-case``
     - its views (its LEF must equal release 1.0's), the project's checks
       and the spare-cell check with its self-test on the finished and the
       placed layout, its equivalence proof and early sign-off, its
       floorplan and scan targets, the lock and design items, the layout
       picture with the groups, and the plan's mapped cases

Release 1.5
-----------

Release 1.5 is release 1.4 with the tile hold, a functional change made in
metal alone. A ``HOLD`` register at 0x018 lets the SoC's power manager
pause the engine between tiles, and ``STATUS[2]`` ``HELD`` reads 1 once the
pause has taken effect (see *Bael-NPU interface* with the release's patch).
The RTL, testbench, model and interface changes are patches in
``eco/tile_hold/``, applied after release 1.1's. The layout is release 1.4's
finished layout with a net edit on 26 spare cells and one pin of four other
cells (``eco/tile_hold/changes.tcl``). Only the 52 changed nets are routed
again, with every other wire held, so no cell is added, removed, resized or
moved, and the fill, M8, M9 and the vias above M7 stay as they are. The
change makes the masks of M2 to M7 and V1 to V6 again. It has its own build
folder (``build/eco/tile_hold/``) and sign-off configuration
(``signoff/bael_npu_tile_hold.toml``) with release 1.4's limits, and its
LEF equals release 1.0's. ``make tile-hold-spare-check`` holds every spare
to the change list. The runs are in `Tile hold <eco_tile_hold.rst>`__, with
the layout and the used groups in ``tile_hold_layout.png``, and the
hand-off in *Bael-NPU integration*, section Release 1.5 views.

Release 1.5 is signed off with ``--record`` at commit 6bbbf12
(``SIGNOFF PASS bael_npu_tile_hold: 29 passed``). The frozen check holds
ports, pins, pin order, outline, clock tree, placement and base layers to
release 1.4's finished layout, and M8, M9 and V7 to V9 unchanged. The goals
of the change hold. No cell is added, removed, resized or moved, and 52
nets are rerouted, the changed nets alone. In OpenROAD's timer the change's
paths keep at least +71.2 ps of setup at SS (the ``HOLD`` store) and
+46.4 ps of hold at FF (``make tile-hold-plan``). Setup is +19.8 ps and
hold +10.7 ps, port skew is 43.8 of 44.45 ps, and the standard cells take
18.737 mW.

The patched bench passes at 9,216 cycles a tile with ``HOLD`` clear. Every
hold case fails on release 1.4's RTL by the bench's own hold checks
(``make tile-hold-bench-release``, in CI). Every path class that the change
does not touch keeps release 1.4's slack within 0.8 ps in both modes. The
change's own classes lost up to 62 ps of setup, because their shared decode
nets were routed again. All figures are in `Tile hold <eco_tile_hold.rst>`__.
The sign-off mutants drew none in the new logic. Of 13 mutants placed there
by hand, 12 were killed. The one left (``!layer1_pending`` taken out of
``HELD``) changes no output, because that flag is set only while
``tile_valid`` is.

At commit f6b21a5, ``make signoff`` in a clean checkout (8 threads, 5,448 s,
exit 0) rebuilt releases 1.0 to 1.4 to their recorded finished DEFs, built
release 1.5 to the same finished DEF as the working build (SHA-256
08701232…), and passed all six sign-off runs::

    SIGNOFF PASS bael_npu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_symmetric_saturation: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_spare_cells: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_tile_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults

The project's checks passed on all six layouts, release 1.5's spare-cell
check and its self-test passed, and the mask list named the same twelve
changed layers, M2 to M7 and V1 to V6. On that build,
``signoff run signoff/bael_npu_tile_hold.toml --release`` gave
``SIGNOFF PASS bael_npu_tile_hold: 30 passed`` in 792 s.

CI (``.ci/run`` with an empty HOME, on a fresh clone of f6b21a5) passed 29
of 29 steps in 971 s. An earlier clean run at commit 6e6a751 had failed
release 1.5's sign-off, because the signoff rule named the patched RTL's
netlist through a variable that the Makefile sets later. Commit 3f2f3a5
fixed the rule, and the run at f6b21a5 is the first whole one after that
fix. The commits between 3f2f3a5 and f6b21a5 change documents and move
repeated flow, check and bench code into shared procedures and recipes, with
the same finished DEFs.

.. list-table:: Release 1.5 targets
   :header-rows: 1

   * - Target
     - What it builds or checks
   * - ``make tile-hold-sources``, ``make tile-hold-synth``,
       ``make tile-hold-model``
     - release 1.5's patched sources in ``build/eco/tile_hold/src/``, the
       patched RTL's synthesis (the reference for equivalence), and the
       pipeline model with the hold
   * - ``make tile-hold-edit``, ``make tile-hold-layout``,
       ``make tile-hold-views``, ``make tile-hold-picture``
     - the net edit on release 1.4's finished layout, the held routing of the
       changed nets and the final views, the hand-off views (the LEF must
       equal release 1.0's), and the layout picture with the used groups
   * - ``make tile-hold-bench``, ``make tile-hold-mutants``,
       ``make tile-hold-bench-4state``, ``make tile-hold-bench-release``
     - the patched bench and mutants in the sign-off command, the bench in
       the four-state simulator, and the hold cases on release 1.4's RTL,
       which must each fail by the bench's own hold checks
   * - ``make tile-hold-checks``, ``make tile-hold-spare-check``,
       ``make tile-hold-spare-check-self-test``, ``make tile-hold-masks``,
       ``make tile-hold-plan``
     - the project's checks on the layout, the spare cells against the
       change list and the check's self-test, the GDS layers that differ from
       release 1.4's, and the change's paths against release 1.4's classes

Release 1.6
-----------

Release 1.6 is the five-lane derivative for the 4K30 product (*Bael-NPU
specification*, section Five-lane derivative). It computes release 1.5's
function with ``LANES`` = 5, 7,488 cycles a tile, in a die of 101.520 x
355.320 um derived from its own netlist. Its sources are release 1.5's with
four patches in ``eco/five_lanes/``: the lane count, clock gates over the
MACs' bias registers, a channel pick within each lane ahead of the lane
select, and the testbench's tile length. The two RTL patches of the closure
are each proved equal to the first pass's sources. The layout is release
1.4's recipe with the derivative's outline, its M7 offset, the hold registers
and picks in the MAC array's region and no spare group on the port
registers' leaves (``flow/settings_five_lanes.tcl``). It builds in
``build/bael_npu_five_lanes/`` and signs off with
``signoff/bael_npu_five_lanes.toml``. The first pass is recorded in
`Five-lane derivative <five_lanes.rst>`__ and the closure in `Five-lane
closure <five_lanes_closure.rst>`__, with the layout in
``five_lanes_closure_layout.png`` and the hand-off in *Bael-NPU
integration*, section Release 1.6 views.

Release 1.6 is signed off with ``--record`` on run 15's layout (settings of
commit 6fe1709, row at 7586f12): ``SIGNOFF PASS bael_npu_five_lanes: 28
passed``. The standard cells take 20.688 mW on the sustained workload
(goal 22.4 mW), 2,894.7 nJ against release 1.5's 3,140.2 nJ. Setup is
+45.7 ps at SS, hold +12.0 ps at FF, clock slew 51.6 ps at TT, port skew
41.8 of 44.45 ps, and static drop 1.91% on VDD and 2.25% on VSS.

At commit 2c36295, ``make signoff`` in a clean checkout (8 threads, 7,358 s,
exit 0) rebuilt releases 1.0 to 1.5 to their recorded finished DEFs, release
1.5's 08701232… now among them in ``make release-defs-check``, built release
1.6 to the same finished DEF as the working build (SHA-256 211bda3981a6…),
and passed all seven sign-off runs (``SIGNOFF PASS bael_npu_five_lanes: 29
passed`` for the derivative, the others as in section Release 1.5). The
project's checks passed on all seven layouts. On that build,
``signoff run signoff/bael_npu_five_lanes.toml --release`` gave
``SIGNOFF PASS bael_npu_five_lanes: 29 passed``. CI (``.ci/run`` with an
empty HOME, on a fresh clone of 9f3b529) passed 30 of 30 steps, the two
closure proofs among them, in 1,347 s while the clean run was going on
beside it.

.. list-table:: Release 1.6 targets
   :header-rows: 1

   * - Target
     - What it builds or checks
   * - ``make five-lanes-sources``, ``make five-lanes-synth``,
       ``make five-lanes-finish``, ``make five-lanes-views``,
       ``make five-lanes-picture``
     - the patched sources in ``build/bael_npu_five_lanes/src/``, the
       netlist, the layout from floorplan to fill, the hand-off views and the
       layout picture
   * - ``make five-lanes-bench``, ``make five-lanes-mutants``,
       ``make five-lanes-hold-proof``, ``make five-lanes-bias-gate-proof``,
       ``make five-lanes-lane-select-proof``,
       ``make five-lanes-four-lane-check``
     - the patched bench and mutants in the sign-off command, the proof of
       the surviving control mutant, the proofs of both closure patches
       against the first pass, and the four-lane netlist's must-fail run
   * - ``make five-lanes-checks``, ``make five-lanes-check-floorplan``,
       ``make five-lanes-equiv``, ``make five-lanes-spare-check`` and its
       self-test
     - the project's checks on the layout, the floorplan and chain check on
       the placed layout, the placed netlist's equivalence with the patched
       sources, and the spare-cell check
   * - ``make five-lanes-placed-classes``, ``make five-lanes-energy``,
       ``make five-lanes-hold-classes``
     - setup by class on the placed layout against release 1.4's, the
       switching energy by net group against release 1.5's, and the hold
       buffers by class after each stage against release 1.4's

Open items and known weaknesses
-------------------------------

The items below are open, and they are listed as weaknesses rather than
failures. The open points of
release 1.4 against its own plan are given in section Release 1.4.

- Release 1.2's input stream keeps 18.1 ps of hold at FF, only 1.1 ps over
  the 17 ps allowance for port paths at a flat chip. Its scan links keep
  8.5 ps, 2.5 ps over the 6 ps allowance inside the block.
- Release 1.2's worst setup path, from ``m_axis_tready``, carries a hold
  buffer on the port's trunk (27 ps at SS). Holding the trunk free moved the
  padding one gate further and lost 7 ps (run 2 of `1.25 GHz grade
  <grade_1250mhz.rst>`__). A register at the stream inputs would free these
  paths of padding, but that is an RTL change that no release has made.
- Hold at FF inside the block is thin, with 9.9 ps on scan shift paths,
  11.3 ps at the synchronizers and 16.7 ps register to register. A flat chip
  run has read 4 to 6 ps worse than a block alone, which would leave about
  4 ps.
- The SRAM macros have typical timing views only, so paths through them are
  estimates with a 10% derate, and their power is an estimate.
- The port budgets for the scan ports, the BUFx2 driver, the 4 fF output
  load and the 100 ps output slew are the project's own choice, because the
  specification gives none.
- The Liberty models carry neither the clock crossings inside the block nor
  the bound on the reset inputs, and no shift-mode model is written. These
  paths must be timed flat. The views' timer reads up to 15.6 ps less hold
  than sign-off on the output stream.
- No LVS of the supply netlist at a top, and no top-level routing on the
  abstract, has been tried. ASAP7 has no antenna rules and no LVS deck of
  its own, so LVS traces the GDS's metal to the cells' pins.
- The minimum reset length was simulated with core periods up to about
  14 ns only.
- One mutant survives that no run can catch (extra column-cache reads, see
  *Bael-NPU verification*, section Mutant survivors).
- One port reset register gates both streams across the die (row C3 of
  *Bael-NPU design review*), with 148.5 ps of slack on that path.
- In the release 1.1 ECO the router touched up four neighbouring nets near
  the new cells, which the change list did not name. That made 104 nets
  rerouted in all, against the 100 that the change creates, changes,
  removes or buffers.
- The ECO stage repairs no hold. Hold did not move (+9.9 ps at FF), but it
  is not padded for the new paths.
- The derived change list copies 36 cells where a hand-written patch of the
  byte's bit 0 would need fewer, because no released net carries the
  saturated byte ahead of its load enable.
- The mutant draw of the ECO's sign-off run holds no mutant on the changed
  lines. The failing run of the new bench on release 1.0 shows that the
  bench sees the change.
- Release 1.1's hand-off constraints state the same budgets in other
  numbers, because their script takes another reference register after the
  mean clock arrival moved by 0.02 ps.
- Sign-off's comparison of the RTL with the finished netlist proves all but
  50 of its compare points (35,616 to 40,182 by configuration). The 50 are
  bits 6 to 30 of the requantizer's product registers ``u_requant.high_3``
  and ``u_requant.low_3``, 25 of each (the rtl folder's ``points.txt``),
  which its register matching left undecided, and they rest on 20,000 random
  cycles in every configuration (the note of the rtl item in each run at
  f6b21a5, and in the five-lane derivative's). The project's own
  equivalence step (``make low-power-equiv`` and ``make spare-cells-equiv``,
  run in CI) proves releases 1.3's and 1.4's placed netlists equal to
  release 1.1's RTL at every output and macro input pin from reset, with
  scan enable at 0, and its certificate was accepted (logs of those steps
  read in ``build/bael_npu_low_power/equiv`` and
  ``build/bael_npu_spare_cells/equiv``). It leaves the registers free and
  has no compare point per register, so ``high_3`` and ``low_3`` are proved
  only through the outputs and macro pins that they drive, nothing there is
  sampled, and it covers no routed netlist and not release 1.5. For the
  five-lane derivative ``make five-lanes-equiv`` gives the same proof
  against its patched sources.
- The functional ECO stage repeats two procedures of the timing ECO stage,
  the timing after extraction and the snapshot of cells and wiring.
- Release 1.6's register tree stood at a mean of 352.6 ps at SS after the
  clock-tree stage, but a run that changed only the scan order put it at
  498.3 ps (run 14 of `Five-lane closure <five_lanes_closure.rst>`__). The
  shift was over the whole tree, and its cause inside the tree builder was
  not found, so a new layout of the derivative may come out deeper.
- Release 1.6's scan chain 1 ends on a register behind a clock gate, which
  keeps 2.6 ps of port skew margin (41.8 of 44.45 ps). A layout with the
  release's routing reserve of 0.10 read 45.1 ps there.
- No step of the flow holds a clock gate's output slew to sign-off's limit.
  Release 1.6's worst is 51.6 ps behind an ICGx1, and sign-off does not judge
  the slew at the gates' own clock inputs (99.2 ps in the five-lane first
  pass, 51.8 ps in release 1.6).
