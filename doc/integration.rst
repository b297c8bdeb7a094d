Bael-NPU integration
====================

Bael-NPU is one flat hard block, ``bael_npu``, in ASAP7. It runs the first
two 3x3 convolution layers of the camera's denoising network on one stripe of
the frame, with its engine on ``core_clk`` at 889 ps (1.125 GHz), its APB
slave on ``apb_clk`` at 10 ns, and nine SRAM macros inside. Eight copies
stand side by side in a row, so each engine abuts a sibling on its east and
west edges and takes every signal from the north and south. What the block
does at its ports is defined in *Bael-NPU interface*. This guide gives what
you need to place, supply, clock and time it in the chip.

Every figure here comes from the sign-off run, ``make signoff`` at commit
3e47903, which ended with ``SIGNOFF PASS``, unless another run is named. The
figures are read from its report (``build/signoff/report.json``),
its finished DEF (``build/flow/9_finish.def``) and the views it built.

What you receive
----------------

``make views THREADS=4`` writes the views below into ``build/views/`` from
the finished database. Each file is also a make target of its own, for
example ``make build/views/bael_npu.lef``. ``make signoff`` builds every view
before its sign-off run, so a signed-off commit always has the views of its
own layout.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``bael_npu.gds``
     - Merged GDS. The kit has no layout for the SRAM macros, which stay
       black boxes in it.
   * - ``bael_npu.lef``
     - Abstract, ``CLASS BLOCK``, 99.792 by 349.380 um, with the 239 signal
       pins on M5 and VDD and VSS on M9
   * - ``bael_npu_ss.lib``, ``bael_npu_ff.lib``, ``bael_npu_tt.lib``
     - Timing model of the functional mode at each corner, written without a
       driving cell on any input
   * - ``bael_npu_func_ss.sdc`` and the other five of ``func`` and
       ``shift`` at ``ss``, ``ff`` and ``tt``
     - Constraints of one mode at one corner in one file, with each port
       budget stated against its clock port
   * - ``bael_npu.v``, ``bael_npu_lvs.v``
     - Netlist without fillers and taps, and one with VDD and VSS on every
       instance for LVS at the top
   * - ``bael_npu.spef``
     - Parasitics of the routed block, one extraction for every corner

``make views`` also compares the hand-off constraints with the project's,
and the model with flat timing, and fails when they disagree (run record
*Hand-off views and the model against flat timing*).

Release 1.1 views
~~~~~~~~~~~~~~~~~

Release 1.1 is release 1.0 with the symmetric saturation ECO, which changes
the logic of the requantizer's saturation and nothing at the block's edge.
``make eco-views`` writes its views into
``build/eco/symmetric_saturation/views/`` from the ECO's finished layout,
with the same names. The table says which of them you must replace.

.. list-table:: Release 1.1 views against release 1.0
   :header-rows: 1
   :widths: 35 65

   * - File
     - Release 1.1
   * - ``bael_npu.lef``
     - Equal to release 1.0's, byte for byte. ``make eco-views`` fails if
       it is not, so the chip's placement and routing around the block
       stand.
   * - ``bael_npu.gds``
     - Changed: the ECO's cells and wires inside the block
   * - ``bael_npu.v``, ``bael_npu_lvs.v``, ``bael_npu.spef``
     - Changed: 37 cells added and 4 removed in the requantizer
   * - ``bael_npu_ss.lib``, ``bael_npu_ff.lib``, ``bael_npu_tt.lib``
     - Changed, because they are written again from the ECO's layout.
       ``make eco-views`` compares them with flat timing of the ECO's
       layout, with the same tolerance as for release 1.0.
   * - ``bael_npu_func_*.sdc``, ``bael_npu_shift_*.sdc``
     - Changed in their numbers, because the script takes another reference
       register once the mean clock arrival moves by 0.02 ps. The budgets
       they state are the same, and ``make eco-views`` holds them to the
       project's constraints within 1 ps as for release 1.0.

The ports, pins, pin order, outline, clock tree and placement of every
release 1.0 cell are unchanged, which the ECO's sign-off run checks against
the release's finished layout.

Release 1.2 views
~~~~~~~~~~~~~~~~~

Release 1.2 is the 1.25 GHz grade of release 1.1: the same function, laid
out again with ``core_clk`` at 800 ps in the same outline, with the same
pins and macros, for the faster product's slot. ``make grade-views`` writes
its views into ``build/bael_npu_1250mhz/views/`` with the same names. Its
constraints of the functional mode are written from
``constraints/bael_npu_1250mhz_func.sdc``, and those of the shift mode from
the release's. The figures below come from the grade's sign-off run (run
record *1.25 GHz grade*, run 1).

