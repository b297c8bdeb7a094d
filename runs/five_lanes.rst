Five-lane derivative
====================

The five-lane derivative is release 1.5's function with ``LANES`` = 5, laid
out as a hard macro of its own for the 4K30 product (the specification's
section Five-lane derivative). Its sources are release 1.5's patched copies
with ``eco/five_lanes/rtl.patch`` and ``eco/five_lanes/tb.patch`` applied
last, and ``make five-lanes-finish`` lays them out with release 1.4's recipe
and the settings in ``flow/settings_five_lanes.tcl``. This record covers
the first full pass: synthesis, the derived outline, placement, the clock
tree, routing, the routed timing ECO, fill, GDS and views, the sign-off runs
and the project's checks. Its closure as release 1.6 is recorded in
`Five-lane closure <five_lanes_closure.rst>`__.

Every run below is ``make five-lanes-finish`` at eight threads on the
working tree after the commit named. Slack is in ps, setup at SS and hold
at FF, from the flow's own timer unless a sign-off run is named.

Cell counts
-----------

.. list-table:: Cells against the specification's five-lane estimate
   :header-rows: 1

   * - Count
     - Estimate (section Size by lane count)
     - First pass
   * - Synthesized (``make five-lanes-synth``)
     - 49,294
     - 46,963 cells, 12,945 registers, 9 macros
   * - Placed, taps left out (``6_detail_place``)
     - 58,535
     - 50,710 and 2,023 spares (52,733)
   * - Finished, taps and fill left out (``9_finish``)
     -
     - 61,580 and 2,023 spares (63,603), 8,852 of them hold buffers

The estimate was made without clock gates from synthesis. With release
1.4's options the fifth lane adds 5,929 cells and 1,495 registers to release
1.5's reference netlist (41,034 and 11,450). The finished count lies 8.7%
over the estimate's placed figure, because the clock-tree stage and the
routed repair added 10,870 cells (21% of the placed count, against 14% in
release 1.4), most of them hold buffers. Sign-off's size item read 46,857
cells of the 96,000 planned.

Outline
-------

The floorplan stage derived the outline from the five-lane netlist
(``build/bael_npu_five_lanes/flow/2_floorplan.log``)::

    floorplan: outline derivation
      standard cells           46963 cells     7257.4 um2
      macros                       9          10814.5 um2
      core at 53%                           34097.9 um2
      die width from (w - 2*2.16)(3.5 w - 2*2.16) = 34097.9: 101.492 um
      core 97.200 x 351.000 um (width in steps of 0.432, height in rows of 0.270)
      die  101.520 x 355.320 um, height over width 3.500
      utilization after snapping 53.0%

The die is 101.520 x 355.320 um, 36,072 um2 (sign-off's ``die_area_um2``
reads 36,072), against release 1.4's 99.792 x 349.380 um and 34,865 um2.
``make five-lanes-check-floorplan`` passed on the derivative's own
floorplan: outline 101.520 x 355.320 um, height over width 3.500, starting
utilization 53.0% of 34,117.2 um2, the macro columns, gaps and keep-outs,
the pins on the north and south edges only, and the eight scan chains.

Spare cells
-----------

The spare-cell stage laid release 1.4's grid on the new outline: a channel
from 21.040 to 80.480 um, 22 rows by 4 columns of tiles 14.86 x 15.95 um,
93 groups and 2,023 cells (239.4 um2, 2.7% of the standard-cell area), 17 of
them datapath groups. ``make five-lanes-spare-check`` passed on the
finished layout. The largest distance to each base function and the scan
flop is 16.8 um (limit 20), and to a clock gate 23.9 um (limit 25).

Runs
----

