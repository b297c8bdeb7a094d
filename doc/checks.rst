Bael-NPU project checks
=======================

Sign-off judges timing, layout and the testbench, but it does not trace scan
chains, does not simulate the resets in four states and does not report the
accumulator loop or the Vt mix. Four scripts of the project cover these. Each
reports its progress as it runs, ends with a line that reads ``PASS`` or
``FAIL``, and exits non-zero on a failure. A script that cannot run, because a
file, a tool or a report line is missing or a netlist line cannot be read,
fails in the same way.

.. list-table::
   :header-rows: 1

   * - Script
     - Checks
     - Input
     - Verdict line
   * - ``scripts/scan_shift.py``
     - Every scan chain shifts its pattern bit for bit
     - Netlist written from the layout database
     - ``SCAN SHIFT PASS``
   * - ``scripts/reset_unknowns.sh``
     - No control output is unknown after each reset
     - RTL, and netlists if named
     - ``RESET UNKNOWNS PASS``
   * - ``scripts/accumulator_loop.tcl``
     - The accumulator loop's worst setup slack at SS is not negative, in
       both modes
     - Layout database, with a SPEF if you have one
     - ``ACCUMULATOR LOOP PASS``
   * - ``scripts/vt_share.tcl``
     - SLVT cells are at most 25% of the standard cells
     - Layout database or netlist
     - ``VT SHARE PASS``

The tool commands stand in ``tools/checks.mk``: ``CHECK_PNR`` runs a Tcl
script in the router, and ``SIM_CHECKS`` runs the simulator. The examples
below write them as ``$CHECK_PNR`` and assume that you start from the
repository root. Work files go to ``build/checks``.

Netlist for the simulations
---------------------------

The simulations read a netlist that the router writes from the database, so
that the scan chains stitched in the layout are in it::

    printf 'read_db build/flow/6_detail_place.odb\nwrite_verilog build/checks/bael_npu.v\n' > build/checks/write_netlist.tcl
    $CHECK_PNR build/checks/write_netlist.tcl

Use the routed database in the same way once it exists.

Scan shift
----------

Run::

    scripts/scan_shift.py build/checks/bael_npu.v

The script first traces each chain backwards in the netlist, from
``scan_out[i]`` through buffers, inverters and each scan flop's ``QN`` and
``SI`` pins, until it reaches ``scan_in[i]``. This gives the chain's length
and whether it inverts. Because the SDFH cells have only ``QN``, every flop
inverts, and a chain inverts when its flops and inverters add up to an odd
number. The trace fails when:

* a chain reaches any other port, a constant, an undriven net or a cell that
  is not a buffer, an inverter or a scan flop;
* a flop stands in two chains, or a scan flop in none;
* a flop other than a synchronizer stage (``sync_meta``, ``sync_q``) is not
  a scan flop, or a synchronizer stage is in a chain;
* a flop of chain 0 is not clocked from ``apb_clk``, or a flop of chains 1 to
  7 not from ``core_clk``. The clock is traced back through buffers,
  inverters and clock gates.

The testbench ``tb/scan_shift_tb.sv`` then holds shift mode (``test_mode``
and ``scan_en`` high, resets off) with both clocks at 10 ns, the APB clock
3 ns behind the core clock. Every chain is fed from its own clock, first with
``0011`` repeated for 4 bits more than the longest chain, then with 128
pseudo-random bits that differ from chain to chain. From the shift at which
the first bit arrives, each output bit is compared with the input bit one
chain length earlier, inverted where the chain inverts. An unknown output
counts as a mismatch. The random bits catch a chain two flops longer and of
the other polarity, which ``0011`` alone would pass.

The simulation runs in four states from unknown flops, with the kit's cell
models (specify blocks off), the project's clock gate model, and empty
stand-ins for the memories, whose models check functional use that shift
mode does not keep. The models that the netlist needs are written to
``build/checks/scan_shift/cell_models.v``. LVT and SLVT cells take the RVT
model under their own name.

