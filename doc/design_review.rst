Bael-NPU design review
======================

The specification was reviewed before design work by working concrete cases
through it. The first review looked for faults in ordinary operation (O), in
limits, errors and mode changes (L), and in budgets (B). A second review of
the corrected specification settled five further cases (R1 to R5). Every
finding below is fixed in the specification. Where a later fix replaced an
earlier one, the row says so. The covering runs are testbench runs, named by
their ``+test=`` argument, and flow or sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A core reset in mid-traffic does not reach registers behind a closed
       clock gate. ``RUN``, the geometry and the FIFO state keep old values,
       so the engine restarts in mid-frame and stale pixels leave first.
     - High
     - Every clock gate's enable includes its domain's synchronized reset.
       Each reset lasts at least three cycles of the slowest clock it must
       clear.
     - ``+test=core_reset`` on the RTL, and in sign-off's gate simulation
       of the synthesized and final netlists from three random starts and
       from all ones
   * - L2
     - At the frame's top and left edges, layer-1 results at row or column -1
       are computed from zero input plus bias. After ReLU they are not zero,
       so layer-2 outputs at frame row and column 0 are wrong. The last two
       rows and columns of a stripe are never produced.
     - High
     - Every pixel and layer-1 result outside the frame is zero, forced from
       the geometry registers. Each stripe gets one tile column of overlap on
       each inner side and a padding tile row at the bottom, completed by R1.
     - ``+test=borders``, ``+test=wide``
   * - L3
     - Clearing ``RUN`` in mid-tile lets a bias write land between two groups
       of one tile, and a width change in mid-stripe makes the column counter
       miss its end. A layer-2 write-back that waits for a next tile keeps
       ``BUSY`` from ever clearing.
     - Medium
     - Configuration writes other than ``CTRL`` and ``STATUS`` are refused
       while ``BUSY`` is set. ``GEOMETRY`` is taken at each frame start. The
       layer-2 write-back never waits for a next tile. What a stop discards
       is settled by R2.
     - ``+test=stop``, ``+test=registers``
   * - L4
     - A core reset just after the acknowledge has crossed clears the
       read-data register, so the APB read ends without error but returns 0.
     - Medium
     - The core's captured access and answer registers have no reset and load
       only on a request. An access answered before a core reset ends with
       the value read before it.
     - ``+test=reset_handshake``
   * - L5
     - With ``scan_en`` held at 1 by case analysis, an ASAP7 clock gate passes
       no edge in the layout's timing. Registers behind gates then get no
       shift-mode hold repair and fail first at sign-off.
     - Medium
     - The layout's constraints leave ``scan_en`` free. Only the sign-off
       modes hold it by case analysis.
     - Sign-off run, shift mode, hold at FF
   * - O1
     - In the first tile row, a tile's corner comes from the column cache,
       which the tile before it filled from row-cache words of the previous
       frame.
     - Medium
     - The row cache reads as zero in the first tile row, and the corner
       copies of that row write zero. The column cache reads as zero in the
       first tile column only.
     - ``+test=workload`` (two frames back to back with different content),
       ``+test=stalls``
   * - O2
     - A bubble inside the first ``LANES`` slots of a tap shifts a lane's read
       slot against its pixel, so the lanes after the bubble multiply the
       previous tap's pixel.
     - Medium
     - A group starts only when everything it needs is there, and then runs
       its 72 slots without a bubble. The scheduler asserts this.
     - Scheduler assertion in every run, ``+test=stalls`` (input gaps and
       output backpressure)
   * - O3
     - A 24-bit bias of 0x7FFFFF plus 72 products of -128 x -128 wraps the
       24-bit accumulator, so ReLU gives 0 where 127 is due.
     - Medium
     - The bias is 23 bits signed and sign-extended. The worst sum, 5,373,951
       in magnitude, fits 24 bits.
     - ``+test=extremes``
   * - O4
     - At five and six lanes the last group of a layer is partly masked, so a
       tile takes 7,488 or 6,192 cycles, not 72 / ``LANES`` x 512. A fixed
       limit of 9,216 would hide stray bubbles.
     - Medium
     - The specification gives 2 x ceil(256 / ``LANES``) x 72 cycles a tile,
       and the throughput limit is tightened to it once ``LANES`` is set.
     - ``+test=workload``, figure ``tile_cycles``
   * - B1
     - The reset synchronizer asserts at once, but ``s_axis_tready`` and
       ``m_axis_tvalid`` clear only at the next edge, so each port completes
       one transfer while in reset.
     - High
     - Replaced by R4. Ports and logic enter reset at the same edge, with the
       ports gated by the registered reset.
     - ``+test=core_reset``
   * - B2
     - An eight-wide requantizer is about 12,000 cells, not 5,000, and a MAC
       about 500. An outline of 97 x 340 um is then too small, and the rule
       for arranging the macros picks the wrong column.
     - Medium
     - The requantizer works one channel a cycle from per-lane holding
       registers. The estimate is redone (34,000 cells at four lanes, 4,600 a
       lane) and the outline becomes about 101 x 352 um, recomputed from the
       first synthesis. A cell ceiling of 72,000 was not adopted, because
       synthesis settings alone move the count by half, so the locked ceiling
       stays at twice 48,000.
     - First synthesis at four, five and six lanes, floorplan run
   * - B3
     - An early macro clock of 50 ps at SS shrinks to about 29 ps at FF. The
       macros' 50 ps input hold then leaves -1 to +6 ps at the 1,184 macro
       inputs.
     - Medium
     - The macro clock is early by at least 45 ps at FF (about 80 ps at SS).
       The longest macro input path, about 300 ps, affords it.
     - Sign-off run, hold at FF on the macro pins
   * - R1
     - The rightmost stripe has no tile column past the frame's right edge,
       so the frame's last two output columns are never produced. Whether
       ``HEIGHT`` counts the padding row is left open, which moves the bottom
       zeroing by one tile row.
     - High
     - The rightmost stripe receives a padding tile column on its right, and
       ``RIGHT_EDGE`` zeroes its input and the layer-1 results from that
       column on. The last tile row is always padding, and ``HEIGHT`` counts
       the frame's tile rows without it (135 for 2160 rows).
     - ``+test=borders``, ``+test=wide``
   * - R2
     - A stop leaves a tile buffered but not started. After ``RUN`` is set
       again the DMA restarts at a frame start, but the engine computes the
       old tile first, so every later tile is one position off and reads the
       wrong cache columns.
     - Medium
     - A stop or a core reset abandons the frame and empties the input
       buffers, a partly received tile included. A tile whose layer 1 has
       started finishes. After ``RUN`` is set, the engine drops beats until a
       frame start.
     - ``+test=stop``, ``+test=malformed``, ``+test=core_reset``
   * - R3
     - The register list gives a 24-bit bias while the accumulator allows 23
       bits, so a write of 0x00400000 silently becomes -4,194,304.
     - Medium
     - The bias registers hold 23 bits signed. A write whose bits 31:22 are
       not all equal is refused with ``apb_pslverr``.
     - ``+test=registers``, ``+test=extremes``
   * - R4
     - With the reset asserted asynchronously, ``s_axis_tready`` falls at any
       point of the cycle, on a path bounded only by a maximum delay. The DMA
       and the engine can then sample it on opposite sides of one edge and
       disagree on whether the last beat was taken.
     - High
     - Each domain's reset is synchronized on assertion as well as release.
       Ports and logic enter reset on a clock edge, and the port gating by the
       registered reset is an ordinary timed path, not a maximum delay.
     - ``+test=core_reset`` (reset at several points of the cycle with both
       streams busy), sign-off timing of the port paths
   * - R5
     - A core reset falls while a request crosses. The APB side ends the
       access with ``apb_pslverr``, but the request still reads high in the
       core's synchronizer when the reset ends, so the core carries out the
       refused write.
     - Medium
     - After a core reset the engine takes a request only after it has seen
       the request line low. The request synchronizer is not reset, so it
       always shows the level of the line.
     - ``+test=reset_handshake``, ``+test=core_reset``

