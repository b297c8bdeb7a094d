Low-power implementation
========================

Release 1.3 lays out release 1.1's RTL again at 889 ps, in release 1.0's
outline and with its pins, to cut the standard-cell power on the sustained
workload at TT from 21.954 mW to at most 19.7 mW (see the specification's
section Low-power implementation). Every run below used eight threads but
run 23, which used seven and gave the same DEF as run 22. Each
was judged by sign-off's power check alone (``signoff run CONFIG --only
power`` on its finished DEF, with a copy of ``signoff/bael_npu_low_power.toml``
whose files point at the run's folder), and split by
``scripts/power_split.py``. Runs 1 to 8 and 10 to 15 were trials with a
settings file in ``build/`` that sources the committed settings of the time
and sets what the table names; runs 9, 16 and 24 are the committed settings
built by ``make low-power-finish``. Runs 21 to 23 tried the clock gates from
synthesis before the specification's plan named them (commit ee28820), and
run 24 is the committed layout that followed the plan. The flow's figures
are those of its finish stage (extracted wires, both corners).

Runs
----

.. list-table:: Standard-cell power by run, TT (mW)
   :header-rows: 1

   * - Run
     - Settings over the release's
     - Cells
     - Clock tree
     - Registers
     - Hold
     - Repair
     - Logic
     - Standard cells
   * - Release 1.1
     - (the release)
     - 50,141
     - 4.932
     - 12.744
     - 0.102
     - 0.722
     - 3.447
     - 21.954
   * - 1
     - RVT tree buffers, sink slew bound 80 ps at SS, 15 ps setup margin,
       stream hold margin
     - 51,827
     - 5.646
     - 12.775
     - 0.142
     - 0.684
     - 3.503
     - 22.756
   * - 2
     - run 1 and power recovery after setup repair at 30 ps margin (taken
       back by the repair)
     - 52,035
     - 5.649
     - 12.773
     - 0.139
     - 0.682
     - 3.502
     - 22.751
   * - 3
     - run 1 with the leaves aimed at 64 ps at SS, and power recovery at
       20 ps margin
     - 53,785
     - 4.583
     - 12.753
     - 0.240
     - 0.719
     - 3.473
     - 21.774
   * - 4
     - run 3 without power recovery
     - 53,742
     - 4.579
     - 12.735
     - 0.240
     - 0.686
     - 3.499
     - 21.745
   * - 5
     - run 4 with the release's LVT tree buffers, leaves aimed at 48 ps
     - 50,738
     - 4.793
     - 12.756
     - 0.133
     - 0.694
     - 3.500
     - 21.883
   * - 6
     - run 3 and placement priced by power (1% of power worth 1% of area)
     - 52,329
     - 4.207
     - 12.730
     - 0.191
     - 0.706
     - 3.518
     - 21.359
   * - 7
     - run 6 with power worth 3% and period 6% of area
     - 51,990
     - 4.328
     - 12.840
     - 0.143
     - 0.732
     - 3.528
     - 21.577
   * - 8
     - run 6 and placement density 0.70
     - 51,565
     - 4.197
     - 12.765
     - 0.190
     - 0.641
     - 3.430
     - 21.230
   * - 9
     - run 8 without power recovery (committed at the time)
     - 51,534
     - 4.194
     - 12.745
     - 0.191
     - 0.621
     - 3.463
     - 21.220
   * - 10
     - run 9 and setup slack beyond the margin spent on area and power
     - 51,082
     - 4.217
     - 12.751
     - 0.192
     - 0.626
     - 3.461
     - 21.260
   * - 11
     - run 9 and leaf clusters of up to 64 registers within 60 um
     - 52,339
     - 4.156
     - 12.730
     - 0.195
     - 0.607
     - 3.442
     - 21.135
   * - 12
     - run 9 with placement density 0.80
     - 50,522
     - 4.187
     - 12.748
     - 0.111
     - 0.582
     - 3.334
     - 20.968
   * - 13
     - run 9 with placement density 0.85
     - 51,598
     - 4.135
     - 12.727
     - 0.185
     - 0.560
     - 3.333
     - 20.947
   * - 14
     - run 9 with placement density 0.90
     - global route overflowed on 2 gcell edges; the stage stopped
     -
     -
     -
     -
     -
     -
   * - 15
     - run 12 and the MAC array's region sized for 60% of its cells' area
     - 50,515
     - 4.197
     - 12.748
     - 0.131
     - 0.636
     - 3.235
     - 20.953
   * - 16
     - run 12 and leaf clusters of up to 64 registers within 60 um
       (committed at the time, ``make low-power-finish``); sign-off's
       electrical check failed on four pins of one net
     - 50,943
     -
     -
     -
     -
     -
     - 20.915 (instance table; the run was stopped after its power check)
   * - 17
     - run 16 with the leaves aimed at 77 ps at SS within a bound of 95 ps;
       clock slew at TT 50.6 ps
     - 50,523
     - 3.873
     - 12.748
     - 0.201
     - 0.587
     - 3.334
     - 20.749
   * - 18
     - run 16 with the leaves aimed at 100 ps within 125 ps; clock slew at
       TT 51.3 ps
     - 50,023
     - 3.902
     - 12.731
     - 0.132
     - 0.588
     - 3.327
     - 20.686
   * - 19
     - run 16 with the leaves aimed at 120 ps within 150 ps; clock slew at
       TT 59.0 ps
     - 50,827
     -
     -
     -
     -
     -
     - 20.829
   * - 20
     - run 18 and every repair of limits with 10% of the slew limit in hand
       (``flow/settings_low_power.tcl`` at commit 168e428), the
       implementation's layout
     - 51,176
     - 3.933
     - 12.732
     - 0.185
     - 0.588
     - 3.319
     - 20.763
   * - 21
     - run 20 and clock gates from synthesis over the 2,289 registers that
       load by an enable outside the RTL's gates (92 gates of 4 to 32
       bits); global route overflowed by a track on 4 gcell edges after the
       route stage's repair; the stage stopped
     -
     -
     -
     -
     -
     -
     -
   * - 22
     - run 21 with placement density 0.76
     - 47,309
     - 4.006
     - 10.064
     - 0.295
     - 0.537
     - 3.372
     - 18.369
   * - 23
     - run 22 and the macro spine set back where the macros lead by over
       70 ps at FF; the lead was 54.0 ps, so the setting never acted
     - 47,309
     - 4.006
     - 10.064
     - 0.295
     - 0.537
     - 3.372
     - 18.369
   * - 24
     - run 22's settings committed (commit 1edb94d, ``make
       low-power-finish``); the same finished DEF as run 22, the layout of
       release 1.3
     - 47,309
     - 4.006
     - 10.064
     - 0.295
     - 0.537
     - 3.372
     - 18.369