.. list-table:: Release 1.2 views against release 1.1
   :header-rows: 1
   :widths: 35 65

   * - File
     - Release 1.2
   * - ``bael_npu.lef``
     - Equal to release 1.0's, byte for byte (SHA-256 7a3d5ae2), so the
       footprint, pins and blockages are those of release 1.0 and 1.1.
       ``make grade-views`` fails if it is not.
   * - ``bael_npu.gds``, ``bael_npu.v``, ``bael_npu_lvs.v``,
       ``bael_npu.spef``
     - Changed: a new layout inside the outline, 52,154 cells
   * - ``bael_npu_ss.lib``, ``bael_npu_ff.lib``, ``bael_npu_tt.lib``
     - Changed: the timing of the new layout. ``make grade-views`` compares
       them with flat timing of the grade's layout, with the same tolerance
       as for release 1.0.
   * - ``bael_npu_func_*.sdc``
     - Changed: the core period is 800 ps and the crossings and reset inputs
       are bounded to 800 ps. The port budgets are the same.
   * - ``bael_npu_shift_*.sdc``
     - The same constraints at 10 ns, with the new layout's arrivals

Hold at the ports is thinner than in release 1.1. At ff the sign-off run
reads 18.1 ps on the input stream (19.3 ps in the views' port timing), 22.9
ps on ``m_axis_tready``, 31.2 ps on the APB inputs and 33.1 ps on the scan
inputs, and the views read 41.5 ps on the output stream's outputs. The
window for the chip's ``core_clk`` registers is therefore at most 18.1 ps
earlier and 41.5 ps later than the block's mean arrival, and that of the
``apb_clk`` registers at most 28.7 ps earlier. The mean arrival of
``core_clk`` at sign-off is 347.2 ps at ss (clock skew 21.5 ps, port
registers within 12.5 ps of the mean). The static drop with the scaled SRAM
estimates is 2.37% on VDD and 2.51% on VSS, which leaves the chip grid 0.5
points of the 3% on VSS.

Release 1.3 views
~~~~~~~~~~~~~~~~~

Release 1.3 is release 1.1's RTL laid out again at 889 ps with less
standard-cell power, for the same slot. ``make low-power-views`` writes its
views into ``build/bael_npu_low_power/views/`` with the same names, from the
released constraint files of both modes. The figures below come from its
sign-off run (run record *Low-power implementation*, run 24).

.. list-table:: Release 1.3 views against release 1.1
   :header-rows: 1
   :widths: 35 65

   * - File
     - Release 1.3
   * - ``bael_npu.lef``
     - Equal to release 1.0's, byte for byte, so the footprint, pins and
       blockages are those of releases 1.0 to 1.2. ``make low-power-views``
       fails if it is not.
   * - ``bael_npu.gds``, ``bael_npu.v``, ``bael_npu_lvs.v``,
       ``bael_npu.spef``
     - Changed: a new layout inside the outline, 47,309 cells, with 92
       clock gates from synthesis (``clockgate$_N`` under their unit, such
       as ``u_fetch.clockgate$_27``) beside the RTL's nine. Registers keep
       their names, and every register still sits on one of the eight scan
       chains, which keep their ports and lengths.
   * - ``bael_npu_ss.lib``, ``bael_npu_ff.lib``, ``bael_npu_tt.lib``
     - Changed: the timing of the new layout, compared with flat timing of
       its layout with the same tolerance as for release 1.0
   * - ``bael_npu_func_*.sdc``, ``bael_npu_shift_*.sdc``
     - The same constraints, with the new layout's arrivals

The new clock gates' test enable is ``scan_en``, as for the RTL's gates, so
the test modes and the tester's view of the block do not change. In the
functional mode their enables are timed inside the block. The worst enable
path starts at ``m_axis_tready`` (+105.4 ps of setup at ss, +42.9 ps of hold
at ff), within that port's unchanged budget.

Hold at the ports at ff in the sign-off run is 39.9 ps on the input stream,
31.9 ps on ``m_axis_tready`` and 36.7 ps on the APB inputs, and 65.0 ps on
the output stream's outputs, all within the allowances that release 1.1
gives. The mean arrival of ``core_clk`` at sign-off is 332.3 ps at ss, with
24.4 ps of clock skew and the port registers within 7.2 ps of the mean.
The flow's finish report reads a register mean of 325.0 ps at ss against
320.4 ps for release 1.1, so the chip's tree must allow about 5 ps more
latency at the block's clock pin than for release 1.1. The clock slew at
the register pins is 51.7 ps at tt, against 28 ps in release 1.1, because
the tree's leaves drive their registers with slower edges to save power.
That is inside the block and changes nothing at its pins. The static drop
is 2.14% on VDD and 2.26% on VSS, as for release 1.1. The block's total
power on the sustained workload is 70.1 mW against 73.6 mW, with the same
51.7 mW of macro power.

Release 1.4 views
~~~~~~~~~~~~~~~~~

Release 1.4 is release 1.3 laid out again with 89 groups of spare cells
for metal-only changes, for the same slot. ``make spare-cells-views`` writes
its views into ``build/bael_npu_spare_cells/views/`` with the same names.

.. list-table:: Release 1.4 views against release 1.3
   :header-rows: 1
   :widths: 35 65

   * - File
     - Release 1.4
   * - ``bael_npu.lef``
     - Equal to release 1.0's, byte for byte. ``make spare-cells-views``
       fails if it is not.
   * - ``bael_npu.gds``, ``bael_npu.v``, ``bael_npu_lvs.v``,
       ``bael_npu.spef``
     - Changed: a new layout inside the outline, with the spare cells
       (``spare_rRR_cC_*``) and their clock buffers (``clkbuf_spare*``).
       The spare flops sit on the core scan chains, which keep their ports.
   * - ``bael_npu_ss.lib``, ``bael_npu_ff.lib``, ``bael_npu_tt.lib``,
       ``bael_npu_func_*.sdc``, ``bael_npu_shift_*.sdc``
     - Changed: the timing and arrivals of the new layout

The spare cells add no function: every spare input is tied to its group's
TIELO net, apart from the clock and scan pins, and every output is open
but the flops' scan outputs. The test modes and the ports do not change.

Release 1.5 views
~~~~~~~~~~~~~~~~~

Release 1.5 is release 1.4 with the tile hold (see *Bael-NPU interface*,
sections Registers and Tile hold), made in metal alone on release 1.4's
spare cells. ``make tile-hold-views`` writes its views into
``build/eco/tile_hold/views/`` with the same names.

.. list-table:: Release 1.5 views against release 1.4
   :header-rows: 1
   :widths: 35 65

   * - File
     - Release 1.5
   * - ``bael_npu.lef``
     - Equal to release 1.0's, byte for byte. ``make tile-hold-views``
       fails if it is not.
   * - ``bael_npu.gds``
     - Changed on M2 to M7 and V1 to V6 only. Every cell, tap and fill cell
       is where release 1.4 put it, and M1, M8, M9 and V7 to V9 equal
       release 1.4's (``make tile-hold-masks``).
   * - ``bael_npu.v``, ``bael_npu_lvs.v``
     - Changed connections of 26 spare cells and of one input of four
       other cells, with 21 new nets (``hold_*``, ``held*``,
       ``status_read*``, ``run_start``). No instance is added, removed or
       renamed, and the spares keep their names.
   * - ``bael_npu.spef``
     - Changed for the 52 nets whose pins changed, which are routed again.
       Every other net keeps release 1.4's wiring.
   * - ``bael_npu_ss.lib``, ``bael_npu_ff.lib``, ``bael_npu_tt.lib``,
       ``bael_npu_func_*.sdc``, ``bael_npu_shift_*.sdc``
     - Changed with the new routing. Every port class of sign-off's timing
       moved by 0.8 ps or less against release 1.4 (the run record *Tile
       hold*, section Classes).

The masks that a change of release 1.4 into release 1.5 makes again are
M2, M3, M4, M5, M6 and M7 and the vias V1, V2, V3, V4, V5 and V6. The base
layers (well, fin, gate, active, the contacts and M1), the threshold
implants, V7, M8, V8, M9 and V9 do not change.

After the change, 1,908 of release 1.4's 1,934 spare cells are left, among
them 88 flops and every clock gate. The change took 9 BUFx2, 3 NOR3, 2 each
of AND2, OR3, AO21, NAND2 and NOR2, and one each of NAND3, AOI22, OR2 and
SDFH, from the groups ``spare_r06_c2``, ``spare_r08_c2``, ``spare_r09_c2``,
``spare_r11_c2``, ``spare_r12_c2``, ``spare_r14_c2``, ``spare_r15_c2``,
``spare_r16_c2``, ``spare_r17_c2`` and ``spare_r17_c3``. Of the 15 datapath
groups, ``spare_r16_c2`` has given its AND2, OR2 and both OR3, and the others
are whole. The spare flop that holds ``HOLD`` (``spare_r06_c2_sdfh_0``)
stays on its scan chain.

Release 1.6 views
~~~~~~~~~~~~~~~~~

Release 1.6 is the five-lane derivative. It computes release 1.5's function
with five pixel lanes, for the SoC's 4K30 product (*Bael-NPU specification*,
section Five-lane derivative). It is a new hard macro in a slot of its own in
the new SoC and does not replace releases 1.0 to 1.5 in theirs. Its ports
and registers are release 1.5's, and only its cycle counts differ
(*Bael-NPU interface*, section Five-lane derivative). ``make
five-lanes-views`` writes its views into ``build/bael_npu_five_lanes/views/``
with the same names as the release's, from the finished layout of run 15 of
the *Five-lane closure* record. The abstract is the derivative's own, and
the hand-off constraints and the model are compared as for the other
releases. The sections below this one give releases 1.0 to 1.5, and this
one gives the slot of release 1.6.