Review of later changes
-----------------------

The changes made after the first sign-off runs (carry-save accumulators, the
shifting lane pixel register, reset registers loaded together at the third
edge, the port register with a skid register, the hold of layer-1 results
while a write-back is due, and macros 0.48 um apart in a column) were
reviewed in the same way, from the requirements, the specification and the
interface alone. The arithmetic of the carry-save rows, the lane and weight
alignment, the credits under backpressure and the result hold held under the
cases worked through them. Three faults were found.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The flow raised a short core to the sum of the macro heights without
       the 0.48 um gaps, so a core between 336.00 and 337.92 um tall would
       leave the top macro of the west column past the core edge.
     - Low
     - The column height now includes one gap per macro, and the
       specification derives 337.92 um and 7.14 um of spare.
     - Floorplan run and ``make check-floorplan`` (macros flush with the
       core), sign-off's macros check
   * - C2
     - The reset outcomes counted cycles without saying from which edge, and
       an access that the APB side ends at the edge at which it enters reset
       ends normally, which the table did not allow.
     - Low
     - The table counts rising ``apb_clk`` edges after the reset input
       changes and gives the normal ending as an outcome.
     - ``+test=reset_handshake``, ``+test=apb_reset``
   * - C3
     - One port reset register gates both streams, whose pins are 345 um
       apart, so one gating path crosses the die within its output budget.
     - Low
     - None, because sign-off measures the worse path, to ``m_axis_tvalid``,
       with 148.5 ps to spare at SS. The RTL stays frozen.
     - Sign-off slack, output setup at SS