The clock-tree column holds the tree's buffers, the macro spine and
branches, and the root delays. The clock gates (0.006 mW up to run 20,
0.096 mW from run 22) make up the difference between the columns and the
total. Run 20 was the best layout without clock gates from synthesis. Its
sign-off run passed every check but the power goal (27 passed; failed:
goals; not applicable: frozen, antenna, rebuilt, levels, faults)::

    fail cell_power_mw: 20.763 (at most 19.7)
    figures: ... power_mw=72.468 period_ns=0.889 setup_slack_ns=0.04499 hold_slack_ns=0.012143 ... cell_power_mw=20.763

Three layouts of different kinds missed 19.7 mW, and a fourth met it:

- The clock tree alone (runs 1 to 5): RVT buffers and leaves aimed at a
  slower slew took the tree from 4.93 to 4.58 mW (run 4), but the slower
  edges cost setup repair and 3,000 more hold buffers, 21.75 mW in all.
  With RVT buffers and only the bound on the sink slew raised (run 1) the
  leaves kept the libraries' aim of 37.5 ps and drove 18 registers each
  instead of 46, and the tree rose to 5.65 mW. The release's LVT buffers
  with leaves at 48 ps (run 5) gave 21.88 mW.
- Placement priced by power (runs 6 to 11): with 1% of power worth 1% of
  area, placement lines registers up along their clock, and the clock wire
  fell from 17.1 to 14.2 mm at the tree stage, the tree to 4.21 mW and the
  cells to 21.36 mW (run 6). Density 0.70 gave 21.22 mW (run 9). A higher
  weight of power (run 7) cost more than it saved.