The check does not cover capture cycles, fault coverage, or shift timing and
hold, which sign-off's shift mode times. It holds the resets off, so the
reset bypass of test mode is not exercised.

Reset unknowns
--------------

Run::

    scripts/reset_unknowns.sh --rtl build/checks/bael_npu.v

With no argument the script checks the RTL alone. The testbench
``tb/reset_unknowns_tb.sv`` runs the functional clocks (889 ps and 10 ns)
with both streams idle and the test inputs off. Every register starts
unknown, and so does each reset input until its domain is first reset, so a
domain that has not been reset keeps its assertions off and shows whatever
leaks out of it. Each reset pulse lasts the minimum length, three APB cycles
plus three core cycles (32.667 ns).

.. list-table::
   :header-rows: 1

   * - Order
     - Resets, each from the all-unknown start
   * - ``both``
     - Both together, then the core reset alone, then the APB reset alone,
       with a ``STATUS`` read after each
   * - ``core_first``
     - The core reset alone while the APB side is still unknown, then the
       APB reset, then a read
   * - ``apb_first``
     - The APB reset alone while the core is still unknown, then the core
       reset, then a read

From the fourth rising edge of a domain's clock after its reset falls, the
edge after the one at which it enters reset, its control outputs are sampled
at every falling edge until the end of the run:

.. list-table::
   :header-rows: 1

   * - Domain
     - Outputs
   * - Core
     - ``s_axis_tready``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser``
   * - APB
     - ``apb_pready``, ``apb_pslverr``

A single unknown sample, or a read that gets no ``apb_pready`` within 50
cycles, fails the order. The script runs the three orders on the RTL and on
each netlist you name, which it simulates like the scan check does.

The check does not cover the data outputs (``m_axis_tdata``,
``apb_prdata``), ``scan_out``, resets in mid-traffic or from a random start
state, which the testbench covers, or resets longer than the minimum. The
netlist runs without delays.

Accumulator loop
----------------

Run::

    DATABASE=build/flow/6_detail_place.odb $CHECK_PNR scripts/accumulator_loop.tcl

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - ``DATABASE``
     - ``build/flow/6_detail_place.odb``
     - Layout database
   * - ``SPEF``
     - none
     - Parasitics. Without it they are estimated from the placement.
   * - ``FUNC_SDC``
     - ``constraints/bael_npu_func.sdc``
     - Functional mode
   * - ``SHIFT_SDC``
     - ``constraints/bael_npu_shift.sdc``
     - Shift mode
   * - ``REPORT_DIR``
     - ``build/checks/accumulator_loop``
     - Worst path and the list of cells on the loop, for each mode
   * - ``CLOCK_TREE_BUILT``
     - found from the database
     - 1 propagates the clocks. The script sets it when a buffer or inverter
       hangs on a clock port.

The loop is every path that starts at an accumulator register
(``u_mac_array.g_lane[L].g_channel[C].u_mac.accumulator_sum`` or
``accumulator_carry``) or at a lane's valid or first copy (``valid_6[C]``,
``first_6[C]``) and ends at an accumulator's ``D`` pin. Both modes are read
into one session, each from its own SDC, and timed with the SS libraries of
all three Vt. The script prints these figures for each mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - Meaning
   * - ``accumulator_loop_slack_ps``
     - Worst setup slack of the loop
   * - ``accumulator_loop_cells``
     - Cells with a pin both behind a loop register's output and ahead of an
       accumulator's ``D`` pin, registers included, so every path counts and
       not only the worst
   * - ``accumulator_loop_slvt_cells``
     - The SLVT cells among them
   * - ``accumulator_loop_slvt_share_pct``
     - Their share in percent

The check passes when the slack is not negative in both modes. The share is
reported for you to weigh, because only the whole design has a limit.