Review of the 1.25 GHz grade
----------------------------

The plan of the 1.25 GHz grade (the specification's section Speed grade at
1.25 GHz) was reviewed once against the budgets, with the requirements, the
plan, the grade's limits and release 1.0's closure record. The review
worked the grade's period through the flow's constraints, the outline
derivation, the stream input budgets, the budget's base and the hold of the
scan links. Five faults were found, each fixed in the plan before the
grade's sign-off runs. The covering runs are those of the run record
*1.25 GHz grade*.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Synthesis and every layout stage read the flow constraints, which fix
       the core period and the bounds of scan enable, the reset inputs and
       the crossings at 889 ps. With only a functional file at 800 ps the
       flow would repair to 889 ps, and sign-off would read about -24 ps on
       the stream inputs and -3 ps on the MAC sums.
     - High
     - The grade has its own flow, functional and interface constraints
       with the core period and every one-period bound at 800 ps. Each
       stage's log states the period that it timed.
     - The grade's stage logs (``timed at a core_clk period of 800 ps``) and
       its sign-off timing, run 1: +24.9 ps setup at SS
   * - G2
     - The floorplan derives the outline from the synthesized cell area at
       53%, and about 1.6% more cell area moves the core up one width step
       to 100.224 x 350.73 um (35,152 um2), over the outline goal and off
       release 1.0's pins.
     - High
     - The grade sets release 1.0's core (95.472 x 345.060 um) and places
       every pin as release 1.0's floorplan has it. The floorplan reports
       the utilization reached (53.1%).
     - Goal ``die_area_um2`` (34,865 um2), and the grade's LEF, which
       ``make grade-views`` finds equal to release 1.0's
   * - G3
     - Balancing the reference and capture clocks recovers at most about
       15 ps of the 49 ps gap under the 5% derate, and moving the stream
       capture registers later costs their hold at FF (23.7 ps to about
       9 ps), under the 17 ps allowance for port paths. The routed repair's
       25 ps margin covers only the APB and scan inputs.
     - Medium
     - At most 15 ps is budgeted from clock balancing, and every input-port
       class must keep 17 ps of hold at FF, with the repair margin extended
       to any port class that needs it. No balancing was needed, and no
       class needed the margin.
     - Hold by class at FF, run 1: input stream 18.1 ps, ``m_axis_tready``
       22.9 ps, APB 31.2 ps, scan 33.1 ps
   * - G4
     - The plan's budget started from release 1.0's paths, but the grade
       builds release 1.1's RTL, whose new saturation stage met 889 ps only
       after threshold swaps.
     - Medium
     - The budget is taken from release 1.1's database by path class, with
       the requantizer's last stage as its own class (-6.6 ps at 800 ps,
       against +32.1 ps for release 1.0).
     - Setup by class, run 1: requantizer last stage +54.0 ps
   * - G5
     - The worst hold paths are direct scan links at 9.9 ps at FF. An SLVT
       scan flop cuts about 3.7 ps, which leaves about 6 ps, and a flat chip
       run moves hold by 4 to 6 ps.
     - Medium
     - The flow swaps every SLVT flop that drives a direct scan link back
       to LVT after each setup repair, and every internal class must keep
       6 ps at FF.
     - Run 1: 70 and 2 flops swapped back, none SLVT at finish, scan shift
       8.5 ps at FF