.. list-table:: Runs of the first pass
   :header-rows: 1
   :widths: 6 10 34 50

   * - Run
     - Commit
     - Change
     - Result
   * - 1
     - 7cf4489
     - Release 1.4's settings, the outline derived, no spare group on the
       port registers' leaves
     - Global route failed: 14 gcell edges one track over the adjusted
       capacity, all at the MAC array's north edge (x 40 to 66 um, y 247 to
       254 um), where the accumulators of five lanes meet the
       requantizer's hold registers and channel select. Tightest area 120%.
   * - 2
     - 7cf4489
     - Density 0.72
     - 5 edges over, at the same edge.
   * - 3
     - 7cf4489
     - A region of the requantizer's own above the MAC array at 0.55
     - 7 edges over, all in the MAC array's top row, and more wire (21.3%
       to 22.3% of the routing resource).
   * - 4
     - 7cf4489
     - Run 2 with a reserve of 0.05 in place of 0.10
     - 1 edge over, now above the MAC array.
   * - 5
     - 7cf4489
     - Run 2 with 150 rounds of the global router
     - 5 edges over. The router stopped after 26 rounds, as before.
   * - 6
     - 7cf4489
     - Run 2 with routability-driven placement
     - 0 edges after global route, 2 after the hold repair on the global
       routes.
   * - 7
     - 7cf4489
     - Run 6 at density 0.70
     - 9 edges over, in the requantizer.
   * - 8
     - ebb496e
     - Run 6 with a reserve of 0.05
     - Routed with 0 markers, +23.2 setup and +4.6 hold. Sign-off
       (``build/signoff-five-lanes``): 26 items passed, ``ir`` failed with
       13.27% of static drop on VSS at ``u_cc`` (VDD 2.46%), ``goals``
       with 24.475 mW of standard-cell power, and ``record`` for want of
       a row.
   * - 9
     - 831bc01
     - M7 straps 1.5 um further east
     - Routed with 0 markers, +37.2 setup and +5.6 hold after detailed
       routing, +25.8 and +12.3 at the finish. The first full pass.

Runs 1 to 8 were judged at global route, as each changed placement or
routing alone. The clock tree stage of run 1 first stopped on a command
name that the timer does not know, and ran once the name was corrected.

The crossing at the MAC array's north edge carries the 1,920 accumulator
bits of five lanes into the requantizer, 25% more than release 1.4's, over
a channel only 1.7 um wider. Runs 2 to 7 moved the over-full edges between
the MAC array's top rows and the requantizer's bottom rows without clearing
them. Every edge over had free tracks, so the reserve for the detailed
router was lowered to 0.05, and detailed routing then closed with no marker.