.. list-table:: Release 1.6 against releases 1.0 to 1.5
   :header-rows: 1
   :widths: 20 35 45

   * - Item
     - Releases 1.0 to 1.5
     - Release 1.6
   * - Die
     - 99.792 x 349.380 um
     - 101.520 x 355.320 um from (0, 0), with the core 2.16 um inside on
       every side
   * - Signal pins
     - 239 on M5, on the north and south edges
     - The same 239 on M5, on the north and south edges only, in release
       1.0's order and split by interface but at positions of their own
       (table below)
   * - Supplies
     - Five M9 pins of each rail, 21.6 um apart
     - The same pitch and widths, with VSS at x = 6.16 + 21.6k and VDD at
       x = 8.76 + 21.6k (k 0 to 4), from y = 2.151 to 353.169 um
   * - M8 straps below the pins
     - See Supplies
     - VSS at y = 6.16 + 21.6k (k 0 to 16) from x = 5.360 to 93.360 um,
       VDD at y = 8.76 + 21.6k (k 0 to 15) from x = 6.188 to 95.960 um

.. table:: Release 1.6 signal pins (finished DEF, x of the pin centres in um)

   ==================================================  =====  ================
   Pins                                                Edge   x
   ==================================================  =====  ================
   ``s_axis_tdata[63:0]``, ``tvalid``, ``tuser``,      North  19.116 to 31.596
   ``tlast``, ``tready``
   ``scan_in[7:0]``, ``scan_en``, ``core_clk``,        North  45.708 to 55.788
   ``apb_clk``, ``core_rst_n``, ``apb_rst_n``,
   ``test_mode``
   APB (``apb_p*``)                                    North  55.884 to 71.628
   ``scan_out[7:0]``                                   South  53.676 to 55.020
   ``m_axis_tdata[63:0]``, ``tvalid``, ``tready``,     South  56.652 to 78.444
   ``tlast``, ``tuser``
   ==================================================  =====  ================

