Five-lane closure
=================

The five-lane derivative's first pass (run record *Five-lane derivative*)
ended ``SIGNOFF OPEN`` with 24.389 mW of standard-cell power against the
goal of 22.4 mW and 62.3 ps of clock slew at TT against 60. This record
covers its closure as release 1.6: the energy measured by net group, two RTL
patches, the MAC array's region, the clock tree, the sign-off runs and the
project's checks. The outline, 101.520 x 355.320 um, is the first pass's.

Runs are numbered on from the first pass. Each is ``make five-lanes-finish``
at eight threads unless stated. Runs 10 to 12 ran on the working tree before
its files were committed, with the RTL of 735a7fd and the region of 6fe1709,
and runs 13 to 15 on 6fe1709's settings with the change named.
Slack is in ps, setup at SS and hold at FF, from the flow's own timer unless
a sign-off run is named.

Where the energy went
---------------------

``scripts/power_nets.py`` splits a sign-off run's switching power by the
group of nets that each driver feeds, and ``scripts/net_dump.tcl`` gives
each net's routed length (``make five-lanes-energy``). It was run on the
first pass's ``--release`` run and on release 1.5's sign-off run before
anything was changed. Energy is the power times the run's workload
(139,921 ns at five lanes, 167,592 ns for release 1.5).

.. list-table:: Switching energy by net group (nJ), with the routed length in mm
   :header-rows: 1

   * - Net group
     - Release 1.5
     - First pass
     - Release 1.6
   * - Clock nets
     - 460.2 (17.1)
     - 460.1 (20.6)
     - 420.8 (21.3)
   * - MAC array's logic
     - 294.6 (69.9)
     - 447.1 (160.6)
     - 214.7 (44.9)
   * - Repair and port buffers
     - 79.7 (105.3)
     - 126.3 (166.2)
     - 100.5 (165.4)
   * - MAC product pipeline
     - 74.1 (18.9)
     - 77.7 (28.7)
     - 62.4 (16.4)
   * - Carry-save sums (accumulator outputs)
     - 60.7 (4.7)
     - 71.8 (8.4)
     - 59.9 (5.6)
   * - Requantizer's logic, the lane picks in release 1.6
     - 38.9 (24.7)
     - 37.6 (31.5)
     - 53.6 (33.0)
   * - Weight broadcast
     - 47.1 (5.0)
     - 50.2 (7.0)
     - 48.2 (6.0)
   * - Hold buffers
     - 18.9 (6.9)
     - 25.5 (10.6)
     - 19.8 (7.3)
   * - Held sums (hold registers to the select)
     - 0.7 (7.7)
     - 0.8 (11.5)
     - 0.8 (13.4)
   * - All nets, macros included
     - 1,130.3 (513.5)
     - 1,372.0 (722.2)
     - 1,042.9 (585.2)

The release 1.6 column is ``make five-lanes-energy`` on the record run of
run 15, and the first two columns were measured before run 10.

The MAC array's logic spent 0.568 pJ a lane-cycle against release 1.5's
0.391 pJ. Its nets were 1.8 times as long per lane for the same count, and
the placed layouts showed why: the mean bounding box of a MAC-array logic net
was 8.5 um, against 4.6 um in release 1.4's placement. The routability-driven
placement that the first pass needed spread the array's logic over its whole
region (3,856 um2 of cells in 8,570 um2) instead of packing it at the
density of 0.72. The carry-save sums, which change in nearly every cycle,
were shorter than the held sums but still ran to the requantizer's hold
registers north of the region.

The MAC array's 920 bias registers took 1.195 mW (167.1 nJ), nearly all the
internal power of their clock pins, because they load in every cycle and have
no enable. Leakage is 0.083 mW of the standard cells' 24.389, so the SLVT
share (5.97% against 2.80%) costs under 0.05 mW and was left alone.

Savings budget
--------------

The goal allows 22.4 mW x 139,921 ns = 3,134.2 nJ, and the first pass spent
3,412.5, so at least 278.3 nJ had to go. The budget kept a reserve of 35 nJ
(0.25 mW, as the low-power implementation did). Its estimates were made from
the tables above before run 10.