In run 8 the regfile ``u_cc``, 8.36 um wide in the east column, had no M7
VSS strap over it. The M7 pitch is 10.8 um, and the release's offset put
the VSS strap at 90.56 um, 0.17 um west of the regfile's edge in the derived
outline, while release 1.4's regfile started at 89.27 um. Its ground then
reached the grid only through the rows beside it (92.9 mV). Run 9 moves the
M7 straps 1.5 um east, so a strap of each supply lies over every macro with
its full width, the VSS strap 0.79 um inside ``u_cc`` at the least (read by
the floorplan check's strap rule), and each has five or six V6 vias over
``u_cc``.

Clock tree and hold
-------------------

No spare group hangs on the input net of a leaf that clocks a stream or APB
port register: the clock-tree stage found 290 such registers on 7 leaves
and kept 4 input nets free of spare groups. The stage still added 4,074
hold buffers (release 1.4: 1,925, release 1.3: 968), so the spare buffers
were not what drove release 1.4's count. The register tree's mean latency
at SS is 425.6 ps (release 1.4: 357.2 ps), so the macros' clocks lead the
registers by at least 166.4 ps at SS (release 1.4: 108.5 ps). The hold
buffers follow that lead on the macro output paths. Moving the macro spine
or setting the register tree earlier is left to closure.

Placed timing by class
----------------------

``make five-lanes-placed-classes`` times release 1.4's and the
derivative's placed layouts at SS with ideal clocks, the functional mode's
constraints, OCV and uncertainty, and the scan flops and clock gates in
place, and compares their setup by class. On run 9's placement:

.. list-table:: Placed setup at SS by class (ps)
   :header-rows: 1

   * - Class
     - Release 1.4
     - Derivative
     - Change
   * - MAC product sums
     - +22.6
     - +16.1
     - -6.5
   * - Core registers
     - +72.4
     - +32.6
     - -39.8
   * - Output stream out
     - +94.1
     - +32.8
     - -61.3
   * - Requantizer, before the last stage
     - +27.5
     - +54.1
     - +26.6
   * - Output stream in (``m_axis_tready``)
     - +108.5
     - +106.0
     - -2.5
   * - Input stream in
     - +149.1
     - +142.3
     - -6.8
   * - Macro input pins
     - +145.3
     - +218.3
     - +72.9
   * - Accumulator loop
     - +256.2
     - +240.3
     - -15.9
   * - Synchronizer outputs
     - +474.4
     - +309.0
     - -165.4

No class is short of zero, the least being the MAC product sums at
+16.1 ps (release 1.4: +22.6 ps), so nothing was fixed at placement. Two
classes lost more than 5% of the period against release 1.4. The output
stream's worst path runs from the port reset register ``u_core_reset.port_q``
to ``m_axis_tvalid`` with 140.2 ps of wire (release 1.4: 23.1 ps), because
that one register gates both streams and stands farther from the south pins
in the taller die. The synchronizer outputs' path, from the APB request
synchronizer into ``u_regs.data_q``, grew from four cells to six and keeps
+309 ps. Both stay far from zero at sign-off (below). The comparison was
made after runs 1 to 8 had been routed, not before the first route, because
the placed mode of the timing script was written during the pass.


Sign-off of the first pass
--------------------------

On run 9's layout, with runs/signoff.csv still without the derivative's
row and before ``signoff/pending`` held its two rows::

    signoff run signoff/bael_npu_five_lanes.toml --release
    FAIL  clocks       14 of 16 items passed, 890 s
            fail slew/func/TT: 62.302 ps (at most 60), u_axis_in.tile_filled_column[0]$_DFFE_PP_/CLK; 24 of 13029 pins over
            fail slew/shift/TT: 62.302 ps (at most 60), u_axis_in.tile_filled_column[0]$_DFFE_PP_/CLK; 24 of 13029 pins over
    FAIL  goals        1 of 2 items passed, 0 s
            fail cell_power_mw: 24.389 (at most 22.4)
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL bael_npu_five_lanes (not signed off): 26 passed; failed: clocks, goals, record; not applicable: frozen, antenna, rebuilt, levels, faults

    signoff run signoff/bael_npu_five_lanes.toml --record
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL bael_npu_five_lanes (not signed off): 26 passed; failed: clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ``--record`` run wrote the derivative's row of ``runs/signoff.csv``.
Every other item passed in both runs: bench (``FIGURE tile_cycles 7488``),
coverage, mutants, gate simulation, equivalence, the RTL comparison,
structure, crossings, placement, macros, grid, routing, power, static drop,
DRC, LVS, corners, parasitics, slack, constraints, exceptions and the SDC.
The two failing items stand in ``signoff/pending`` with their figures, so
a plain run ends ``SIGNOFF OPEN``.

.. list-table:: Sign-off figures, release 1.5 and the derivative's first pass
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Derivative
   * - Setup at SS, functional mode
     - +19.8 ps (``m_axis_tready``)
     - +10.5 ps (``m_axis_tready`` to ``u_axis_out.port_count[1]``)
   * - Hold at FF
     - +10.7 ps
     - +11.6 ps (a scan link in ``u_fetch``)
   * - Port skew at SS, core clock
     - 43.81 ps (limit 44.45)
     - 30.17 ps
   * - Clock slew at TT
     - 54.8 ps
     - 62.3 ps (limit 60), pending
   * - Standard-cell power at TT
     - 18.737 mW
     - 24.389 mW (goal 22.4), pending
   * - Standard-cell energy of the workload
     - 3,140.2 nJ
     - 3,412.5 nJ
   * - Static drop, VDD and VSS
     - 2.14% and 2.26%
     - 1.91% and 2.25%, both at ``u_cc``
   * - Die area
     - 34,865 um2
     - 36,072 um2
   * - Cell area without fill
     - 8,225 um2
     - 9,808 um2
   * - SLVT share
     - 2.80%
     - 5.97% (``make five-lanes-checks``)
   * - DRC
     - 56,010 stock markers
     - 55,400 stock markers in 13 rules, none in another rule
   * - LVS
     - clean
     - clean

Setup and hold by class
-----------------------

``make timing-paths SIGNOFF_DIR=build/signoff-five-lanes-release
TIMING_PATHS_DIR=build/bael_npu_five_lanes/timing_paths`` reproduced the
sign-off slacks to 0.1 ps (setup 10.456 ps at SS, hold 11.610 ps at FF) and
sorted every endpoint into its class.

.. list-table:: Worst setup at SS, functional mode (ps)
   :header-rows: 1

   * - Class
     - Release 1.4
     - Derivative
   * - Output stream in (``m_axis_tready``)
     - +20.3
     - +10.5
   * - Input stream in
     - +25.9
     - +20.4
   * - Clock-gate enables
     - +98.7
     - +47.3
   * - Other core registers
     - +103.2
     - +55.9
   * - MAC product sums
     - +98.0
     - +65.2
   * - Requantizer, before the last stage
     - +64.4
     - +67.6
   * - Macro input pins
     - +146.5
     - +105.0
   * - Output stream out
     - +167.7
     - +122.7
   * - Requantizer, last stage
     - +105.0
     - +126.1
   * - Accumulator loop
     - +197.9
     - +166.1
   * - Synchronizer outputs
     -
     - +333.9

.. list-table:: Worst hold at FF, functional mode (ps)
   :header-rows: 1

   * - Class
     - Release 1.4
     - Derivative
     - Allowance
   * - Scan shift links
     - 10.7
     - 11.6
     - 6
   * - Core registers
     - 16.3
     - 18.3
     - 6
   * - Synchronizers
     - 17.1
     - 18.6
     - 6
   * - Macro input pins
     - 35.8
     - 47.4
     - 6
   * - APB inputs
     - 36.1
     - 37.0
     - 17
   * - ``m_axis_tready``
     - 43.4
     - 40.3
     - 17
   * - Input stream in
     - 45.4
     - 44.7
     - 17
   * - Clock-gate enables
     - 46.6
     - 50.2
     - 6
   * - Output stream out
     - 74.2
     - 62.5
     - 17

Every class keeps its allowance. The stream input classes missed their aim
of about +50 ps at SS (section Timing budget by class of the
specification): the input stream keeps +20.4 ps and ``m_axis_tready``
+10.5 ps, 5.5 and 9.8 ps under release 1.4. Keeping the spare groups off
the port registers' leaves did not bring the margin back. The hold buffers
on paths from input ports rose to 377 (release 1.4: 163, release 1.3:
129), counted in the finished netlists by the chain that each hold buffer
starts from, while the two classes hold 44.7 and 40.3 ps at FF against an
allowance of 17 ps. The repair that pads them therefore overshoots by more
than 20 ps, and that is where closure starts. Shift mode keeps +653.4 ps
of setup at SS.

Power
-----

Standard-cell power on the sustained workload at TT, split by role and by
unit with ``scripts/power_split.py`` on the ``--release`` run, against
release 1.5's sign-off run (mW):

.. list-table:: Standard-cell power by role (mW)
   :header-rows: 1

   * - Role
     - Release 1.5
     - Derivative
   * - Registers
     - 10.046
     - 12.293
   * - Logic
     - 3.342
     - 5.254
   * - Clock tree buffers
     - 4.107
     - 4.743
   * - Repair and port buffers
     - 0.542
     - 1.102
   * - Hold buffers
     - 0.469
     - 0.755
   * - Spare cells
     - 0.142
     - 0.148
   * - Clock gates
     - 0.090
     - 0.094
   * - Standard cells
     - 18.737
     - 24.389

.. list-table:: Standard-cell power by unit (mW)
   :header-rows: 1

   * - Unit
     - Release 1.5
     - Derivative
   * - ``u_mac_array``
     - 13.626
     - 18.348
   * - ``u_fetch``
     - 2.014
     - 2.401
   * - ``u_requant``
     - 1.222
     - 1.671
   * - ``u_writeback``
     - 0.607
     - 0.577
   * - ``u_axis_in``
     - 0.387
     - 0.362
   * - ``u_regs``
     - 0.248
     - 0.286
   * - ``u_axis_out``
     - 0.193
     - 0.262
   * - Others
     - 0.440
     - 0.482

The workload runs 139,921 ns at five lanes against 167,592 ns at four, so
the goal of 22.4 mW allows the same energy as release 1.5. The derivative
spends 3,412.5 nJ, 8.7% more. All of the excess lies in the MAC array,
18.348 mW over 139,921 ns against 13.626 mW over 167,592 ns, 2,567 nJ
against 2,284 nJ. Its logic takes 163 nJ more and its registers 61 nJ more,
with switching power (wires and pins) 9.721 mW against 6.666 mW over the
whole block. The placement that spreads cells for routing, and the longer
weight and sample buses of five lanes, are the first suspects. Neither was
measured apart in this pass.

Static drop with the specification's SRAM estimates: 1.91% on VDD and
2.25% on VSS (limit 3%), both worst at ``u_cc``.

Project checks
--------------

On run 9's finished layout (``make five-lanes-checks``,
``make five-lanes-spare-check``, ``make five-lanes-spare-check-self-test``):