The north pins stand at y = 355.278 um and the south pins at y = 0.042 um.
The east VDD pin of one engine and the west VSS pin of an abutting
neighbour are 12.52 um apart, because the die is 101.520 um wide. As for the
other releases, your grid meets the block at the M9 pins alone and must feed
each pin along its length.

Static drop at TT on the sustained workload (72.4 mW, the ir check of the
record run on run 15's layout) is 1.91% on VDD (13.4 mV) and 2.25% on VSS
(15.8 mV), both worst at ``u_cc.u_macro`` (95.18, 198.5 um), with the
specification's estimates for the macros. Against the limit of 3% of 0.7 V,
your grid may drop 1.09% (7.6 mV) on VDD and 0.75% (5.2 mV) on VSS up to
the pins.

How a metal-only change uses the spares
---------------------------------------

A change on this base keeps every cell, tap and fill cell where it is and
changes wires and vias on M1 to M7 only. M8 and M9 carry power and do not
change. The spare cells are found by one pattern: a group is
``spare_rRR_cC``, with RR its row from the south and C its column from the
west (columns 0 to 3 form the grid over the channel, 4 and 5 the pockets
east and west of it), and its cells are ``spare_rRR_cC_<function>_<n>``,
for example ``spare_r14_c1_ao21_2``. The tie nets are ``spare_rRR_cC_low``
and ``spare_rRR_cC_high``. Each group holds two INVx1, two NAND2x1, two
NOR2x1, NAND3x1, NOR3x1, AOI21x1, OAI21x1, AO21x1, AOI22x1, OAI22x1,
XOR2x1, XNOR2x1, two BUFx2, an SDFHx1 and the two ties. Groups on alternate
grid points, at the grid's corners and in the pockets hold an ICGx1. The
15 datapath groups near the requantizer and the scheduler hold two more
AO21x1, two OR3x1, AND2x2, OR2x2 and AND3x1, with all their logic in LVT.

To take a spare gate, clear dont_touch on it and on its group's tie net,
disconnect the inputs it needs from the tie net and connect them and its
output to the change's nets, then route the changed nets incrementally.
A spare flop is already clocked by ``core_clk`` through its group's clock
buffer and already sits on a scan chain, so a change that uses it connects
its D (it has no enable and no reset, and gives QN only) and leaves SI, SE
and CLK as they are. The specification's section Spare cells gives the
largest change that each path class can carry, and the run record *Spare
cells* the routing room around the groups in the requantizer and the
scheduler.

Outline
-------

The block is 3.5 times as tall as it is wide. Its origin is the south-west
corner of the die (``FOREIGN bael_npu 0 0``), and the core sits 2.16 um
inside the die on every side.

.. table:: Outline (finished DEF and report of the sign-off run)

   ============  =========================================================
   Item          Value
   ============  =========================================================
   Die           99.792 x 349.380 um from (0, 0), 34,865 um2
   Core          95.472 x 345.060 um, from (2.160, 2.160) to (97.632, 347.220)
   Rows          1,278 rows of 0.270 um, site ``asap7sc7p5t``
   ============  =========================================================

The east and west edges carry no pin, neither signal nor supply. Nothing of
the block lies within the core margin of 2.16 um of either edge, on any
layer. The macros stand against the core edges, so their obstructions on M1
to M4 come to 2.16 um of the die edge along most of its height. Their halos
(2.16 um east to west, 1.08 um north to south) keep cells and the core grid
off the macros. The table gives the nearest shape of each layer to each
edge, read from the finished DEF.

.. table:: Clearance to the east and west edges (um)

   =======================  ======  ======  ==========================================
   Layer                    West    East    Nearest shapes
   =======================  ======  ======  ==========================================
   M1, M2                   2.160   2.160   Cell rails, cells and macro obstructions
   M3, M4                   2.160   2.160   Macro obstructions, grid vias from 2.408
                                            (west) and 3.876 (east)
   M5, M6                   2.400   3.868   Grid straps
   M7                       3.888   8.160   Grid straps
   M8                       3.888   3.832   Grid straps
   M9                       5.360   3.832   VSS and VDD pins
   Signal wires, M2 to M7   16.896  10.244  Routing
   =======================  ======  ======  ==========================================

Between two abutted engines the clearances of the east and west edges add,
for example to 7.720 um between their M8 straps and 9.192 um between their M9
pins. The abstract blocks every layer from M1 to M9 over the whole die, so
none of your wires may cross the block on those layers.

Signal pins
-----------

All 239 signal pins are on M5, 0.024 um wide and 0.084 um deep, at the north
edge (y from 349.296 to 349.380 um) and the south edge (y from 0 to 0.084
um). The table gives the x of each pin centre, west to east, from the
``PINS`` section of the finished DEF. The bits of a bus are not in index order
along the edge, so take each bit's place from the LEF.

.. list-table:: Signal pins by interface (M5, x in um)
   :header-rows: 1
   :widths: 16 40 8 36

   * - Interface
     - Ports
     - Edge
     - Position, west to east
   * - Input stream
     - ``s_axis_tdata[63:0]``
     - North
     - 18.924 to 24.972, bits mixed
   * -
     - ``s_axis_tlast``, ``s_axis_tuser``, ``s_axis_tvalid``,
       ``s_axis_tready``
     - North
     - 26.604, 26.988, 28.908, 29.676
   * - Output stream
     - ``m_axis_tready``, ``m_axis_tvalid``
     - South
     - 51.852, 52.044
   * -
     - ``m_axis_tdata[63:0]``, ``m_axis_tuser``, ``m_axis_tlast``
     - South
     - 56.556 to 77.100, bits mixed, ``m_axis_tuser`` at 59.244 and
       ``m_axis_tlast`` at 61.548
   * - APB
     - ``apb_p*``, 81 pins
     - North
     - 54.924 to 68.364, mixed. ``apb_pready`` 56.268, ``apb_penable``
       57.612, ``apb_psel`` 57.708, ``apb_pwrite`` 58.572, ``apb_pslverr``
       58.668
   * - Clocks and resets
     - ``core_clk``, ``core_rst_n``, ``apb_rst_n``, ``apb_clk``
     - North
     - 50.700, 53.676, 54.348, 54.828
   * - Test
     - ``scan_in[7]`` down to ``scan_in[0]``, ``scan_en``, ``test_mode``
     - North
     - 44.940 to 45.612 (0.096 apart), 52.140, 54.444
   * -
     - ``scan_out[2]``, ``[1]``, ``[0]``, ``[3]``, ``[6]``, ``[4]``,
       ``[5]``, ``[7]``
     - South
     - 52.812, 53.196, 53.580, 53.676, 54.060, 54.732, 55.020, 55.308

Supplies
--------

VDD and VSS are supply pins on M9 alone, five straps of each that run the
height of the core. The block's own M8 straps below them have the same width
and pitch. The grid of each layer starts 4.0 um from the core edge, at the
centre of the first VSS strap, and VDD follows 2.6 um further on (1.0 um
spacing).

.. table:: M9 pins and M8 straps (finished DEF, um)

   ========  ==========  =====  =====  ===========================  ================  ==========================
   Layer     Direction   Width  Pitch  VSS centres                  VDD centres       Extent
   ========  ==========  =====  =====  ===========================  ================  ==========================
   M9, pins  Vertical    1.6    21.6   x = 6.16 + 21.6k, k 0 to 4   x = 8.76 + 21.6k  y = 2.151 to 347.229
   M8        Horizontal  1.6    21.6   y = 6.16 + 21.6k, k 0 to 15  y = 8.76 + 21.6k  x = 3.888 to 93.360 (VSS),
                                                                                      4.688 to 95.960 (VDD)
   ========  ==========  =====  =====  ===========================  ================  ==========================

Your grid meets the block at the M9 pins alone. Run your M9 straps 1.6 um
wide on the pin centres, counted from each engine's own origin, because the
99.792 um die is not a whole number of pitches. The east VDD pin of one
engine and the west VSS pin of its eastern neighbour are 10.792 um apart.
The abstract blocks M8 over the die, so your M8 straps end at the north and
south edges.

Sign-off fed each rail over its five M9 pin shapes, held at the supply along
their whole length (the ir check's note reads "static, with ideal supplies:
VDD over its 5 pin shapes on M9"). The drop below therefore holds only when
your grid feeds every pin along its length, for example through V9 from
straps on the layer above. If you feed the pins only at their north and south
ends, the drop along each 345 um pin is part of your share.

Static drop
-----------

The limit is 3% of the supply (0.7 V) on each rail, from the supply to the
cells. Sign-off measured the block's part alone, at tt on the sustained
workload (73.6 mW). It loads each macro with both its Liberty power and the
specification's estimate, so its figure is pessimistic (*Bael-NPU
specification*, section Power figures). The drops of the levels add, and
your grid may drop the rest of the 3% up to the pins.

.. table:: Static drop (ir check of the sign-off run)

   ====  ===============  ===================================  =====================
   Rail  Block's drop     Worst at                             Left to the chip grid
   ====  ===============  ===================================  =====================
   VDD   2.14% (15.0 mV)  ``u_cc.u_macro`` (93.452, 195.552)   0.86% (6.0 mV)
   VSS   2.26% (15.8 mV)  ``u_cc.u_macro`` (93.452, 195.168)   0.74% (5.2 mV)
   ====  ===============  ===================================  =====================

Clocks
------

Each clock enters at one pin on the north edge and reaches its registers
through the block's own tree. An arrival below runs from the clock pin to a
register's clock pin, midway between its early and late value under the 5%
derates, with a BUFx2 driving the pin.

.. table:: Register clock arrival (ps), sign-off run

   ============  ======  =========  =====  ========  ======
   Clock         Corner  Registers  Mean   Earliest  Latest
   ============  ======  =========  =====  ========  ======
   ``core_clk``  ss      11,352     326.2  314.9     339.2
   ``core_clk``  ff      11,352     203.2  194.3     215.5
   ``apb_clk``   ss      88         89.0   88.2      89.8
   ``apb_clk``   ff      88         49.4   48.7      49.9
   ============  ======  =========  =====  ========  ======

The skew of ``core_clk`` is 24.3 ps at ss, and the registers at the ports lie
within 7.4 ps of their clock's mean arrival (``clock_skew_ns`` and
``port_skew_ns`` in the report).