- Denser placement and slower leaves (runs 12 to 20): density 0.80 took the
  data wires' switching down (logic 3.33, repair 0.58 mW), and leaves aimed
  at 100 ps took the tree to 3.90 mW (run 18, 20.69 mW). Density 0.90
  overflowed global routing, and 0.85 gave the same as 0.80.
- Clock gates from synthesis (runs 21 to 24): the registers that load by
  an enable outside the RTL's own gates got 92 gates, and the registers
  fell from 12.73 to 10.06 mW. At density 0.80 the smaller netlist
  overflowed global routing by a track in the fetch unit beside the macro
  spine (run 21); at 0.76 the cells took 18.369 mW (runs 22 and 24), 1.33 mW
  under the goal.

Run 24's sign-off run passed (``signoff run signoff/bael_npu_low_power.toml
--record`` at commit 1edb94d, with the pending row removed)::

    SIGNOFF PASS bael_npu_low_power: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=70.073 period_ns=0.889 setup_slack_ns=0.053367 hold_slack_ns=0.01058 ... cell_power_mw=18.369

Layout
------

.. image:: low_power_layout.png
   :alt: Floorplan of run 24's finished layout

``low_power_layout.png`` is run 24's finished layout, generated by
``scripts/floorplan_picture.py`` as for release 1.0's picture (``make
build/bael_npu_low_power/flow/layout.png FLOW_DIR=build/bael_npu_low_power/flow
FINAL=build/bael_npu_low_power/flow/9_finish PLACED=build/bael_npu_low_power/flow/6_detail_place``,
then copied here), so do not edit it by hand. At density 0.76 the units
pack between the macro columns around the MAC array's region, which the
array fills, and leave the channel's north and south ends emptier than in
release 1.0's picture.

Split before and after
----------------------

Standard-cell power on the sustained workload at TT in mW, from
``scripts/power_split.py`` on release 1.1's sign-off power run and on run
24's sign-off run. The groups of sign-off's report are clock 4.940 and
4.101, sequential 12.744 and 10.064, combinational 4.270 and 4.205.

.. list-table:: By role
   :header-rows: 1

   * - Role
     - Release 1.1 cells
     - Run 24 cells
     - Release 1.1 internal / switching
     - Run 24 internal / switching
     - Release 1.1
     - Run 24
     - Change
   * - Clock tree buffers, spine and branches
     - 375
     - 384
     - 1.582 / 3.296
     - 1.395 / 2.585
     - 4.879
     - 3.981
     - -0.898
   * - Root delays
     - 3
     - 1
     - 0.038 / 0.015
     - 0.013 / 0.012
     - 0.053
     - 0.025
     - -0.028
   * - Clock gates
     - 9
     - 101
     - 0.006 / 0.001
     - 0.066 / 0.029
     - 0.007
     - 0.096
     - +0.089
   * - Registers
     - 11,440
     - 11,440
     - 11.567 / 1.172
     - 8.825 / 1.232
     - 12.744
     - 10.064
     - -2.680
   * - Hold buffers
     - 2,385
     - 3,308
     - 0.076 / 0.025
     - 0.225 / 0.069
     - 0.102
     - 0.295
     - +0.193
   * - Repair and port buffers
     - 3,840
     - 2,806
     - 0.079 / 0.630
     - 0.049 / 0.474
     - 0.722
     - 0.537
     - -0.185
   * - Logic
     - 32,089
     - 29,269
     - 1.223 / 2.214
     - 1.236 / 2.124
     - 3.447
     - 3.372
     - -0.075
   * - Standard cells
     - 50,141
     - 47,309
     - 14.572 / 7.352
     - 11.809 / 6.526
     - 21.954
     - 18.369
     - -3.585

The cells leak 0.030 and 0.034 mW. Sign-off's leakage figure (1.190 and
1.195 mW) is almost all the macros'. The logic lost 2,820 cells, mostly
the enable multiplexers that the gates replace.