.. list-table:: Savings budget and result (nJ)
   :header-rows: 1

   * - Measure
     - Group
     - First pass
     - Estimate
     - Release 1.6
     - Saved
   * - Each lane's hold registers and channel pick in the MAC array's region,
       so that release 1.4's density without the routability-driven pass
       routes
     - MAC array's logic nets
     - 447.1
     - -140
     - 214.7
     - -232.4
   * - Clock gates over the bias registers (``bias_clock_gates.patch``)
     - Bias registers and their gates
     - 167.1
     - -150
     - 2.6
     - -164.5
   * - Shorter wires for the repair buffers
     - Repair and port buffer nets
     - 126.3
     - -30
     - 100.5
     - -25.8
   * - Fewer hold buffers
     - Hold buffers, cells and nets
     - 105.6
     - -30
     - 81.6
     - -24.0
   * - Hold registers beside their accumulators
     - Carry-save sums
     - 71.8
     - -10
     - 59.9
     - -11.9
   * - Total over the block, the rest included
     -
     - 3,412.5
     - -360
     - 2,894.7
     - -517.8

The clock nets gave 39.3 nJ more, since the bias registers' leaves now switch
once a group. The release's 2,894.7 nJ leaves 239.5 nJ (1.71 mW) under the
goal, the reserve included.

RTL changes
-----------

Both are patches after ``eco/five_lanes/rtl.patch``, with the power report
and the global routes as their reasons. The port behaviour and the register
map are release 1.5's.

- ``bias_clock_gates.patch`` puts one ``npu_clock_gate`` over each lane's
  184 bias registers, opened by the lane's ``first_5`` and in reset. The
  accumulator reads a bias register only in the cycle after ``first_5``, so
  the registers hold what the ungated ones would at every load. The
  accumulators, their valid and first copies and every other MAC register
  keep the ungated clock. ``make five-lanes-bias-gate-proof`` proves the
  array equal to the first pass's by k-induction with ``scan_en`` at 0 (49 s)
  and refutes a gate that opens one cycle late.
- ``lane_select.patch`` picks the step's channel within each lane
  (``g_pick[lane].channel_pick``, kept as nets) before the lane select. The
  first pass's netlist had mixed the lanes at the first level of its select,
  so all 1,920 held sums crossed to the requantizer. ``make
  five-lanes-lane-select-proof`` proves the requantizer equal to the first
  pass's (63 s) and refutes a lane select that reads the channel.