The port budgets count from the register nearest the mean arrival, so the
latency that they assume is the mean. The hand-off constraints state each
budget against the clock port with the arrivals below, written in their
comments. They come from the layout tool's timer on the flow's extraction,
which also wrote the models and the SPEF, while the sign-off figures above
come from OpenROAD's timer on the sign-off run's own extraction. For ``core_clk`` the hand-off means lie 5 to 6 ps below the
sign-off ones, and for ``apb_clk`` within 1.3 ps of them.

.. table:: Arrivals of the hand-off constraints (ps), both modes

   ============  ======  =======  ========================  ========================
   Clock         Corner  Mean     Reference register early  Reference register late
   ============  ======  =======  ========================  ========================
   ``core_clk``  ss      320.352  293.291                   347.413
   ``core_clk``  ff      198.087  183.307                   212.867
   ``apb_clk``   ss      90.315   82.914                    97.733
   ``apb_clk``   ff      49.847   45.961                    53.724
   ============  ======  =======  ========================  ========================

Drive each clock pin at least as hard as a ``BUFx2_ASAP7_75t_R``, which
sign-off assumes at every input. A stronger driver brings the registers'
clock earlier. With a ``BUFx12f_ASAP7_75t_R`` on the clock pins, the mean
arrival at ff moved from 198.1 to 188.4 ps on ``core_clk`` and from 49.8 to
38.9 ps on ``apb_clk``, timed on the routed block of commit d2a5590 (run
record *Closure under the outline limit*). The Liberty models already show
the earlier arrival, because they are written without a driving cell.