* Scan shift: every one of the eight chains (82 flops on the APB clock,
  1,848 or 1,849 on the core clock, 13,019 scan flops in all) shifted 3,830
  cycles through the finished netlist with 0 mismatches.
* Four-state run: ``RESET UNKNOWNS PASS``.
* Accumulator loop at SS: +153.5 ps in the functional mode and +9,264.5 ps
  in shift mode.
* SLVT share: 5.97%.
* Floorplan and chains on the finished layout: ``check: all passed``.
* Spare cells: passed, and the self-test failed both damaged copies.

``make five-lanes-equiv`` proved the placed netlist equal to the patched
sources at five lanes, and the early sign-off run (``make
five-lanes-early``) passed its placement and constraint items.

Clean build
-----------

A fresh clone of commit 9424490 with an empty build folder ran ``make
signoff THREADS=8`` to exit 0 in 6,316 s. ``make release-defs-check``
found releases 1.0 to 1.4 at their recorded SHA-256, release 1.5's finished
DEF equals the working build's, and so does the derivative's (SHA-256
561486965e0d5dcf...). Its sign-off and checks gave::

    SIGNOFF PASS bael_npu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_symmetric_saturation: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_spare_cells: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_tile_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF OPEN bael_npu_five_lanes (not signed off): 27 passed; open: clocks, goals; not applicable: frozen, antenna, rebuilt, levels, faults

and the project's checks passed on all seven layouts. CI (``.ci/run`` with
an empty HOME) passed 28 steps on a fresh clone of commit 444d6ed in
1,055 s, on this machine while the clean build ran beside it.

What was not done
-----------------

* The clock slew at TT (62.3 ps) and the standard-cell power (24.389 mW)
  stay open for closure. The worst clock pins belong to the 12 registers of
  ``u_axis_in.clockgate$_2``, an ICGx1 whose registers lie within 3 um of
  it. Its clock comes from ``clknet_leaf_7_core_clk``, which also feeds six
  BUFx12f buffers and two other clock gates over 45 um, so the gate's input
  slew and its drive are where the fix starts.
* The stream input classes missed their aim of +50 ps.
* The spare groups' clock buffers were moved off the port registers'
  leaves, but their link to the hold buffers of release 1.4 was not
  separated from the tree's latency, which grew by 68 ps at SS.
* The placed comparison by class was read after the first routes, not
  before them.
* The reserve of 0.05 for detailed routing is the derivative's own, and the
  release's 0.10 did not close at five lanes in this outline.