.. list-table:: By unit (all roles)
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Run 24
     - Change
   * - ``u_mac_array``
     - 13.817
     - 13.748
     - -0.069
   * - ``u_fetch``
     - 3.507
     - 1.700
     - -1.807
   * - ``u_writeback``
     - 1.612
     - 0.585
     - -1.027
   * - ``u_requant``
     - 1.464
     - 1.144
     - -0.320
   * - ``u_axis_in``
     - 0.394
     - 0.366
     - -0.028
   * - ``u_axis_out``
     - 0.386
     - 0.151
     - -0.235
   * - Other units, macro branches and ports
     - 0.774
     - 0.675
     - -0.099

Each measure's saving
---------------------

Differences of the standard-cell power between runs that differ in one
setting, in mW.

.. list-table::
   :header-rows: 1

   * - Measure
     - Runs compared
     - Saving
   * - RVT tree, leaves aimed at 64 ps
     - release 1.1 and run 4
     - 0.21 (tree 0.35, less 0.14 of hold buffers)
   * - Power recovery after setup repair
     - run 4 and run 3
     - none (-0.03)
   * - Placement priced by power at a weight of 1
     - run 3 and run 6
     - 0.42
   * - Placement density 0.70, then 0.80
     - runs 6 and 8, runs 9 and 12
     - 0.13, then 0.25
   * - Setup slack spent on area and power
     - run 9 and run 10
     - none (-0.04)
   * - Leaf clusters of up to 64 within 60 um
     - run 9 and run 11
     - 0.09
   * - The MAC array's region at 60%
     - run 12 and run 15
     - 0.02
   * - Leaves aimed at 100 ps instead of 64 ps
     - run 16 and run 18
     - 0.23
   * - 10% slew margin in every repair of limits
     - run 18 and run 20
     - -0.08 (a cost)
   * - Clock gates from synthesis, with density 0.76 in place of 0.80
     - run 20 and run 24
     - 2.39 (gated registers 2.76, less 0.58 in the MAC array at the lower
       density, 0.11 of hold buffers, 0.09 of gates and 0.07 of clock tree)

The budget in the specification expected 1.35 mW from the layout alone,
and the layout gave 1.19 mW. With the clock gates from synthesis it
expected 3.35 mW, and the layout gave 3.59 mW. The 2,289 gated registers
took 3.054 mW in run 20 and take 0.293 mW in run 24: the write-back queue
fell from 0.707 to 0.005 mW and the fetch unit's read registers from 0.670
to 0.103 mW, while the weight read register, which loads in most cycles,
stays at 0.133 mW. Threshold swaps were not tried: the cells leak 0.03 mW
in all.

Setup by class
--------------

Worst setup slack at SS in the functional mode in ps, from
``make timing-paths`` on run 24's sign-off run (``SIGNOFF_DIR`` set to it),
which reproduces sign-off's worst slack to 0.1 ps. Release 1.1's column is
its sign-off run's, as in the 1.25 GHz grade's record, and run 20's is from
the same report on its own sign-off run. Every class keeps the 15 ps that
the plan asks for.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.1
     - Run 20
     - Run 24
     - Worst endpoint, run 24
   * - Input stream in (``s_axis_t*``)
     - +81.2
     - +50.8
     - +53.4
     - ``u_axis_in.entry[1][47]``
   * - Output stream in (``m_axis_tready``)
     - +63.9
     - +57.0
     - +54.1
     - ``u_axis_out.port_flags[1]``
   * - Other core registers
     - +116.3
     - +53.1
     - +77.1
     - ``u_sched.issue_pixel[5]``
   * - MAC product sums
     - +86.3
     - +54.6
     - +86.9
     - ``...g_channel[5].u_mac.product_q[15]``
   * - Requantizer, before the last stage
     - +87.0
     - +45.0
     - +97.6
     - ``u_requant.high_3[25]``
   * - Clock-gate enables
     - +150.8
     - +76.5
     - +105.4
     - ``u_axis_out.clockgate$_4/ENA``
   * - Requantizer, last stage
     - +82.4
     - +74.8
     - +137.4
     - ``u_requant.result_pixel[61]``
   * - Output stream out
     - +134.6
     - +166.0
     - +162.8
     - ``m_axis_tvalid``
   * - Macro input pins
     - +155.9
     - +117.4
     - +170.1
     - ``u_rc1_0.u_macro/wd_in[9]``
   * - Accumulator loop
     - +195.0
     - +233.4
     - +179.6
     - ``...u_mac.accumulator_sum[14]``