Port budgets
------------

The specification gives each interface a budget outside the block, as an
input or output delay from the mean clock arrival. The block meets its part
with the slack below, from the port timing of the routed block under the
project's constraints that the sign-off run's views step wrote
(``build/views/timing/project_func_ss.tsv``). The hand-off constraints give
the same slack within 0.001 ps. Slack is counted after the clock
uncertainties of 27 ps setup and 8 ps hold on ``core_clk`` and 300 ps setup
and 8 ps hold on ``apb_clk``.

.. table:: Budgets and worst slack in the functional mode at ss (ps)

   ===================================  =====  =================  ================  ============
   Port class                           Clock  Budget, max / min  Setup slack       Hold slack
   ===================================  =====  =================  ================  ============
   Input stream, inputs                 core   400 / 0            81.5              58.2
   Input stream, ``s_axis_tready``      core   400 / 0            144.7             209.8
   Output stream, outputs               core   445 / 0            134.3             105.1
   Output stream, ``m_axis_tready``     core   445 / 0            61.6              88.1
   APB inputs                           APB    4,000 / 0          5,188.9           80.2
   APB outputs                          APB    4,000 / 0          5,408.5           150.3
   ``scan_in[0]``, ``scan_out[0]``      APB    4,000 / 0          5,513.0, 5,159.9  103.7, 432.9
   ``scan_in[7:1]``, ``scan_out[7:1]``  core   400 / 0            155.9, 181.3      104.3, 120.7
   ``core_rst_n``, ``apb_rst_n``        own    889 from the pin   464.9             not timed
   ===================================  =====  =================  ================  ============