The library's setup check on ``D`` does not depend on scan enable, so the
shift figure is the same loop timed against the 10 ns shift clock. The scan
input paths into the accumulators are left out. Hold and the FF corner are
left to sign-off.

Vt share
--------

Run::

    DATABASE=build/flow/6_detail_place.odb $CHECK_PNR scripts/vt_share.tcl
    NETLIST=build/checks/bael_npu.v $CHECK_PNR scripts/vt_share.tcl

With ``NETLIST`` set, the script reads the netlist on the kit's LEF files
(``TOP`` names the module, ``bael_npu`` by default). It counts the standard
cells by the suffix of their master (``_R``, ``_L``, ``_SL``) and fails on a
master with none of them. Macros, taps, fillers and decaps are counted apart
and left out of the share, because they carry no logic. The limit is the
specification's 25%, read from ``slvt_max_share`` in ``flow/settings.tcl``.
The script prints ``vt_share_cells`` for each Vt, ``vt_share_unit`` with the
cells and SLVT cells of each unit (cells without a unit prefix, such as
repair and clock buffers, count as ``top``) and ``vt_share_slvt_pct``. It
counts cells, not area or leakage.

Failing inputs
--------------

Each check keeps inputs with a known fault, and each was seen to fail on
them. Run them with::

    scripts/scan_shift.py --self-test
    scripts/reset_unknowns.sh --self-test
    FUNC_SDC=tests/cases/accumulator_loop/func_500ps.sdc $CHECK_PNR scripts/accumulator_loop.tcl
    NETLIST=tests/cases/vt_share/slvt_heavy.v $CHECK_PNR scripts/vt_share.tcl

The two self-tests exit 0 only when every good case passes and every bad
case fails. The last two commands must exit non-zero with the figure given
below.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Fault
     - Seen
   * - Scan shift
     - ``tests/cases/scan_shift/enable_low.v``
     - One flop of chain 5 has its scan enable tied low
     - Chain 5 had 74 mismatches in 137 bits
   * - Scan shift
     - ``tests/cases/scan_shift/cut_chain.v``
     - Chain 6 takes its scan input from a tie cell
     - The trace stopped at the tie cell
   * - Scan shift
     - ``tests/cases/scan_shift/mixed_clocks.v``
     - A flop of chain 0 runs on the core clock
     - The trace named that flop
   * - Reset unknowns
     - ``tests/cases/reset_unknowns/unreset_tlast.v``
     - The ``m_axis_tlast`` register has no reset
     - ``m_axis_tlast`` unknown in all three orders
   * - Reset unknowns
     - ``tests/cases/reset_unknowns/apb_leak.v``
     - ``s_axis_tready`` also depends on an APB register
     - ``s_axis_tready`` unknown after the core reset
   * - Accumulator loop
     - ``tests/cases/accumulator_loop/func_500ps.sdc``
     - Core clock cut to 500 ps
     - ``accumulator_loop_slack_ps func -138.8``
   * - Vt share
     - ``tests/cases/vt_share/slvt_heavy.v``
     - Three of five cells are SLVT
     - ``vt_share_slvt_pct 60.00``

The good cases (``good.v`` in each self-test folder, and
``tests/cases/vt_share/slvt_light.v`` at 20%) pass. A copy of the placed
netlist with the scan enable of one flop tied low also failed, on that
flop's chain alone.

Finished layout
---------------

Run::

    make check-final-layout

This holds the finished layout to the same floorplan and scan targets that
CI checks on the placed design (outline, starting utilization, macro columns
and orientation, keep-outs, pin edges, routing layers and the eight chains).
The clock tree stage drops the MAC array's placement region, so the finished
layout is held to the region's box from the floorplan, and at most 5% of the
array's cells may lie outside it (19 of 17,623 did on the current layout).
The routing layers are read from the routed nets of the DEF. A copy of the
finished DEF with one signal wire moved from M3 to M8 failed the layer check.