The power-priced placement and repair spend the slack that release 1.1
kept in most classes, and the repairs' 15 ps margin holds each class above
it. The gates' enables come from the stream ports in the output unit, and
their worst path starts at ``m_axis_tready`` (+105.4 ps). Shift mode keeps
+614.5 ps at SS. The clock-tree stage's setup repair took run 24 from
-119.5 ps before repair at SS to +24.4 ps after (run 20: -152.6 and
+41.6 ps).

Hold by class
-------------

Worst hold slack at FF in the functional mode in ps, from the same
sessions. Release 1.1's column is as in the 1.25 GHz grade's record.

.. list-table::
   :header-rows: 1

   * - Class
     - Allowance
     - Release 1.1
     - Run 20
     - Run 24
   * - Register to register, core_clk
     - 6
     - 16.7
     - 18.0
     - 13.6
   * - Register to register, apb_clk
     - 6
     - 51.4
     - 50.5
     - 51.5
   * - Input stream in (``s_axis_t*``)
     - 17
     - 23.7
     - 23.9
     - 39.9
   * - Output stream in (``m_axis_tready``)
     - 17
     - 37.7
     - 29.2
     - 31.9
   * - APB in
     - 17
     - 38.7
     - 27.9
     - 36.7
   * - Macro input pins
     - 6
     - 23.5
     - 30.6
     - 32.7
   * - Scan shift, flop to flop
     - 6
     - 9.9
     - 12.1
     - 10.6
   * - Synchronizer stages
     - 6
     - 11.4
     - 19.1
     - 14.7
   * - Output stream out
     -
     - 63.9
     - 58.8
     - 65.0
   * - APB out
     -
     - 69.4
     - 76.2
     - 80.8
   * - Clock-gate enables
     - 6
     - 128.6
     - 160.0
     - 42.9

Every class keeps its allowance. The input stream, which release 1.2's
fresh layout left at 18.1 ps, keeps 39.9 ps under the 25 ps port margin of
the routed repair, which the implementation extends to ``s_axis_t*`` and
``m_axis_tready``. The new gates' enables have 42.9 ps, from
``m_axis_tready`` to ``u_axis_out.clockgate$_3/ENA``. The thinnest path is
a direct scan link in the MAC array::

    u_mac_array.g_lane[1].g_channel[1].u_mac.carry_q[0]/QN to u_mac_array.g_lane[0].g_channel[4].u_mac.product_q[8]/SI, 10.6 ps

The registers behind the new gates see their clock a gate's delay later
than their neighbours, and the layout took 3,308 hold buffers against
release 1.1's 2,385; they take 0.30 mW.

Threshold voltages, loop and clock tree
---------------------------------------

The Vt share check on run 24's finished layout (``make low-power-checks``)
counts 3.40% SLVT cells (1,608 of 47,309), against release 1.1's 2.53% and
run 20's 1.53%: 647 of the 6,541 cells outside the units, which the flow
added, and at most 4.0% in every unit. The accumulator loop keeps
+161.0 ps in the functional mode and +9,272.0 ps in shift mode in the
project's loop check, with no SLVT cell on it, and +179.6 ps in sign-off's
class table.

In the clock-tree stage's log, run 24's register tree has 322 leaf
buffers, a latency of 302.4 to 321.9 ps at SS, 19.5 ps of skew, at most
78.7 ps of slew at a register and 14,259 um of wire (run 20: 293 leaves,
343.8 to 364.1 ps, 20.2 ps, 80.8 ps and 11,402 um). The 92 new gates stand
at the tree's leaves, where the tree builder placed their clock pins at
the leaf buffers' arrival and balanced the other registers against the
gate's delay. The shorter tree left the macros 39.1 ps ahead of the
registers at FF, so the stage added one root delay (54.0 ps after it, 52.6
ps at finish, at least 45 ps asked). In run 21, at density 0.80, the same
gates stood behind a tree of 440.5 to 460.7 ps, and the macros led by
113.5 ps at FF. Sign-off reads 51.7 ps of clock slew at TT (at most 60;
release 1.1: 28 ps), the port registers within 7.2 ps of the mean arrival
of 332.3 ps at SS, and no port register over its bound.