Hold is thinnest at ff, and the same in both modes. The table gives the
worst hold slack of each port class there from the sign-off run's own timing
(``make timing-paths`` on its folder, ``build/timing_paths/hold_classes.txt``,
and for the scan ports its endpoint table, both in the run record *Closure
under the outline limit*), and beside it from the views' port timing, which
the models follow within 1.5 ps. The two differ by their timer and
extraction, as above, and by the register nearest the mean that each counts
the budgets from. On the output stream the views read 15.6 ps less, so plan
with the smaller figure until your own flat run has timed the block.

.. table:: Hold slack at ff by port class (ps)

   ================================  ========  ==========
   Port class                        Sign-off  Views
   ================================  ========  ==========
   Input stream, inputs              23.7      25.1
   Input stream, ``s_axis_tready``   108.0     93.5
   Output stream, outputs            63.9      48.3
   Output stream, ``m_axis_tready``  37.7      37.3
   APB inputs                        38.7      32.9
   APB outputs                       69.4      70.4
   Scan inputs                       35.9      39.6
   Scan outputs                      71.0      55.9
   ================================  ========  ==========

Your tree must reach each clock pin earlier, by the block's mean arrival,
than the chip's registers that exchange data with the block. With the
outside using its whole budget, the slack left at the ports allows your
registers' clock the offsets below from the block's mean arrival. An earlier
clock at your registers costs the block's input hold and output setup, and a
later one its input setup and output hold. Each limit is the smaller of the
two figures above. In a flat run of the chip, hold inside a block has read 4
to 6 ps worse than alone (the sign-off command's notes on closing), so keep
that much in hand.

.. table:: Window for the chip's registers (ps), functional mode

   ============  ==================  ==================================  ================  ==================================
   Clock         Earlier by at most  Set by                              Later by at most  Set by
   ============  ==================  ==================================  ================  ==================================
   ``core_clk``  23.7                Hold of ``s_axis_tdata[62]`` at ff  48.3              Hold of ``m_axis_tdata[38]`` at ff
   ``apb_clk``   32.9                Hold of ``apb_pwdata[7]`` at ff     69.4              Hold of ``apb_prdata[31]`` at ff
   ============  ==================  ==================================  ================  ==================================

Resets
------

Each reset input is active low and is synchronized to its own clock inside
the block, on assertion and on release. No register has an asynchronous
reset, so both clocks must run while a reset is low. Hold each reset low for
at least 3 cycles of ``apb_clk`` plus 3 of ``core_clk`` (33 ns at the nominal
clocks), and start APB accesses from the sixth rising ``apb_clk`` edge after
``core_rst_n`` rises, and from 3 cycles of ``apb_clk`` plus 3 of ``core_clk``
after the rise, since an earlier one may be refused. The interface sets
no order between the two resets. ``core_rst_n`` alone clears the engine and
every register, closes both streams and leaves the weight memory as it was,
while the APB side runs on and refuses accesses. ``apb_rst_n`` alone clears
the APB side of the register path, and the engine runs on. *Bael-NPU
interface*, section Resets, gives the outcome of an access that meets either
reset.

In the functional mode each reset input reaches only the first flop of its
synchronizer, bounded to 889 ps from the pin with no hold check. In test
mode both bypass the synchronizers, bounded to 5 ns.

Scan
----

Every flip-flop except the ten synchronizer stages is a scan flip-flop on
one of eight chains, which are stitched in the layout. The RTL ties
``scan_out`` low, so only the netlists carry the chains.

.. table:: Scan chains (project scan check of the sign-off run)

   ======  ===================================  ============  ==========  =========
   Chain   Ports                                Clock         Flops       Inverting
   ======  ===================================  ============  ==========  =========
   0       ``scan_in[0]``, ``scan_out[0]``      ``apb_clk``   82          No
   1 to 6  ``scan_in[i]``, ``scan_out[i]``      ``core_clk``  1,621 each  Yes
   7       ``scan_in[7]``, ``scan_out[7]``      ``core_clk``  1,622       No
   ======  ===================================  ============  ==========  =========

To shift, hold ``test_mode`` and ``scan_en`` high and run both clocks at
10 ns (100 MHz), so a full load of the longest chain takes 1,622 cycles. In
operation both stay 0 (*Bael-NPU interface*, section Test ports). Both
modes hold ``scan_en`` and ``test_mode`` constant by case analysis, so
neither is timed. Change ``scan_en`` only while the clocks stand still
between shift and capture, and let it settle before the next edge.
In test mode the tester controls reset directly through the reset inputs.

Sign-off times the shift mode at 10 ns with the budgets above. Its worst
setup slack is 608.2 ps at ss, and its worst hold slack 9.9 ps at ff, on the
same register pair as in the functional mode. The project's scan check
shifts patterns through every chain of the finished netlist in simulation
and passed. It does not cover capture cycles or fault coverage (*Bael-NPU
project checks*, section Scan shift).

Estimates and open points
-------------------------

* The SRAM macros have typical timing views only. Sign-off and the hand-off
  constraints derate their delays by 10%, so every path through a macro is
  an estimate. No worst port path starts or ends at a macro.
* The macros' power is the Liberty figure (31.5 mW) plus the
  specification's estimate (20.2 mW, from 2.5 mW for each 256x128, 1.5 mW for
  the 256x64 and 1.2 mW for the 128x64), so the block's 73.6 mW and its
  static drop are estimates.
* No LVS of the supply netlist (``bael_npu_lvs.v``) at a top has been run,
  and it has not been compared with the GDS. ASAP7 has no LVS deck, so the
  block's own LVS traced the GDS's metal to the cells' pins and took the
  macros at their LEF pins.
* The asynchronous crossings between ``apb_clk`` and ``core_clk`` inside the
  block are not in the Liberty models, and there is no model of the shift
  mode. You must time both flat, from ``bael_npu.v``, ``bael_npu.spef`` and
  the hand-off constraints of the mode.
* The model does not carry the bound on the reset inputs. It times them
  against their clock instead and reads 283.7 ps (ss) and 176.1 ps (ff) too
  much slack at ``core_rst_n``, so time the reset inputs flat too.
* The tt model is not compared with flat timing. No top-level router has
  been tried on the abstract, whose obstructions cover the pins too.