The check also holds the power grid over the nine macros. On every grid
layer above a macro's top layer, at least one stripe of VDD and one of VSS
must pass over the macro with its full width inside the macro's edges. The
grid layers are the ``grid_m*`` layers of ``flow/settings.tcl`` and the
limits' top supply layer (M5 to M9). The top layer of each macro is read
from its LEF pins and obstructions, and is M4 for all three masters. A
stripe that only overlaps a macro edge is not counted, because the macro
grid's own straps stop short of the edges, so no via joins it to them.
You get one line for each macro and layer, with the stripe of each supply
that lies deepest inside and its margin. A failing line gives the nearest
stripe instead, with the part of its width that lies over the macro or its
distance from the edge. Each layer then ends with one summary check line.

``make check-floorplan`` also runs the check on broken copies of the placed
DEF (``scripts/check_floorplan_fails.sh``), and each copy must fail on its
own rule. One copy moves the M7 stripes of both supplies and their V6 and
V7 vias 1.5 um west. On the five-lane derivative's placed layout this puts
the M7 grid back at the release's offset, as in run 8 of its first pass
(*Five-lane derivative* run record, section Runs). That copy failed on
``u_cc``, whose nearest VSS stripe lay 0.168 um west of the regfile's edge.
On release 1.0's placed layout the same move left 0.060 um of a VSS stripe
over ``u_cc``, and the check failed there too.

The 1.25 GHz grade
------------------

``make grade-checks`` runs every check above on the grade's finished layout
(``build/bael_npu_1250mhz/flow/9_finish.odb``). The accumulator loop is timed
with the grade's functional constraints at 800 ps, and the floorplan check
reads the grade's limits and its own floorplan. ``make grade-check-floorplan``
holds the grade's placed layout to the same targets, as CI does. The grade
sets release 1.0's core instead of deriving it, so its starting utilization
is what the fixed core gives (53.1%), which the check holds to 53% within
half a point like the release's.

The low-power implementation
----------------------------

``make low-power-checks`` runs every check above on the low-power
implementation's finished layout
(``build/bael_npu_low_power/flow/9_finish.odb``), with the released
functional constraints, its own limits file and its own floorplan, and
``make low-power-check-floorplan`` holds its placed layout to the same
targets, as CI does. Like the grade it sets release 1.0's core, and its
placement region of the MAC array is the release's.