Not changed: the scaled estimate of the 128x64 file is 1.34 mW, since the
three estimates are rounded up from the ratio 889/800 (1.3335 mW exact).

Review of the low-power implementation
--------------------------------------

The plan of the low-power implementation (the specification's section
Low-power implementation) has five findings against its first form, worked
from release 1.1's sign-off power run, its clock-tree stage reports and
release 1.2's hold by class. Each was fixed in the plan before the
implementation's sign-off runs. The covering runs are those of the run
record *Low-power implementation*.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A split of clock, sequential, combinational and leakage counts
       leakage twice and gives the macros' 1.2 mW of leakage to the cells,
       so threshold swaps look worth about half the budget when they give
       about 0.1 mW.
     - Medium
     - The split takes internal, switching and leakage power of each cell
       role from the instance table with the macros removed, and checks
       that the roles add up to ``power_mw - macro_power_mw -
       pad_power_mw``. The cells leak 0.030 mW at TT, so threshold swaps
       are no measure.
     - The split before and after in the run record
   * - P2
     - Fewer tree levels at the same macro lead add root delays: one level
       fewer leaves about 34 ps of lead at FF and the fourth BUFx24 is
       added; two fewer leave about 15 ps and the stage stops.
     - Medium
     - The clock tree's line of the budget counts the root delays with the
       tree. The RVT tree is slower than the release's, so its own delay
       gives most of the macro lead and at most one root delay is added
       (run 20 needed none, run 24 one, 0.025 mW).
     - The clock-tree stage's lead report and the clock lines of the split
   * - P3
     - Nothing holds the stream inputs at 17 ps of hold at FF: release
       1.2's fresh layout dropped them to 18.1 ps with no measure aimed
       there, and cheaper padding or moved register clocks can leave them
       between 5 and 17 ps while the flow and sign-off pass.
     - Medium
     - The routed repair's 25 ps port margin is extended to ``s_axis_t*``
       and ``m_axis_tready`` in the implementation's settings.
     - Hold by class at FF in the run record
   * - P4
     - 21.94 - 2.2 = 19.74 mW misses the goal of 19.7.
     - Low
     - The budget's floor is taken from release 1.1's own figures:
       21.954 - 19.7 = 2.254 mW, with a reserve.
     - The goal ``cell_power_mw`` in the sign-off run
   * - P5
     - Release 1.2's finished DEF has no full recorded SHA-256, so no check
       proves it unchanged after a shared script changes.
     - Low
     - ``release-defs-check`` holds its full hash, and was seen failing on
       a hash that differs in its last digit.
     - ``make signoff``