Power and static drop
---------------------

Sign-off's power run of run 24 on the sustained workload at TT gives
70.073 mW: 51.704 mW of macro power (the macros' own Liberty and the
specification's estimate) and 18.369 mW of standard cells. The static drop
is 2.14% on VDD (15.0 mV) and 2.26% on VSS (15.8 mV), both at ``u_cc``, as
for release 1.1. These figures are estimates, because the macros have
typical-only views.

Clock gates from synthesis
--------------------------

Up to run 20 the registers took 12.73 of the 20.76 mW, and that part did
not move: 7,516 registers take over 1 uW each, about 1.3 uW of it from the
clock alone where the data hold. Of the ungated registers, 2,289 load by
an enable that the RTL already writes (the write-back queue, the fetch
unit's read, cache read, weight read and memory registers, the output
skid and port registers, the requantizer's queue and result registers, and
small sets in the scheduler and the input stream). Synthesis turns each
such enable into an ICG for 4 to 32 of its bits, in place of the enable
multiplexers, and the RTL does not change. The equivalence proof takes
the gates as enables (eqcheck's key ``clock_gates: as_enables``, which the
synthesis hints ask for), and both it and sign-off's RTL check pass.

The new gates keep the clocking that the specification describes:

- Their test enable is ``scan_en``: synthesis ties it low, and the scan
  swap stage connects it, so every register shifts. The scan shift check
  flushed all eight chains of run 24 with no mismatch.
- The MAC array gets none, so the accumulators hold by their enable on
  one clock branch with the loop.
- No register behind an RTL gate gets a second one, and the APB side and
  the configuration registers, whose registers cross between the clocks,
  keep their enables.
- A register with a synchronous reset loads in reset, so its gate opens in
  reset. The reset-unknowns check passed on run 24's netlist.

The RTL step that remains is a clock gate behind the ``npu_clock_gate``
wrapper over the MACs' bias registers, which load in every cycle and hold
their value in nearly all of them (736 registers, 0.95 mW in run 20).

With the smaller netlist, release 1.0's outline is filled to 52.1% at the
floorplan instead of 53%. The outline stays release 1.0's, as the
implementation requires, and the floorplan check holds the outline to the
53% of release 1.0's floorplan that sized it (52.9%) and prints release
1.3's own share as not held.

Released layouts
----------------

Before any shared stage script changed, release 1.0, 1.1 and 1.2 were
rebuilt from the unchanged scripts at commit 309e0b8, and release 1.2's
finished DEF had SHA-256 55ba9c60d75214bf…3599f54eb, whose prefix its run
record gives. ``make release-defs-check`` now holds that full hash beside
those of release 1.0 and 1.1, and was seen to fail once, with release 1.2's
recorded hash altered in its last digit on the command line::

    release-defs-check: release 1.2 build/bael_npu_1250mhz/flow/9_finish.def has SHA-256 55ba9c60...3599f54eb, recorded 55ba9c60...3599f54ea
    make: *** [Makefile:590: release-defs-check] Error 1

The implementation changed shared stage scripts (the settings' clock-tree
buffers and bounds, the leaf slew aim, cluster size and span, the placement
prices, the margin under the slew limits, and the name of the settings
file's variable), each of which does nothing unless a new implementation's
settings ask for it. The three released layouts were rebuilt after the
first of these changes (commit 7859336) and after the last (commit 168e428),
and ``make release-defs-check`` found their recorded SHA-256 each time
(76e4028a, a9234675, 55ba9c60).

The clock gates from synthesis changed two more shared scripts: the
synthesis script gates only where the low-power implementation's make
call sets ``CLOCK_GATING``, and the scan swap stage moves only test enables
that a tie cell drives, which no released netlist has. After those changes
(commit 1edb94d) the released synthesis and scan swap stages ran again,
gave the same netlists and DEFs, and ``make release-defs-check`` found the
three recorded SHA-256.

Clean sign-off
--------------

In a clean checkout of commit 1098ae9 beside the project, with ``build/``
an empty link, ``make signoff`` took 57 min 31 s at eight threads (later
commits change only documents). It rebuilt the three released layouts to
their recorded SHA-256, built the low-power layout to the same finished DEF
as run 24 (SHA-256 bd077b056b018d1a…), and ended with::

    SIGNOFF PASS bael_npu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_symmetric_saturation: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks passed on all four layouts (``check: all passed``),
with release 1.3's own starting utilization printed as not held (52.1%)
and the outline's passed (52.9%). ``signoff run
signoff/bael_npu_low_power.toml --release`` on that build passed in
10 min 17 s::

    SIGNOFF PASS bael_npu_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Earlier, in a clean checkout of commit 1a73bc3 beside the project, with ``build/``
an empty link, ``make signoff`` took 73 min 13 s at eight threads. It
rebuilt the three released layouts to their recorded SHA-256, built the
low-power layout to the same finished DEF as run 20 (SHA-256
e96d254aea1faec3…), and ended with::

    SIGNOFF PASS bael_npu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_symmetric_saturation: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN bael_npu_low_power (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults

The project's checks passed on all four layouts (``check: all passed``).
``signoff run signoff/bael_npu_low_power.toml --release`` on that build
failed, as it had to while the power goal was open::

    fail cell_power_mw: 20.763 (at most 19.7) [open: ...]
    SIGNOFF FAIL bael_npu_low_power (not signed off): 28 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels, faults


Stock DRC markers
-----------------

Sign-off's DRC check runs the stock deck on 70 of the die's 350 windows and
passes the markers of the 15 rules that stock blocks break too. Release 1.3
has 54,534 such markers against release 1.0's 48,042.
``scripts/drc_markers.py`` attributes each marker to the cell under its
centre. It was run on the clean sign-off runs at commit 1098ae9, with the
windows found from the deck's window files::

    python3 scripts/drc_markers.py --markers RELEASE_1_3/drc/violations.txt --def build/bael_npu_low_power/flow/9_finish.def \
      --compare RELEASE_1_0/drc/violations.txt build/flow/9_finish.def --window-gds

.. list-table:: Stock markers by rule
   :header-rows: 1

   * - Rule
     - Release 1.0
     - Release 1.3
     - Cells under most of them
   * - V5.M6.AUX.2, V4.M5.AUX.2, V7.M8.AUX.2, V6.M7.AUX.2, V2.M3.AUX.2
     - 35,148
     - 37,942
     - Power-grid vias over every cell, a third of them over SDFHx1
   * - M1.S.2
     - 5,484
     - 6,960
     - SDFHx1 and SDFHx2 (98%)
   * - LIG.S.4-5
     - 5,268
     - 6,544
     - SDFHx1 and SDFHx2 (99%)
   * - M4.S.5, M5.S.5, M4.S.3, M4.S.4
     - 1,563
     - 2,384
     - SDFHx1, AO32x1, OA332x1 and other wide cells
   * - LIG.LISD.S.7, V0.S.1
     - 579
     - 683
     - TIEHIx1 and TIELOx1 (LVT), and ICGs
   * - GATE.S.1, V1.S.4
     - 0
     - 21
     - FILLERxp5 and DFFHQNx1 (the synchronizers)
   * - All
     - 48,042
     - 54,534
     -

Half of the difference is the sample: the two runs checked different
windows, and only 55 of their 70 windows are the same. In those 55 windows
release 1.3 has 3,558 markers more (42,358 against 38,800), all under
scan flip-flops (+4,460) and logic cells (+1,761), while fill and decap
cells hold 2,578 fewer. The grid via rules (AUX.2) count exactly the same
in the shared windows: other cells now sit under the same vias. The flop
rules M1.S.2 and LIG.S.4-5 fall on scan flip-flops alone and grow by 955
and 758 in the shared windows. Over all sampled windows the markers rose
from 1,816 to 2,427 a thousand flip-flops of the block. Release 1.3 places
its cells at a density of 0.76 against 0.60, so a window likely holds more
flip-flops, but the count of flip-flops in each window was not taken, so
that cause is not shown. A marker centre
on the shared edge of two cells counts for the lower-left one, which
decides the cell of nearly every row-edge via marker (14,593).