Its clock gates from synthesis remove about 3,000 enable multiplexers, so
its netlist fills release 1.0's outline to 52.1% at the floorplan instead of
53%. Both make targets therefore give the check release 1.0's floorplan as
``OUTLINE_FLOORPLAN_DEF``. The check then holds the outline to that
floorplan's starting utilization (52.9%, within half a point of 53%) and
prints the implementation's own share on a line of its own, marked as not
held::

    check: not held  starting utilization of this netlist (52.1% of 32943.6 um2, in release 1.0's outline)
    check: pass  outline's starting utilization (52.9% of 32943.6 um2 in build/flow/2_floorplan.def)

Given release 1.3's own floorplan as that reference, the check failed on
the outline's starting utilization (52.1%), and given a missing file it
failed on its inputs.

``scripts/power_split.py`` sums a sign-off power run's instance table by
cell role and by unit for the implementation's record; it judges nothing,
but fails when a file or figure is missing or when the roles do not add up
to the report's standard-cell power within 0.01 mW. A copy of release 1.1's
run with one clock-tree buffer (41 uW) taken out of the instance table
failed::

    power split: the table sums to 21.913 mW, the report's standard cells to 21.954 mW


Spare cells
-----------

``make spare-cells-checks`` runs every check above on release 1.4's
finished layout as for release 1.3, and the spare-cell check
``scripts/check_spare_cells.py`` with its self-test. The floorplan check
prints the spare cells' share of the core beside the netlist's own share,
both not held.

The spare-cell check reads the finished DEF, the kit's LEFs and the spare
settings (``flow/settings_spare_cells.tcl`` with the files it sources), and
works the plan out again from them: the channel and pockets from the
macros and their halos, the grid of tiles, and each group's planned cells.
It holds that every planned group is present at its place, inside its tile
or pocket, FIXED and compact, with exactly its planned cells, and no spare
cell outside a group; that every spare input but the clock and scan pins
is on its own group's tie net, which reaches no functional pin; that no
spare output is connected but the ties and the flops' scan links; that
every spare flop and clock gate traces through buffers to ``core_clk`` and
``scan_en``; that every spare flop lies on a core chain from its scan
input to its scan output; and that every placed cell lies within the
planned reach of each function. It ends with ``spare-cells-check: PASS``
or ``FAIL, N items`` and exits non-zero on a failure or on anything it
cannot read.

``make spare-cells-check-self-test`` (and ``make
spare-cells-check-placed`` in CI, on the placed layout) runs it on two
damaged copies of the layout: one with a whole group removed, which failed
on the planned groups, the spare outputs and the scan chains, and one
with a spare input moved from its tie net onto a functional net (the D
input of ``u_apb.address_q[0]``), which failed on the tie inputs. The
self-test passes only when both fail and the undamaged layout passes.

``scripts/spare_case.py`` and ``scripts/spare_room.py`` give figures for
the plan and the run record and judge nothing; both fail when a file, a
cell or a figure is missing. ``scripts/drc_markers.py`` attributes the
stock DRC markers of a sign-off run to the cells under them in the same
way.

Tile hold
---------

``make tile-hold-checks`` runs every check above on release 1.5's finished
layout as for release 1.4. The spare-cell check has a second form for a
metal-only change (``make tile-hold-spare-check``): given release 1.4's
finished DEF, the change's DEF and the change list, it holds that every
spare the change list does not name has exactly its release 1.4
connections, place and orientation, that every spare it names is connected
as the list says on every pin the list names and as in release 1.4 on the
rest, and that the other cells' pins that the list names are on the listed
nets. It reads the change list as two commands only (``eco_net`` and
``eco_connect``), and fails on any other line, on a name that the DEF lacks
and on a file it cannot read. On release 1.5 it passed with 26 spares used
in 10 groups, 4 pins of other cells and 1,908 unused spares unchanged.
``make tile-hold-spare-check-self-test`` runs it on two damaged copies:
one with a used spare's input put back on its tie net, which failed on the
used spares, and one with an unused spare's input moved onto a signal net,
which failed on the unused spares.

``scripts/gds_layer_diff.py`` (``make tile-hold-masks``) lists the GDS
layers whose shapes differ between release 1.4's GDS and release 1.5's,
which are the masks that the change makes again. It compares each layer of
the flattened top by XOR in 20 um tiles, unless the top's own shapes on it,
the placements of every cell that reaches it and those cells' contents are
equal, in which case the layer is equal. Text labels are shown but not
counted. It fails when a file is missing or unreadable. Its self-test
compares a GDS with itself (no layer changed) and with a copy that has one
0.2 um box added on M4 (exactly M4 changed).

``scripts/eco_path_plan.tcl`` (``make tile-hold-plan``) times the change's
paths and their classes in release 1.4, on the edited layout with placement
estimates and on the finished one, and judges nothing.

Five-lane derivative
--------------------

``make five-lanes-checks`` runs every check above on the five-lane
derivative's finished layout (``build/bael_npu_five_lanes/flow/9_finish.odb``),
with the released functional constraints, its own limits file and its own
floorplan. Its outline is derived from its own netlist, so the floorplan
check holds the starting utilization of 53% on the derivative's floorplan
and takes no outline reference (53.0% of 34,117.2 um2 in the first pass).
``make five-lanes-check-floorplan`` holds its placed layout to the same
targets, as CI does. ``make five-lanes-spare-check`` and its self-test run
the spare-cell check with the derivative's settings, whose grid the
spare-cell stage derives again for the new outline, and ``make
five-lanes-spare-check-placed`` runs both on the placed layout in CI.

``make five-lanes-placed-classes`` runs ``scripts/timing_paths.tcl`` in its
placed mode on release 1.4's and the derivative's placed layouts. Given a
placed database, the script reads the DEF beside it, the SS libraries, the
sign-off helper and the functional constraints, leaves the clocks ideal,
estimates placement parasitics and writes the setup classes of the sign-off
mode through the same code. ``scripts/compare_placed_classes.tcl`` then
flags every class of the derivative that is negative or that lost more than
5% of the period against release 1.4. The comparison reports and judges
nothing. When the placed mode was added, the script's sign-off mode gave
byte-identical outputs on release 1.5's record run.

``make five-lanes-four-lane-check`` runs the derivative's sign-off
equivalence and gate simulation on release 1.5's four-lane netlist, and
passes only when equivalence fails. ``make tile-hold-held-proof`` and ``make
five-lanes-hold-proof`` prove the two surviving control mutants equivalent
(*Bael-NPU verification*, section Mutant survivors), and each fails unless
its bad mutant is refuted.

``make five-lanes-lane-select-proof`` proves the requantizer with the
derivative's lane select, which picks the step's channel within each lane and
then the lane, equal to the first pass's requantizer with its single 40-way
select. Both trees are built from the released sources and their own patch
lists, and SymbiYosys proves by k-induction that a miter of the two
requantizers with 5 lanes gives the same outputs in every cycle. Both copies
power up in the same arbitrary state, and every input, reset included, is
free except scan_en, which is held at 0 as in operation. Induction needs
helper lemmas that every register is equal in both copies, because without
them the induction step fails at depth 2. A case whose lane select reads
step_channel in place of step_lane must be refuted by a trace, or the check
fails. In the recorded run the proof passed in 7 s and the case was refuted
at step 6 in 54 s, for 63 s in all.

``make five-lanes-bias-gate-proof`` proves the MAC array with clock gates
over its bias registers equal to the array without them, by k-induction on a
miter of both arrays with every input free but scan_en, which is held at 0.
The helper lemma is that a MAC's bias registers agree in both copies
whenever its ``first_6`` is set, which is the only cycle in which the
accumulator reads them. A case whose gates open one cycle late, on
``first_6``, must be refuted by a trace. The proof passed in 49 s, and the
case failed at step 6.

``make five-lanes-energy`` writes each net's routed length, driver and
loads from the derivative's and release 1.5's finished layouts
(``scripts/net_dump.tcl``), and ``scripts/power_nets.py`` splits each
sign-off run's switching power by the group of nets that the driver feeds:
the clock nets, the MAC array's logic, the accumulators' carry-save sums, the
hold registers' held sums, the weight and sample broadcasts and the repair
and hold buffers. A net's power is its driver's, and the script fails unless
the groups add up to the run's switching power within 0.01 mW. It also gives
leakage by threshold voltage. ``make five-lanes-hold-classes`` counts the
hold buffers of each stage from the clock tree to the finished layout, for
release 1.4 and the derivative, by the class of path they pad
(``scripts/hold_buffer_classes.py``). A buffer's class comes from the pins
it delays and the cells that drive its chain, four levels of logic back.
Both scripts count and judge nothing. Given the first pass's sign-off run
with release 1.6's net table, the power split stopped with "groups add up to
8.563 mW, the table holds 9.806 mW", and the hold count stopped on a table
cut short before its first hold buffer.

In the TT sessions, ``make timing-paths`` also writes
``clock_slew_MODE_TT.txt``, the worst clock slew at a register or clock gate
by the kind of cell that drives the pin (tree buffer, clock gate, macro
spine or a spare group's buffer), with its margin to sign-off's limit.