The plan of the spare cells (the specification's section Spare cells) has
four findings against its first form, a starting group of two INV, two
NAND2 and two NOR2 with AOI21 and AOI22 beside a flop, with ties on every
pin. They were worked from release 1.1's change list, the kit's SS Liberty
and the layout stages' run checks, and fixed in the plan before the first
layout of release 1.4. The covering runs are those of the run record
*Spare cells*.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Release 1.1's datapath change on a group of NAND2, NOR2, AOI and
       INV becomes 99 gates and 22 levels, 613 ps at SS against the
       137.4 ps of its class, and no metal-only change can resize or swap
       thresholds as release 1.1's ECO had to.
     - High
     - The mix is derived from the mapped cone: datapath groups with AO21,
       OR3, OR2, AND2 and AND3 in LVT near the requantizer and scheduler,
       which take the case to 50 gates, 14 levels and 372 ps. The plan
       states that a change of that depth needs new base layers, and the
       largest change that each class can carry.
     - The mapped case's estimate in the plan, and the next change's
       sign-off
   * - S2
     - A spare flop or clock gate whose clock pin is on a tie net is an
       unclocked register, so the first layout stage after the spares
       fails its run checks, and sign-off's constrained check fails too.
     - High
     - The spare flops and gates are clocked by ``core_clk`` before the
       clock tree is built, and are not dont_touch.
     - The stage checks and sign-off of release 1.4
   * - S3
     - Spare flops off the chains fail the floorplan check's scan rule in
       CI and in ``make signoff``, and spares present at the stitch with a
       tied clock stop it.
     - Medium
     - The spare stage stitches the chains again by location after it
       creates the spares, so every spare flop is on a core chain.
     - The floorplan check, the spare-cell check and the scan shift
       simulation through every chain
   * - S4
     - A new configuration bit held in an APB-domain flop and read by the
       scheduler is an unsynchronized crossing that no crossing entry
       covers.
     - Low
     - The control case's bit is in the core domain, loaded from the held
       write data under the existing synchronized request.
     - The plan's control case, and the next change's crossings check

Review of the tile hold
-----------------------

The plan of the tile hold (the specification's section Tile hold) has four
findings against its first form, a ``HOLD`` bit in ``CTRL`` made by release
1.1's derivation of a change list from the resynthesized netlist. They were
worked from the patched RTL, release 1.4's finished netlist and the bench's
port checks, and fixed before the first layout of release 1.5.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - Release 1.1's derivation stops on a register that release 1.4 lacks
       and on clock-gate enables that the new synthesis changes, and would
       copy the whole fan-out of the scheduler's ``start``, whose nets all
       change and run several adder levels deep, where the other core logic
       carries one spare level.
     - High
     - The change list is a net edit of release 1.4's finished netlist on
       26 spare cells: the decode, the strobes, the flop's hold and reset
       gates, the read-back, ``HELD`` and one gate on the ``run`` term of
       the tile start, with six spare buffers along the channel.
     - The frozen goals and equivalence of release 1.5
   * - T2
     - As ``CTRL[1]``, a driver's stop (``CTRL`` = 0x0) followed by the
       power manager's read-modify-write (0x3) sets ``RUN`` again and gets
       the driver's configuration writes refused, and a driver's restart
       (0x1) clears a hold.
     - Medium
     - ``HOLD`` is a register of its own at 0x018, writable while ``BUSY``
       is set.
     - The bench's ``hold_registers`` and ``hold_stop`` cases
   * - T3
     - A hold moves beats, not their values, so the hold cases give the
       model's output on release 1.4 too, and a run that must fail there
       either fails CI or proves nothing.
     - Medium
     - The bench fails a hold case on its own port checks (an output beat
       of a later tile while held, an input beat past the full buffers and
       the two ahead, a wrong ``HELD``, a refused ``HOLD`` access). The
       sustained workload is not a must-fail case.
     - ``tile-hold-bench-release`` in CI
   * - T4
     - ``BUSY`` and ``FRAME`` stay set while held, so the power manager
       cannot see the pause take effect.
     - Low
     - ``STATUS[2]`` is ``HELD``.
     - The bench's hold cases

Review of the five-lane derivative
----------------------------------

The plan of the five-lane derivative (the specification's section Five-lane
derivative) has five findings against its first form. They were worked from
the Makefile's rules, the layout settings, the limits, the benches and the
patched RTL, and each is fixed in the plan. The covering runs are the
derivative's own.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - Over release 1.4's settings the derivative inherits release 1.0's
       core (``core_outline`` of the low-power settings), and the shared
       rule of the release 1.1 implementations gives it release 1.0's pins
       as a reference and release 1.1's RTL. The floorplan would fill
       release 1.0's core to about 55% (54.9% with the first five-lane
       netlist) and report that share as not held, and a die area goal
       taken over from release 1.4 would lock 34,866 um2 as if it were
       derived.
     - High
     - The derivative has a rule of its own on release 1.5's patched
       sources, with no outline, pin or outline-check reference, and
       ``flow/settings_five_lanes.tcl`` unsets ``core_outline``. The
       outline is derived at 53% (101.520 x 355.320 um).
     - The floorplan check on the derivative's own floorplan
       (``make five-lanes-check-floorplan``, 53.0% of 34,117.2 um2) and
       the outline derivation in its floorplan log
   * - D2
     - The bench cannot override ``LANES``, and the Makefile passes
       synthesis and equivalence the 4 that it reads from the unpatched
       RTL, so a four-lane netlist would pass CI beside an RTL bench that
       reports 7,488 cycles a tile. The tile hold's bench patch also fixes
       a tile at 9,216 cycles.
     - Medium
     - ``LANES`` = 5 is an RTL patch applied after release 1.5's, every
       target of the derivative reads the count from the patched sources
       (``FIVE_LANES_COUNT``), and a bench patch judges the hold cases and
       the workload's figure in five-lane tiles of 7,488 cycles.
     - ``make five-lanes-four-lane-check``, in which release 1.5's
       four-lane netlist must fail the derivative's equivalence and gate
       simulation
   * - D3
     - A power goal scaled by the tile period (18.737 x 9,216 / 7,488,
       23.0 mW) ignores the 22,628 cycles that the workload run spends
       outside tile work, so it admits about 2.5% more standard-cell
       energy than release 1.5 spends.
     - Low
     - The goal is 22.4 mW, release 1.5's 18.737 mW scaled by the run's
       own cycles (188,516 / 157,412), and sign-off records the
       standard-cell energy.
     - Sign-off's ``cell_power_mw`` and ``cell_energy_nj``
   * - D4
     - Raising the cell setting to 121,000 relaxes a locked bar that five
       lanes fit (49,294 cells synthesized in the estimate, 46,963 at the
       first synthesis, against 96,000).
     - Low
     - The setting stays at 96,000.
     - Sign-off's cell count
   * - D5
     - Five-lane runs of the reference model and the write-back ordering
       models were planned, but none of them holds a lane count or the
       engine's cycle counts, and the write-back timer starts at slot 71
       of a layer's last group whatever the lane count.
     - Low
     - No new model runs. The specification gives the argument from
       slot 71 for every lane count up to eight.
     - The scheduler's assertions in the five-lane bench
       (``make five-lanes-bench``)

Review of the five-lane closure plan
------------------------------------

The plan that closes the five-lane derivative as release 1.6 has five
findings against its first form. They were worked from the first pass's
sign-off reports (power by instance, clock slew, timing by class), its
layout logs and the release 1.5 run. Each is fixed in the plan, and the
covering figures are those of the derivative's release run (run record
*Five-lane closure*).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 34 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The plan expected the clock and register energy to fall at five
       lanes. The MAC array's registers are ungated and clock in every
       cycle of the run, tile work or not, so five lanes clock
       5 x 157,412 = 787,060 lane-cycles against 4 x 188,516 = 754,064
       (+4.4%). At release 1.5's energy per lane-cycle the block would
       still take about 3,214 nJ (22.97 mW) against the goal's 3,134 nJ.
     - High
     - A savings budget by net group with a reserve, measured on the first
       pass and on release 1.5's sign-off run before the next run, and
       clock gates over the MACs' bias registers as one of its measures.
     - Sign-off's ``cell_power_mw`` and ``cell_energy_nj``, and the energy
       by net group in the run record (``make five-lanes-energy``)
   * - C2
     - Moving each lane's hold registers beside its accumulators still
       leaves 1,920 held-sum nets crossing the MAC array's north edge to
       the channel select, and grows the array's region by about 18%.
     - Medium
     - A channel pick within each lane, kept as nets and placed in the MAC
       array's region with the hold registers, so that 240 bits cross.
       The region is sized with them (4,991 um2 of cells at 45%).
     - Global route overflow, and the placed class of the requantizer
       before its last stage (``make five-lanes-placed-classes``)
   * - C3
     - Trimming the port hold repair frees about 24 ps at SS on
       ``m_axis_tready``, short of +50 ps. The rest would come out of the
       port hold margin set after release 1.2's 18.1 ps case.
     - Medium
     - The rest from placement or the port-skew room, never from the hold
       margin, or the figure reached stated.
     - The setup and hold classes at sign-off in both modes
       (``make timing-paths``)
   * - C4
     - A lower macro lead would add hold buffers on the macro inputs (47.4
       ps at FF in the first pass) rather than remove them from the macro
       outputs, which held +100 ps unpadded in release 1.4.
     - Medium
     - Sort the hold buffers by class first, derive the lead's bounds in
       the specification, and fix the tree's depth at its cause.
     - Hold buffer counts by class and stage
       (``make five-lanes-hold-classes``) and the macro-input hold class
   * - C5
     - The energy fallback left a pending row while the release asked for
       ``--release`` to pass, which admits nothing open.
     - Medium
     - The fallback's verdict lines are stated: the plain run ends
       ``SIGNOFF OPEN`` with the energy row alone open, and ``--release``
       fails on it.
     - The clean run's verdict lines
