Runs
====

Each row is one run of the layout stages, on the four-lane netlist unless
it names the five-lane derivative. Slack is in picoseconds: WNS and TNS are
setup at ss, hold is the worst hold slack at ff (sign-off's, where the row
names a sign-off run). Overflow counts gcell edges over the adjusted capacity
after global route, DRC the markers that detailed routing left, and area the
standard cell area without fill. A run that decided something has a record of its own beside
this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `clock_tree_taps <clock_tree_taps.rst>`_
     - clock tree, failed: no tap leads ``u_tb1``
     -
     -
     -
     -
     -
     -
   * - `clock_tree_spine <clock_tree_spine.rst>`_
     - clock tree
     - 24.5
     - 0
     - 10.0
     -
     -
     -
   * - `clock_tree_region <clock_tree_region.rst>`_ (before)
     - clock tree, clock slew 163 ps at ss
     - 4.3
     - 0
     - 10.0
     -
     -
     -
   * - `clock_tree_region <clock_tree_region.rst>`_ (after)
     - clock tree
     - 26.6
     - 0
     - 10.0
     -
     -
     -
   * - `route_abutted_macros <route_abutted_macros.rst>`_
     - route, failed: 6 markers
     - 28.6
     - 0
     - 2.1
     - 80
     - 6
     -
   * - `signoff_port_buffers <signoff_port_buffers.rst>`_ (before)
     - finish; sign-off electrical failed
     - 33.6
     - 0
     - 3.0
     - not kept
     - 0
     - 8077
   * - `signoff_port_buffers <signoff_port_buffers.rst>`_ (after)
     - finish; sign-off slack, electrical and clocks passed
     - 78.5
     - 0
     - 8.2
     - 113
     - 0
     - 8104
   * - `route_layer_adjustment <route_layer_adjustment.rst>`_
     - route
     - 58.9
     - 0
     - 8.9
     - 0
     - 0
     -
   * - `first_signoff <first_signoff.rst>`_
     - finish; sign-off slack, electrical and clocks passed
     - 30.2
     - 0
     - 9.2
     - 0
     - 0
     - 8069
   * - `first_signoff <first_signoff.rst>`_ (next netlist)
     - finish; sign-off slack, electrical and clocks passed
     - 60.9
     - 0
     - 7.8
     - 0
     - 0
     - 8023
   * - `full_signoff <full_signoff.rst>`_
     - GDS; whole sign-off run, every check
     - 63.9
     - 0
     - 8.9
     - 0
     - 0
     - 8030
   * - `closure_timing <closure_timing.rst>`_ (d2a5590)
     - GDS; whole sign-off run under the outline goal
     - 63.9
     - 0
     - 8.9
     - 0
     - 0
     - 8030
   * - `eco_stage <eco_stage.rst>`_, `closure_timing <closure_timing.rst>`_ (3e47903)
     - GDS; whole sign-off run with the input port margin
     - 64.8
     - 0
     - 9.9
     - 0
     - 0
     - 8058
   * - `release_1_0 <release_1_0.rst>`_ (7261b0f)
     - GDS; make signoff and the --release run from a clean checkout
     - 64.8
     - 0
     - 9.9
     - 0
     - 0
     - 8058
   * - `eco_symmetric_saturation <eco_symmetric_saturation.rst>`_ (uncommitted routed repair, after 0780a2f)
     - ECO GDS; whole ECO sign-off run, failed goals (134 nets rerouted), power and ir (workload name)
     - 27.7
     - 0
     - 9.9
     -
     - 0
     - 8061
   * - `eco_symmetric_saturation <eco_symmetric_saturation.rst>`_ (5ee7d9f)
     - ECO GDS; whole ECO sign-off run with --record
     - 63.9
     - 0
     - 9.9
     -
     - 0
     - 8061
   * - `release_1_1 <release_1_1.rst>`_ (5ee7d9f)
     - GDS of both releases; make signoff and the ECO's --release run from a
       clean checkout
     - 63.9
     - 0
     - 9.9
     -
     - 0
     - 8061
   * - `grade_1250mhz <grade_1250mhz.rst>`_ run 0 (trial after c2dc237)
     - 1.25 GHz grade, finish; sign-off slack, clocks, electrical and
       constraint checks at 800 ps
     - 8.4
     - 0
     - 11.2
     - 0
     - 0
     - 8154
   * - `grade_1250mhz <grade_1250mhz.rst>`_ run 1 (92ba3e3)
     - 1.25 GHz grade, GDS; whole sign-off run at 800 ps with --record
     - 24.9
     - 0
     - 8.5
     - 0
     - 0
     - 8268
   * - `grade_1250mhz <grade_1250mhz.rst>`_ run 2 (trial, not committed)
     - 1.25 GHz grade, finish; rejected on the flow's own report
     - 15.1 (flow)
     - 0
     - 10.8 (flow)
     - 0
     - 0
     - 8263
   * - `release_1_2 <release_1_2.rst>`_ (e5138ae)
     - GDS of the three releases; make signoff and the grade's --release
       run from a clean checkout
     - 24.9
     - 0
     - 8.5
     -
     - 0
     - 8268
   * - `low_power <low_power.rst>`_ runs 1 to 19 (trials)
     - low-power implementation, finish; judged by sign-off's power check
       (20.69 to 22.76 mW of standard cells), run 14 stopped at global route
     - 23.3 to 69.9 (flow)
     - 0
     - 9.6 to 13.0 (flow)
     - 0 (run 14: 2)
     - 0
     - 8039 to 8400
   * - `low_power <low_power.rst>`_ run 20 (168e428)
     - low-power implementation, GDS; whole sign-off run with --record,
       20.76 mW of standard cells against the goal of 19.7
     - 45.0
     - 0
     - 12.1
     - 0
     - 0
     - 8124
   * - `low_power <low_power.rst>`_ clean sign-off (1a73bc3)
     - GDS of the four layouts; make signoff from a clean checkout: three
       releases signed off, release 1.3 open on its power goal
     - 45.0
     - 0
     - 12.1
     -
     - 0
     - 8124
   * - `low_power <low_power.rst>`_ runs 21 to 23 (trials after 5a78687)
     - low-power implementation with clock gates from synthesis, finish;
       run 21 stopped at global route, runs 22 and 23 gave 18.37 mW of
       standard cells
     - 58.2 (flow)
     - 0
     - 10.9 (flow)
     - 0 (run 21: 4)
     - 0
     - 7794
   * - `low_power <low_power.rst>`_ run 24 (1edb94d)
     - low-power implementation, GDS; whole sign-off run with --record,
       18.37 mW of standard cells against the goal of 19.7, signed off
     - 53.4
     - 0
     - 10.6
     - 0
     - 0
     - 7801
   * - `low_power <low_power.rst>`_ clean sign-off (1098ae9)
     - GDS of the four layouts; make signoff and release 1.3's --release run
       from a clean checkout: four configurations signed off
     - 53.4
     - 0
     - 10.6
     - 0
     - 0
     - 7801

   * - `spare_cells <spare_cells.rst>`_ run 1 (db9c654)
     - finish (flow's figures); spare clock pins balanced by the tree
       builder, register mean at SS 455 ps at the tree, reach failed
     - 30.2
     - 0
     - 9.8
     - 0
     - 0
     - 8272
   * - `spare_cells <spare_cells.rst>`_ run 3 (9520a50)
     - sign-off; port skew failed at spare flops on chain ends
     - 48.6
     - 0
     - 10.6
     - 0
     - 0
     - 8050
   * - `spare_cells <spare_cells.rst>`_ run 6 (0253abd)
     - sign-off; clock slew failed at leaves loaded by the spares' wires
     - 66.7
     - 0
     - 11.0
     - 0
     - 0
     - 8188
   * - `spare_cells <spare_cells.rst>`_ run 7 (cb1c449)
     - release 1.4 with 89 spare groups, 18.74 mW of standard cells,
       signed off
     - 20.3
     - 0
     - 10.7
     - 0
     - 0
     - 8225
   * - `eco_tile_hold <eco_tile_hold.rst>`_ run 1 (d81c347)
     - finish (router's timer); ``HOLD`` flop by the registers, tile start
       missed
     - -153.9
     - -2903.9
     - 11.0
     -
     - 0
     - 8225
   * - `eco_tile_hold <eco_tile_hold.rst>`_ run 3 (1573414)
     - sign-off; port skew failed by a wire beside a clock trunk
     - 16.3
     - 0
     - 10.7
     -
     - 0
     - 8225
   * - `eco_tile_hold <eco_tile_hold.rst>`_ run 7 (6bbbf12)
     - release 1.5, the tile hold on 26 spare cells, 52 nets rerouted,
       signed off
     - 19.8
     - 0
     - 10.7
     -
     - 0
     - 8225
   * - `eco_tile_hold <eco_tile_hold.rst>`_ clean sign-off (f6b21a5)
     - GDS of the six layouts; make signoff and release 1.5's --release run
       from a clean checkout: six configurations signed off
     - 19.8
     - 0
     - 10.7
     -
     - 0
     - 8225
   * - `releases <releases.rst>`_
     - no run of its own; releases 1.0 to 1.5 with the figures of each
       release's sign-off run, and the open items and known weaknesses
     -
     -
     -
     -
     -
     -
   * - `five_lanes <five_lanes.rst>`_ run 1 (7cf4489)
     - five-lane derivative, global route failed: 14 edges over at the
       MAC array's north edge
     -
     -
     -
     - 14
     -
     -
   * - `five_lanes <five_lanes.rst>`_ run 8 (ebb496e)
     - routability-driven placement at 0.72, reserve 0.05; sign-off failed
       on static drop at the regfile, power and the record
     - 9.8
     - 0
     - 9.9
     - 0
     - 0
     - 9824
   * - `five_lanes <five_lanes.rst>`_ run 9 (831bc01)
     - M7 straps moved over the regfile; the first full pass, sign-off
       open on clock slew at TT and standard-cell power
     - 10.5
     - 0
     - 11.6
     - 0
     - 0
     - 9808
   * - `five_lanes <five_lanes.rst>`_ clean sign-off (9424490)
     - make signoff from a clean checkout: six releases signed off at their
       recorded DEFs, the derivative open on its two pending items
     - 10.5
     - 0
     - 11.6
     - 0
     - 0
     - 9808
   * - `five_lanes_closure <five_lanes_closure.rst>`_ run 10
     - both RTL patches, the hold registers and picks in the MAC array's
       region, release 1.4's density; partial sign-off passed power,
       slack, clocks and electrical
     - 45.7
     - 0
     - 12.0
     - 0
     - 0
     - 9524
   * - `five_lanes_closure <five_lanes_closure.rst>`_ run 11
     - run 10 with the release's reserve of 0.10, four threads; routed
       clean, judged at global route
     - 34.8
     - 0
     - 8.2
     - 0
     - 0
     -
   * - `five_lanes_closure <five_lanes_closure.rst>`_ run 12
     - run 10 at density 0.72, four threads; register mean 457 ps, not
       taken further
     - 20.8
     - 0
     - 7.9
     - 0
     - 0
     -
   * - `five_lanes_closure <five_lanes_closure.rst>`_ run 13
     - run 10 with the release's reserve of 0.10; sign-off failed on port
       skew (45.1 of 44.45 ps at the end of scan chain 1)
     - 34.4
     - 0
     - 10.3
     - 0
     - 0
     - 9433
   * - `five_lanes_closure <five_lanes_closure.rst>`_ run 14
     - run 13 with no gated flop at a chain's end; register mean 498 ps,
       dropped
     - 7.8
     - 0
     - 10.0
     - 0
     - 0
     - 10164
   * - `five_lanes_closure <five_lanes_closure.rst>`_ run 15 (7586f12)
     - run 10's settings again; release 1.6, signed off with ``--record``
     - 45.7
     - 0
     - 12.0
     - 0
     - 0
     - 9524

The hand-off views of the finished layout, their constraints against the
project's and the model against flat timing are recorded in
`views_model <views_model.rst>`_.

Pictures
--------

The pictures ``layout.png`` and ``layout_routed.png`` are generated from the
finished layout of release 1.0 (commit 7261b0f, finished DEF with SHA-256
76e4028a), so do not edit them by hand. ``make picture`` writes both into
``build/flow/``, and ``make record-picture`` copies them here.

``layout.png`` is drawn by ``scripts/floorplan_picture.py`` in KLayout. It
shows the die, the macros labelled by their top-level instance, the standard
cells shaded by unit and the signal pins in red. A pixel takes the colour of
the unit with the most cell area around it, and is lighter where cells cover
less than 60% of it. Fill, decap and tap cells are left out. The placement
region of the MAC array, dashed, is read from the placed layout, because the
regions are dropped before the clock tree.

``layout_routed.png`` is drawn by ``scripts/layout_picture.tcl`` in OpenROAD
and shows the routing as well. The supply straps are left out, but their
pins on M9 still show as olive stripes.