On the patched sources the bench passed with ``FIGURE tile_cycles 7488``,
the mutants kept 29 of 30 and 19 of 20 (the first pass's two survivors, and
the bias gate's ``~rst_n`` stuck at 0 proved equivalent by sign-off), and
``make five-lanes-hold-proof`` passed. Synthesis gave 46,679 cells and
12,945 registers (first pass 46,963 and 12,945).

Runs
----

.. list-table:: Runs of the closure
   :header-rows: 1
   :widths: 6 10 34 50

   * - Run
     - Commit
     - Change
     - Result
   * - 10
     - 6fe1709
     - Both RTL patches, the hold registers and picks in the MAC array's
       region, density 0.76 without routability-driven placement, reserve
       0.05
     - Region 4,991 um2 of cells at 45% (first pass 3,856). 240 nets
       cross to the lane select. Global route closed with 0 edges over
       (6, then 1, then 0 in the extra rounds), routed with 0 markers.
       Register mean 352.6 ps at SS, lead 110.0 ps. Sign-off of power,
       goals, slack, clocks and electrical (``build/signoff-fl-trial``):
       20.688 mW, setup +45.7, hold +12.0, clock slew 51.6 ps, port skew
       41.8 ps.
   * - 11
     - 6fe1709
     - Run 10 with the release's reserve of 0.10, four threads
     - The same tree. Global route closed with 0 edges over, routed with
       0 markers, +34.8 setup after detailed routing.
   * - 12
     - 6fe1709
     - Run 10 at density 0.72, four threads
     - Register mean 457.4 ps, lead 201.2 ps, 3.4% more wire (718 mm
       against 695), +20.8 setup after detailed routing. Not taken further.
   * - 13
     - 6fe1709
     - Run 10 with the reserve of 0.10
     - Sign-off failed only on port skew: ``u_fetch.read_q[3][4]``, the
       register that ends scan chain 1 (a port register of
       ``scan_out[1]``), behind a clock gate and a BUFx24 over 73 um, came
       45.1 ps after the mean (limit 44.45).
   * - 14
     - 6fe1709
     - Run 13 with no flop behind a clock gate at a chain's end
     - The new chain order moved the placement, and the register tree's
       mean rose to 498.3 ps (lead 242.0 ps). Setup after the tree was
       -44.0, and the views' port timing read -11.1 ps. Dropped.
   * - 15
     - 6fe1709
     - Run 10's settings again, with the reserve of 0.05 stated
     - The same finished DEF as run 10 (211bda39…). Released as 1.6.

Runs 10 to 12 were judged at global route and on the placed classes. Run 11
showed that the reserve of 0.05 is no longer needed for the routes, and run
12 that density 0.72 makes the tree deeper and the wires longer. Run 13's
sign-off then showed the 0.05 reserve keeping the chain's end register inside
the port skew limit, so the derivative keeps it.

Placement
---------

The region of the MAC array holds 24,091 cells by name and 4,732 by their
loads, 4,991.3 um2 at 45%, from y 84.24 to 271.08 um across the channel
(21.040 to 80.480 um). That is 1,136 um2 of cells more than the first pass's
region, 29%, of which the hold registers and the picks are most.

.. list-table:: MAC array's logic nets in the placed layouts (``6_detail_place``)
   :header-rows: 1

   * - Placement
     - Nets
     - Bounding boxes, mm
     - Mean box, um
     - Region, um2 of cells in um2
   * - Release 1.4, density 0.76
     - 14,949
     - 68.8
     - 4.60
     - 3,087 in 6,872
   * - First pass, 0.72 and routability-driven
     - 18,522
     - 156.6
     - 8.46
     - 3,856 in 8,570
   * - Release 1.6, 0.76
     - 18,395
     - 43.7
     - 2.38
     - 4,991 in 11,106

The carry-save sums' mean box is 2.8 um (first pass 4.2). In release 1.4
the array filled the north part of its region at the density of 0.76, and
in the first pass the routability-driven pass spread it evenly over all of
its region. Release 1.6 fills the region at 0.76 with the hold registers
and picks among the MACs.

``make five-lanes-placed-classes`` on run 10's placement (the same as run
15's) against release 1.4's, with ideal clocks. It was read after run 10 had
been routed and before runs 13 to 15.

.. list-table:: Placed classes that lost more than 5% of the period
   :header-rows: 1

   * - Class
     - Release 1.4
     - Derivative
     - Cause
   * - Macro outputs
     - 286.5
     - 86.1
     - ``u_rc1_1``, at the north end, to ``u_fetch.cache_read_data``
       south of the taller MAC region: 216.9 ps of wire. The macro lead
       gives it back after the tree, and sign-off keeps +348.8.
   * - Accumulator loop
     - 256.2
     - 192.5
     - Four buffers on ``valid_6`` where release 1.4 had two. The check
       keeps +192.3 at SS.
   * - Scan shift
     - 590.4
     - 451.1
     - A chain link across lanes. Shift mode keeps over 9 ns.
   * - Synchronizer outputs
     - 474.4
     - 413.8
     - Five levels of logic after ``u_regs.u_sync_request``, against four,
       and 2.4 ps of wire. Sign-off keeps +352.1.

None needed a fix. The first pass's loss on the output stream out (-61.3)
is -12.6 now, and the requantizer before its last stage, the held sums'
path, gained 36.5 ps (27.5 to 63.9).

Clock tree and hold buffers
---------------------------

.. list-table:: Register tree and macro lead, clock-tree stage at SS
   :header-rows: 1

   * - Figure
     - Release 1.4
     - First pass
     - Release 1.6
   * - Register mean
     - 357.2
     - 434.1
     - 352.6
   * - Least macro lead
     - 108.6
     - 179.7
     - 110.0
   * - Tree buffers, leaf buffers
     - 358, 318
     - 312, 278
     - 424, 352
   * - Latency, as the tree builder reports it
     - 339.2 to 356.4
     - 412.6 to 432.7
     - 320.4 to 346.6

The first pass's tree was 77 ps deeper with fewer, fuller leaves over a MAC
array spread across its region. With the array packed again the tree came
back to release 1.4's depth. Run 14 showed how far the builder's balance can
move: a new scan order alone put every clock gate's input 170 ps later
(``u_fetch.clockgate$_47`` at 546.7 ps against 374.5) and the register mean
at 498.3 ps. The latest registers in runs 10 and 14 are the fetch unit's
read and cache registers behind 32-bit gates, but the shift is over the
whole tree, and its cause inside the builder was not found. The released
layout is run 15, whose tree equals run 10's.

``make five-lanes-hold-classes`` counts the hold buffers by the class of path
they pad, after each stage.

.. list-table:: Hold buffers by class, clock-tree stage and finished layout
   :header-rows: 1

   * - Class
     - Release 1.4, tree
     - Release 1.6, tree
     - Release 1.4, finished
     - First pass, finished
     - Release 1.6, finished
   * - Scan links
     - 889
     - 1,506
     - 2,537
     - 4,066
     - 3,750
   * - Registers in ``u_fetch``
     - 318
     - 611
     - 1,521
     - 2,515
     - 1,249
   * - Macro outputs
     - 364
     - 273
     - 664
     - 745
     - 449
   * - Input stream
     - 253
     - 71
     - 370
     - 497
     - 229
   * - ``m_axis_tready``
     - 15
     - 9
     - 26
     - 90
     - 22
   * - APB and scan inputs
     - 25
     - 24
     - 105
     - 168
     - 131
   * - Other registers
     - 61
     - 168
     - 429
     - 771
     - 632
   * - Macro inputs
     - 0
     - 0
     - 2
     - 0
     - 0
   * - All
     - 1,925
     - 2,662
     - 5,654
     - 8,852
     - 6,462

The route stage's repair brought the totals to 3,980 in release 1.4 and
4,414 in release 1.6, and the routed ECO to 5,654 and 6,462, which the fill
stage keeps. Scan links took 1,213 more than in release 1.4, with 13,019
scan flops against 11,519. The macro outputs need fewer buffers than in
release 1.4 at the same lead, and no macro input is padded. The stream inputs take fewer than in release
1.4 at both stages, since no spare group hangs on their leaves.

Sign-off
--------

The release layout is run 15, the same finished DEF as run 10 (SHA-256
211bda3981a6…). Its sign-off run with ``--record`` at commit 6fe1709's
settings (``build/signoff-five-lanes-record``, 755 s) wrote the row of
``runs/signoff.csv`` and ended::

    SIGNOFF PASS bael_npu_five_lanes: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

At commit 2c36295, ``make signoff THREADS=8`` in a clean checkout with an
empty build folder exited 0 in 7,358 s. It rebuilt releases 1.0 to 1.5 to
their recorded finished DEFs (``make release-defs-check``, release 1.5's
08701232… included), built release 1.6 to the same finished DEF as the
working build (211bda3981a6…), passed all seven sign-off runs and the
project's checks on all seven layouts, the floorplan check's strap rule
included::

    SIGNOFF PASS bael_npu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_symmetric_saturation: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_spare_cells: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_tile_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_five_lanes: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

On that clean build, ``signoff run signoff/bael_npu_five_lanes.toml
--release``, which admits nothing open or pending, gave::

    SIGNOFF PASS bael_npu_five_lanes: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (``.ci/run`` with an empty HOME, on a fresh clone of 9f3b529) passed 30
of 30 steps in 1,347 s, with the clean run going on beside it. The two
closure proofs add about two minutes to it.

.. list-table:: Release 1.6 against the first pass and release 1.5
   :header-rows: 1

   * - Figure
     - Release 1.5
     - First pass
     - Release 1.6
   * - Standard-cell power, TT (goal at most 22.4 mW)
     - 18.737 mW
     - 24.389 mW
     - 20.688 mW
   * - Standard-cell energy of the workload
     - 3,140.2 nJ
     - 3,412.5 nJ
     - 2,894.7 nJ
   * - Setup at SS, functional mode
     - +19.8
     - +10.5
     - +45.7
   * - Hold at FF
     - +10.7
     - +11.6
     - +12.0
   * - Clock slew at TT (limit 60 ps)
     - 54.8 ps
     - 62.3 ps
     - 51.6 ps
   * - Port skew at SS (limit 44.45 ps)
     - 43.8 ps
     - 30.2 ps
     - 41.8 ps
   * - Register tree's mean at SS, sign-off
     - 352.3 ps
     - 420.6 ps
     - 349.5 ps
   * - Static drop, VDD and VSS (limit 3%)
     - 2.14%, 2.26%
     - 1.91%, 2.25%
     - 1.91%, 2.25% (at ``u_cc``)
   * - Die
     - 34,865 um2
     - 36,072 um2
     - 36,072 um2 (goal at most 36,073)
   * - Synthesized cells
     - 41,034
     - 46,963
     - 46,679
   * - Placed cells and spares, taps left out
     - Release 1.4's placement
     - 50,710 and 2,023
     - 50,274 and 2,072
   * - Finished cells, taps and fill left out
     - 51,412
     - 63,603
     - 60,274, 6,462 of them hold buffers
   * - SLVT share (``make five-lanes-checks``)
     - 2.80%
     - 5.97%
     - 3.96%
   * - DRC markers in the stock rules, none in another
     - 56,010
     - 55,400
     - 56,596

Release 1.5's figures are from its record run at 6bbbf12 and its tables in
the *Tile hold* record, and the first pass's from the *Five-lane derivative*
record.

.. list-table:: Worst setup at SS by class, functional mode (ps)
   :header-rows: 1

   * - Class
     - Release 1.5
     - First pass
     - Release 1.6
   * - Output stream in (``m_axis_tready``)
     - +19.8
     - +10.5
     - +71.4
   * - Input stream in
     - +25.6
     - +20.4
     - +100.0
   * - Requantizer, before the last stage
     - +64.1
     - +67.6
     - +45.7
   * - Other core registers
     - +71.4
     - +55.9
     - +91.4
   * - Clock-gate enables
     - +98.3
     - +47.3
     - +96.6
   * - MAC product sums
     - +97.9
     - +65.2
     - +106.5
   * - Macro input pins
     - +146.5
     - +105.0
     - +128.6
   * - Output stream out
     - +168.1
     - +122.7
     - +148.8
   * - Requantizer, last stage
     - +105.0
     - +126.1
     - +164.3
   * - Accumulator loop
     - +197.9
     - +166.1
     - +207.7
   * - Synchronizer outputs
     - +459.1
     - +333.9
     - +352.1

.. list-table:: Worst hold at FF by class, functional mode (ps)
   :header-rows: 1

   * - Class
     - Release 1.5
     - First pass
     - Release 1.6
     - Allowance
   * - Scan shift links
     - 10.7
     - 11.6
     - 12.0
     - 6
   * - Core registers
     - 16.3
     - 18.3
     - 17.3
     - 6
   * - Synchronizers
     - 17.1
     - 18.6
     - 18.4
     - 6
   * - ``m_axis_tready``
     - 42.6
     - 40.3
     - 19.3
     - 17
   * - Clock-gate enables
     - 45.8
     - 50.2
     - 22.3
     - 6
   * - Input stream in
     - 44.6
     - 44.7
     - 26.1
     - 17
   * - Macro input pins
     - 35.9
     - 47.4
     - 33.0
     - 6
   * - APB inputs
     - 36.1
     - 37.0
     - 42.3
     - 17
   * - Output stream out
     - 75.0
     - 62.5
     - 76.5
     - 17

``make timing-paths`` on the record run reproduced sign-off's worst slacks
to 0.1 ps in both modes at every corner. The stream input classes now keep
+100.0 and +71.4 ps, over the specification's aim of about +50 ps, and hold
26.1 and 19.3 ps at FF, close to the routed repair's port target, where the
first pass's repair had overshot by over 20 ps. Shift mode holds the same
hold figures and keeps +604.6 ps of setup at SS. The worst setup class is now
the requantizer's product (``u_requant.low_3[27]``, +45.7 ps).

.. list-table:: Standard-cell power by role at TT (mW)
   :header-rows: 1

   * - Role
     - Release 1.5
     - First pass
     - Release 1.6
   * - Registers
     - 10.046
     - 12.293
     - 10.753
   * - Clock tree buffers
     - 4.107
     - 4.743
     - 4.596
   * - Logic
     - 3.342
     - 5.254
     - 3.600
   * - Repair and port buffers
     - 0.542
     - 1.102
     - 0.859
   * - Hold buffers
     - 0.469
     - 0.755
     - 0.583
   * - Clock gates
     - 0.090
     - 0.094
     - 0.148
   * - Spare cells
     - 0.142
     - 0.148
     - 0.149
   * - All
     - 18.737
     - 24.389
     - 20.688

By unit, the MAC array takes 14.907 mW (first pass 18.348, release 1.5
13.626), the fetch unit 2.189 and the requantizer 1.743, which now holds
the lane picks' logic (``scripts/power_split.py``). Leakage is 0.056 mW, of
which SLVT cells take 0.042.

.. list-table:: Clock slew at TT by the kind of cell that drives the pin (ps)
   :header-rows: 1

   * - Driver
     - First pass
     - Release 1.6
     - Margin to 60 ps
   * - Clock gate, at its registers
     - 62.3 (``u_axis_in.clockgate$_2``, ICGx1, 12 registers)
     - 51.6 (``u_fetch.clockgate$_17``, ICGx1, 8 registers)
     - 8.4
   * - Tree buffer, at registers
     - 52.1
     - 46.4
     - 13.6
   * - Tree buffer, at clock gate inputs
     - 99.2 (``u_regs.u_gate_tables``)
     - 51.8 (``u_requant.clockgate$_5``)
     - 8.2
   * - Macro spine
     - 33.8
     - 33.8
     - 26.2
   * - Spare group buffer
     - 17.1
     - 17.5
     - 42.5

The first pass's 62.3 ps came from an ICGx1 driving 12 registers, itself
clocked from a leaf that also drove six BUFx12f buffers and two clock gates
over 45 um. In release 1.6 the same gate is an ICGx2 (34.7 ps at its
registers), placed 9.6 um of wire from them, and its leaf still drives two
BUFx12f and three gates over 44.5 um. The repair chose that size, and no
step of the flow holds a gate's output to the sign-off limit. Sign-off judges
register clock pins only, and the first pass's 99.2 ps at a clock gate's
input was not among them.

Project checks
--------------

``make five-lanes-checks``, ``make five-lanes-spare-check`` with its
self-test, ``make five-lanes-check-floorplan`` and ``make five-lanes-equiv``
passed on run 15's layout:

- Scan shift through all eight chains, 0 mismatches.
- The four-state reset run.
- The accumulator loop at +187.5 ps at SS in the functional mode and
  +9,298.5 ps in shift, with no SLVT cell on it.
- SLVT at 3.96% of the cells.
- The floorplan and chain check on the derivative's floorplan, with the
  strap rule: a stripe of each supply lies with its full width over every
  macro on M5 to M9, at least 0.760 um inside (VSS over ``u_cc`` on M9,
  0.788 um on M7).
- The spare-cell check, its reach 16.88 um to the base functions and the
  scan flop and 23.87 um to a clock gate, and the self-test with both
  damaged copies failing.

Hand-off views
--------------

``make five-lanes-views`` wrote the GDS, LEF, netlist, SPEF, the Liberty
model of each corner (each in a session of its own) and the hand-off SDC of
both modes at SS, TT and FF from run 15's layout. The LEF check passed, the
hand-off constraints gave the project's port slack within 1.0 ps in every
group, and the model agreed with flat timing within 5.0 ps in every group
outside the reset inputs, which the model does not carry.

What was not done
-----------------

- The tree builder's latency moved by 146 ps in run 14 with the scan order
  alone. The released tree is run 10's, and no setting holds the builder to
  it.
- The register that ends scan chain 1 sits 41.8 ps after the mean, 2.6 ps
  inside the port skew limit, because it is behind a clock gate.
- The placed classes were read after run 10 had been routed. Runs 11, 13
  and 15 share its placement. Those of runs 12 and 14 were not read.
- Runs 13 and 14 were not measured by net group, and run 13's sign-off run
  was stopped when run 14 began.
