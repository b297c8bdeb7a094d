Bael-NPU verification
=====================

Bael-NPU is verified at its ports against *Bael-NPU interface*. A reference
model written from that document computes every output pixel of a frame, and
a self-checking testbench drives the engine with the model's cases and
compares each output beat with the model's. The testbench never looks inside
the design, so the same runs serve the RTL and the netlists, and the engine's
lane count does not matter to them.

Reference model
---------------

``model/bael_model.py`` uses the Python standard library only. It computes
both layers over a whole stripe as *Bael-NPU interface*, section Stripe
geometry, defines them: the stripe pixels ``S`` with padding tiles read as
zero, the layer-1 results ``R1`` with the rows and columns outside the frame
forced to zero, and ``O``, cut into output tiles two pixels up and left of the
input tiles. The requantizer follows section Convolution, with exact halves
rounded to the even neighbour.

Run its self-test with::

    python3 model/bael_model.py --self-test

The self-test checks the requantizer on 28 products with known results, exact
halves of both signs and saturation among them. It then cuts a frame of 48 by
32 pixels into a whole-frame stripe and into a left, a middle and a right
stripe of one tile column each, as the SoC cuts a 4K frame. Each stripe's
output must equal a plain zero-padded two-layer network on the pixels the
write DMA keeps, and must equal a tile walk that computes tile by tile
through row and column caches with the zero rules of the first tile row and
column. A run takes about 3 s.

The self-test has been seen to fail on a wrong rounding rule. With
``--round-half-up`` the model rounds exact halves up, and the self-test then
reports nine wrong products (for example ``5 >> 1`` gives 3 where 2 is due)
and exits with status 1.

Cases
-----

The model writes the testbench's cases, from fixed seeds, with::

    python3 model/bael_model.py --out tests/cases

The output is the same on every run and every Python version, because the
model uses its own random generator. ``tests/cases/README.rst`` gives the file
formats and what each case holds. The folder is about 1 MB.

Testbench
---------

``tb/bael_npu_tb.sv`` instantiates ``bael_npu`` once, as ``dut``, with its
default parameters. It holds ``test_mode``, ``scan_en`` and ``scan_in`` at 0.
It is made of these processes:

* Clocks. ``core_clk`` takes its period from ``+period_ns``, which the
  sign-off command appends to every run. ``apb_clk`` runs at 10 ns and starts
  at an odd offset in picoseconds that changes with ``+seed``, so that each
  run meets the clock crossing at another phase.
* The stream process sends the queued input beats, with random gaps when a
  run asks for them, and holds each beat until it is taken. It drives
  ``m_axis_tready`` always high, in random stalls, or held low from a given
  beat on, and compares every output beat with the next expected one.
* The APB master carries out queued register accesses in order. Each access
  is either checked (served, refused, or read back under a mask) or returned
  to the test unchecked.
* The loader reads a case's files and builds the frame's input beats and
  expected output. Padding tiles get random pixels.
* One process for each test, started by ``+test``.

The following checks are active in every run.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Check
     - Fails when
   * - Output data
     - an output beat differs from the model in data, ``m_axis_tuser`` or
       ``m_axis_tlast``, arrives when none is expected, or an expected beat
       does not arrive within 40,000 cycles
   * - Core reset
     - ``s_axis_tready`` or ``m_axis_tvalid`` is high at the fourth rising
       ``core_clk`` edge after ``core_rst_n`` falls or later, until ``RUN``
       is written again, and from power-up until ``RUN`` is first set
   * - APB reset
     - ``apb_pready`` is not low from the fourth rising ``apb_clk`` edge
       after ``apb_rst_n`` falls up to the second edge after it rises
   * - Stop
     - an input beat is taken after a write that clears ``RUN`` has ended
   * - Unknown values
     - ``s_axis_tready``, ``m_axis_tvalid`` or ``apb_pready`` is unknown
       after the first reset, or ``apb_pslverr`` at the end of an access
       (four-state simulation only)
   * - APB
     - an access is not answered in 400 ``apb_clk`` cycles
   * - Watchdog
     - a run is still going after 3 ms of simulated time

The first failure ends the run with a line ``BENCH FAIL`` and ``$fatal``. With
``+keep_going`` the run goes on and ends with ``BENCH FAIL`` and the number of
failed checks. A run that passes every check prints ``BENCH PASS`` last.

.. list-table:: Plusargs
   :header-rows: 1
   :widths: 25 75

   * - Plusarg
     - Meaning
   * - ``+test=NAME``
     - the test to run, from the table of runs below
   * - ``+seed=N``
     - seed of the random stalls, padding pixels and ``apb_clk`` offset
   * - ``+case=NAME``
     - the case of the ``stalls`` test, ``mixed`` by default
   * - ``+cases=DIR``
     - folder of the cases, ``tests/cases`` by default
   * - ``+period_ns=T``
     - ``core_clk`` period, 0.889 by default
   * - ``+watchdog_us=N``
     - watchdog in simulated microseconds, 3000 by default
   * - ``+keep_going``
     - report every failure instead of stopping at the first

Running the testbench
---------------------

The sign-off command builds and runs the testbench from ``design.json``,
whose ``bench`` entry lists the twelve runs::

    signoff run signoff/bael_npu.toml --only design,bench

To build and run it yourself with Verilator, from the repository root::

    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --top-module bael_npu_tb \
      -Mdir build/bench/obj -o bench tb/bael_npu_tb.sv rtl/*.v tb/models/*.v
    build/bench/obj/bench +test=workload +seed=1 +period_ns=0.889

``make bench-4state`` runs all twelve runs in the four-state simulator. The
commands are in ``tools/bench.mk``.

Runs
----

The times are Verilator run times on one core, without the build. Together
the twelve runs take about 7 s, and the sign-off command measured 8.5 s with
its own overhead. The runs were made at four, five and six lanes (the last
on a copy of the RTL with another ``LANES`` default). Each run gave the same
verdict at every lane count, and ``tile_cycles`` read 9,216, 7,488 and 6,192.

.. list-table::
   :header-rows: 1
   :widths: 22 52 14 12

   * - Run
     - Covers
     - Findings
     - Time (s)
   * - ``+test=workload +seed=1``
     - Two frames of ``mixed`` and ``mixed_b`` back to back with no stall,
       first tile row checked at every seam after a frame of other content.
       Prints ``FIGURE tile_cycles``, the mean period of tiles 2 to 8 of the
       first frame, and fails unless it lies within 1% above 9,216, 7,488 or
       6,192 cycles. Activity run for power.
     - O1, O4
     - 0.5
   * - ``+test=stalls +seed=2``
     - The same two frames with random input gaps (engine starved) and
       random output stalls (FIFO full). Fails if the stalls held back too
       little.
     - O1, O2
     - 0.7
   * - ``+test=stalls +seed=3 +case=small``
     - ``small`` and ``small_b`` (left edge, both ReLUs) under shorter,
       denser stalls.
     - O2
     - 0.3
   * - ``+test=registers +seed=4``
     - Reset values, read-back with unused bits masked, ``WADDR`` increment,
       unmapped, aliased and misaligned addresses, refused ``GEOMETRY`` and
       ``BIAS`` values, every configuration write refused while ``BUSY`` with
       no effect (the frame that follows proves the weights unchanged),
       ``STATUS.FRAME`` during a frame, ``LAST_ERROR`` and write-1-to-clear,
       and every register back at its reset value after a core reset.
     - L3, R3
     - 0.3
   * - ``+test=malformed +seed=5``
     - Beats before the first ``s_axis_tuser`` and between frames dropped
       without error, ``s_axis_tlast`` early, missing and late,
       ``s_axis_tuser`` inside the frame. Each error bit is read and cleared
       on its own, and the output is unchanged.
     - R2
     - 0.3
   * - ``+test=borders +seed=6``
     - ``edges`` (3 by 2 tiles, both edge bits, large biases), then width 1
       and one tile row with each combination of edge bits.
     - L2, R1
     - 0.7
   * - ``+test=wide +seed=7``
     - Width 32 with ``RIGHT_EDGE``.
     - L2, R1
     - 1.4
   * - ``+test=stop +seed=8``
     - ``RUN`` cleared before input, in the middle of tile 0's input, in
       layer 1 of tile 4, in layer 2 of tile 1 and while tile 2 drains from
       the output FIFO. Each time the tiles up to the stopped one arrive
       complete and no later tile does, ``BUSY`` stays set until the stopped
       tile has left and then falls, and a ``BIAS`` write in the stop is
       refused. ``RUN`` is also set again before ``BUSY`` falls, and the
       resumed frame is checked whole.
     - L3, O1, R2
     - 0.5
   * - ``+test=core_reset +seed=9``
     - Core reset in tile 0's input at 20% and 70% of the cycle, with both
       streams moving at 45% and 90%, and in layer 1 at 5%, three of them at
       the minimum length of 30 ns. After each, a write in the first APB
       cycle is refused, every register reads its reset value, and the
       streams stay idle while the testbench offers beats and takes output. The weights are written once
       only, so the last frame pair also shows that a core reset keeps them.
     - L1, B1, R2, R4, R5
     - 0.4
   * - ``+test=apb_reset +seed=10``
     - APB resets of minimum length and of 250 ns while frames run: a read
       and a stop request held over the reset and then carried out, an
       access in the first cycle after the reset, a ``WDATA_HI`` write held
       over the reset (``WADDR`` may advance by one or two), and both resets
       together at minimum length.
     - L1
     - 0.3
   * - ``+test=reset_handshake +seed=11``
     - A minimum-length core reset started at 81 points, about one core
       cycle apart, from before the start of a ``GEOMETRY`` read to after its
       end, and the same for a ``RELU`` write. A read either is refused or
       returns the value from before the reset, an access started in reset is
       refused, and a write never takes effect after the reset.
     - L4, R5
     - 0.3
   * - ``+test=extremes +seed=12``
     - ``extreme_relu`` and ``extreme_plain`` (biases of plus and minus
       2^22-1, all weights and pixels -128), then ``round1`` and ``round2``
       (exact halves of both signs, shifts of 0 to 31, scales of 1 to 65535,
       saturation) in each layer.
     - O3, R3
     - 0.5

Release 1.1 testbench
---------------------

Release 1.1 saturates every result to -127..127 (*Bael-NPU interface*,
section Convolution). Its testbench and model are the released ones with
the symmetric saturation ECO's patches, which make applies to copies in
``build/eco/symmetric_saturation/src/`` (``make eco-sources``). The released
``tb/`` and ``model/`` stay as they are.

The patched model saturates to -127..127. Its self-test checks 36 products
with known results, among them products that round to exactly -128
(``-128 >> 0``, ``-255 >> 1``, ``-510 >> 2``) and far below it
(``-(2**39) >> 31``), all of which give -127. With the released model's
bound the same table fails on eight of them. The patched model writes every
case again into ``tests/cases/symmetric_saturation/``, where eight of the
released cases expect other bytes, and adds ``saturate1`` and ``saturate2``.
In both, ReLU is off and each channel of the layer under test rounds to
exactly -128 or below on a sweep of every pixel value. ``saturate1`` tests
layer 1, and its layer 2 adds one, so that a layer-1 result of -128 would
leave the block as -127 where -126 is due. ``saturate2`` tests layer 2. The
model counts 772 layer-1 results of exactly -128 and 577 below it in
``saturate1``, and 3,077 and 2,112 in layer 2 of ``saturate2``.

The patched testbench runs the two new cases in ``+test=extremes`` after
the four it ran before, and every run fails on any output beat with a byte
of 0x80. Each run reads its cases from the new folder
(``+cases=tests/cases/symmetric_saturation``), as
``designs/bael_npu_symmetric_saturation.json`` lists them. The run count
stays at twelve::

    make eco-sources
    signoff run signoff/bael_npu_symmetric_saturation.toml --only design,bench

``make eco-bench-4state`` runs the twelve runs in the four-state simulator.
``make eco-bench-release`` runs the patched extremes run on the released RTL
with ``+keep_going``, and passes only when the run fails and each new case
shows mismatches of its own. On release 1.0 the run reported::

    BENCH FAIL extremes: tile 0 pixel 0: expected 817f817fc040817f (user 1, last 0), seen 807f807fc040807f (user 1, last 0)
    eco-bench-release: extreme_plain: 1024 mismatched beats
    eco-bench-release: round1: 69 mismatched beats
    eco-bench-release: saturate1: 256 mismatched beats
    eco-bench-release: saturate2: 1024 mismatched beats

On the patched RTL all twelve runs pass in Verilator (the extremes run in
0.8 s) and in the four-state simulator. Coverage and mutants of the patched
RTL are those of the ECO's sign-off run: 100% of lines, 99.1% of branches,
29 of 30 mutants caught and 20 of 20 in control logic, with the same
column-cache survivor as release 1.0. That draw holds no mutant on the
changed saturation lines, so the failing run on release 1.0 is what shows
that the testbench sees the change.

Release 1.2 testbench
---------------------

The 1.25 GHz grade implements release 1.1's RTL, so it runs release 1.1's
testbench and cases unchanged (``designs/bael_npu_1250mhz.json``). Only the
core period differs: the runs get ``+period_ns=0.8`` from the grade's design
file, and the sustained workload still takes 9,216 cycles a tile::

    make eco-sources
    signoff run signoff/bael_npu_1250mhz.toml --only lock,design,bench

In the grade's sign-off run all twelve runs passed on the RTL and in the
gate simulation of its synthesized and final netlists, and coverage and
mutants were those of release 1.1 (100% of lines, 99.1% of branches, 29 of
30 mutants and 20 of 20 in control logic).

Release 1.3 testbench
---------------------

The low-power implementation builds release 1.1's RTL at release 1.1's
clock, so its sign-off configuration names release 1.1's design file
(``designs/bael_npu_symmetric_saturation.json``): the same testbench, cases,
plusargs and core period of 889 ps, and the same sustained workload for
power::

    make eco-sources
    signoff run signoff/bael_npu_low_power.toml --only lock,design,bench

Its netlist differs from release 1.1's by 92 clock gates that synthesis
puts over registers with an enable. In release 1.3's sign-off run
(commit 1edb94d) all twelve runs passed on the RTL and in the gate
simulation of its synthesized and final netlists with those gates, and
coverage and mutants were those of release 1.1. ``make low-power-equiv``
proves the placed netlist equal to release 1.1's RTL with the gates taken
as the enables that they replace (``clock_gates: as_enables``), and the
scan shift check flushed all eight chains of the finished layout through
them.

Release 1.4 testbench
---------------------

Release 1.4 builds release 1.3's sources and synthesis, so its sign-off
configuration names the same design file, testbench and workload. Its
netlist adds only the spare cells, whose inputs are tied and whose outputs
are open but the spare flops' scan links. In release 1.4's sign-off run
(commit cb1c449) the bench, coverage, mutants and gate simulation items
passed, with coverage and mutants those of release 1.1. ``make
spare-cells-equiv`` proves the placed netlist with the spares equal to
release 1.1's RTL with scan enable held at 0. The scan shift check flushes
every chain, the spare flops included, through the finished layout, and the
spare-cell check traces each spare flop's chain from its scan input to its
scan output.

Release 1.5 testbench
---------------------

Release 1.5's testbench is release 1.1's with the tile hold's patch
(``eco/tile_hold/tb.patch``), on the patched sources that ``make
tile-hold-sources`` writes. Sign-off's design check takes at most twelve
bench runs, which release 1.1 already has, so a run can name several tests
(``+test=registers,hold_registers +seed=4,13``). They run in order, and
each later test starts from both resets with its own seed. Each hold test
joins an existing run, whose first test runs as before.

.. list-table:: Hold tests
   :header-rows: 1
   :widths: 20 80

   * - Test
     - What it judges
   * - ``hold_registers``
     - Reset value and read-back of ``HOLD``, ``HELD`` at 1 when idle, only
       bit 0 stored, ``HELD`` not writable, no effect on the neighbouring
       registers, 0x418 and 0x019 refused, ``HOLD`` written and read while
       ``BUSY`` is set while the other registers stay locked, and ``HOLD``
       kept through a stop.
   * - ``hold_frame``
     - A hold in layer 2 of one tile or layer 1 of the next. ``HELD`` reads
       0 while that tile runs and while its last pixels leave with its
       write-back due, then 1 with the tile delivered. For twice a tile's
       computing time no output leaves and the input stops at exactly the
       full buffers and the two beats ahead, with ``s_axis_tready`` low.
       After the release the frame equals the model.
   * - ``hold_stop``
     - Clearing ``RUN`` while held clears ``BUSY``, keeps ``HOLD`` and lets
       no later tile out. Setting ``RUN`` with ``HOLD`` set fills the
       buffers and starts no tile.
   * - ``hold_reset``
     - An APB reset leaves ``HOLD`` set, idle or with a held frame. A core
       reset clears it.
   * - ``hold_sweep``
     - The write that sets ``HOLD`` swept from four cycles before to four
       cycles after a tile's start edge, over the nine tiles of ``mixed``.
       A store before the start edge holds that tile, and one at or after
       it lets the tile run, as *Bael-NPU interface*, section Where
       requests meet, states. The bench plans both edges, checks that it
       hit them, and judges each point by ``HELD`` and the output.

A hold moves beats and not their values, so each hold test fails on the
bench's own port checks: an output beat of a later tile while held, an
input beat past the full buffers and the two ahead, a wrong ``HELD``, or a
refused access to ``HOLD``. ``make tile-hold-bench-release`` runs the five
hold tests on release 1.4's RTL in the four-state simulator and passes only
when each fails by at least one of those checks. In CI it did: for example
``hold_frame`` failed by a refused ``HOLD`` write, an output beat 769 while
held (768 allowed), an input beat past the buffers and ``HELD`` still clear
18,432 cycles after the hold. The sustained workload with ``HOLD`` clear
passes on release 1.4's RTL at 9,216 cycles a tile and is not a must-fail
case.

In release 1.5's sign-off run (commit 6bbbf12) the bench, coverage,
mutants and gate simulation items passed: 9,216 cycles a tile, 100% of
lines and 99.1% of branches, 29 of 30 mutants and 20 of 20 in control
logic. The sign-off draw placed no mutant in the new logic. Thirteen
mutants placed there by hand and run through the five hold tests were all
killed but one: taking ``!layer1_pending`` out of ``HELD`` changes no
output, because the flag is set only from the end of layer 1 until its
write-back ends, about 67 cycles, while ``tile_valid`` stays set through
layer 2. The assertion in the scheduler that every write-back is covered
by its layer's pending flag, on which ``HELD`` rests, fired in no run.

``make tile-hold-held-proof`` proves that survivor equal to the released
``HELD`` by k-induction in SymbiYosys, on the scheduler and the write-back
unit wired as in the top level with every other input free, from the first
reset on. Its lemmas tie the write-back's steps to a cycle count from each
layer's end, so that the layer-1 write-back ends at cycle 67, before layer
2's first group can end. The same harness refutes ``HELD`` without its
``!tile_valid`` term with a trace from reset, so the proof is not vacuous.
The equivalence checker could not decide it. On the scheduler alone the
mutant differs, because the write-back's done input is then free, and on
the whole design the checker found no relation between the registers
within its budget.

Sign-off's equivalence check proves the finished netlist of release 1.5
equal to the patched RTL's synthesis with scan enable held at 0. The scan
shift check flushes every chain through the finished layout, the ``HOLD``
flop's chain included.

Five-lane testbench
-------------------

The five-lane derivative runs release 1.5's testbench with one more patch
(``eco/five_lanes/tb.patch``) on the sources that ``make
five-lanes-sources`` writes. A tile is 7,488 cycles there, so the hold
cases wait and hold in five-lane tiles, and the sustained workload accepts
only 7,488 as its tile figure. The twelve runs are release 1.5's.

In the derivative's sign-off run with ``--record`` (commit 831bc01) the
bench, coverage, mutants and gate simulation items passed, with
``FIGURE tile_cycles 7488``. Sign-off's draw caught 29 of 30 mutants, and
19 of 20 in control logic. The survivor over all modules is release 1.5's
column cache read (section Mutant survivors). The survivor in control
logic is new, and is described in that section.

``make five-lanes-four-lane-check`` runs the derivative's equivalence and
gate simulation on release 1.5's four-lane netlist, and passes only when
both fail. At commit ebb496e they did: 163 registers' next states differed
and the workload read 9,216 cycles a tile.

Review findings
---------------

Every finding of *Bael-NPU design review* is covered as below.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Finding
     - Coverage
   * - L1
     - ``core_reset`` and ``apb_reset``. The run from a random start state is
       the sign-off gate-level simulation, not this testbench.
   * - L2, R1
     - ``borders`` and ``wide``, checked against the model's forced zeros.
   * - L3
     - ``stop`` and ``registers``.
   * - L4, R5
     - ``reset_handshake``, and the first access after each reset in
       ``core_reset``.
   * - L5
     - A layout check (hold in shift mode). The testbench has none.
   * - O1
     - ``workload``, ``stalls`` and ``stop``. Back-to-back frames alone may
       not show the fault, because the padding tile row at a frame's end
       normally leaves zeros in the caches. ``stop`` therefore also resumes
       after frames stopped with their first tile row complete.
   * - O2
     - The scheduler's own assertion, checked in every run, and the stalls
       that force bubbles between groups.
   * - O3
     - ``extremes``. A wrapped accumulator would give -128 or 0 where the
       model gives 127.
   * - O4
     - ``workload`` and its figure.
   * - B1, R4
     - ``core_reset``.
   * - B2
     - A synthesis and floorplan matter. The testbench has none.
   * - B3
     - A layout check (hold at FF on the macro pins). The testbench has none.
   * - R2, R3
     - ``stop``, ``malformed``, ``core_reset``, ``registers`` and
       ``extremes``.

Reading of the contract
-----------------------

Where *Bael-NPU interface* leaves a choice, the testbench checks only what
the document fixes:

* A stop keeps a tile whose layer 1 has started. The testbench counts a
  tile as started when the tile before it has left the output stream, and
  as not started while the tile before it is still in layer 2, because the
  engine takes one tile through both layers before the next.
* An access that starts in the first ``apb_clk`` cycle after ``core_rst_n``
  rises must be refused, and one that starts six or more cycles after it must
  be served. Accesses in between are not checked, because "within 5 cycles"
  can be read as the window's length or as its bound.
* For an access in the first cycle after both resets end together, the table
  gives refusal (core reset) and normal service (APB reset). Either outcome
  is accepted, and a served write must then take effect.
* ``STATUS.FRAME`` is checked only in the middle of a frame (set) and after
  a stop (clear).
* The checks on ports in reset start at the first reset that falls after
  power-up, since the contract counts edges from a falling reset.

Not covered
-----------

* Layout findings L5 and B3, and the size finding B2.
* Runs from a random start state or from all ones, which the sign-off
  gate-level simulation makes on the netlists.
* ``test_mode`` and ``scan_en`` high. Scan shift is simulated by its own
  script.
* A write of 1 to an error bit in the same engine cycle in which the error
  recurs, which the testbench cannot place to the cycle.
* Whether a ``WDATA_HI`` write met by a core reset stored its word. Only
  the register outcome of reads and writes is checked across a core reset.
* ``WADDR`` wrapping from 255 to 0, and weight addresses 144 to 255 beyond
  one store.
* Heights above 2 tile rows, and every ``HEIGHT`` value beyond the range
  checks of ``registers``.
* An APB reset at every cycle of an access. Three points are covered.

Open failures
-------------

None. All twelve runs pass on the RTL in Verilator and in the four-state
simulator (``make bench-4state``), and in sign-off's gate simulation of the
synthesized and final netlists. The two reset runs first failed because the
domains were then specified to enter reset at the second edge, while the RTL
gates its ports from a reset register of their own one edge later; the
interface now gives the third edge, and the runs check for quiet ports from
the fourth. The ``apb_reset`` run also queued a ``WDATA_HI`` read behind a
core reset, which then read the reset value; it now waits for the accesses
to end first.

Mutant survivors
----------------

Sign-off's draw of 30 mutants over all modules left two survivors in the
whole run of the routed block (28 of 30 caught, and 20 of 20 in control
logic):

* Bit 13 of the zero that the APB side returns on a refused access, set to
  one. The testbench did not read ``apb_prdata`` on refused reads. The
  interface now states that a refused access returns 0, and every refused
  read in the testbench checks it; the mutant then fails
  ``+test=reset_handshake``.
* ``source == SOURCE_CC`` stuck at 1 in the column cache's read enable, so
  that the column cache is read on every sample read. Each extra read loads
  its own address and data, and the sample path takes the column cache's data
  only when the sample's source is the column cache, so no port value
  changes. The only trace is the column cache's power and the design's own
  assertion against a read and a write of one word, which mutant runs leave
  out. No testbench run can catch it, and it stays a survivor.

The five-lane derivative's draw left that survivor again, and one in control
logic that the four-lane draws never placed:

* Lane 4's ``done_q`` stuck at 1 as the condition of its holding register
  in the requantizer (``npu_requant.v``, ``g_hold``). The register's clock
  gate opens only on that lane's done or in reset, so the condition adds
  nothing in operation. ``make five-lanes-hold-proof`` proves the mutant
  equal to the released requantizer by k-induction in SymbiYosys, on a
  miter of both requantizers with the scheduler, the fetch unit and the MAC
  array's control, the MAC datapath replaced by free accumulators, every
  other input free and ``scan_en`` at 0, from the first reset on. With
  ``scan_en`` free the mutant does differ, because the clock gate also
  opens on its test enable: a single cycle of ``scan_en`` between lane 4's
  done and its drain changes a result. The interface holds ``scan_en`` at 0
  in operation, so no testbench run can catch it, and it stays a survivor.
  The same target refutes a mutant that loads lane 4's register in every
  cycle, with a trace from reset.

Release 1.6's draw, on the sources with the bias clock gates and the lane
select, left the same two survivors (29 of 30 and 19 of 20 caught). It also
drew ``~rst_n`` stuck at 0 in the enable of lane 1's bias clock gate, which
sign-off proved equivalent: the bias registers have no reset, and the gate
opens on ``first_5`` before any load that reads them.

Continuous integration
----------------------

CI (``.ci/run``) runs ``make ci``, which runs each step of ``CI_STEPS`` in
the Makefile in order, also after a failure, and fails if any step failed.
The steps are the bench and mutants of every release and of the five-lane
derivative, the placement, equivalence, early sign-off and floorplan check
of releases 1.0 and 1.4 and of the derivative, the spare-cell checks of
release 1.4 and the derivative on their placed layouts, the checks'
self-tests, the must-fail runs of releases 1.1 and 1.5 on their older
RTL, and the proofs that the derivative's bias clock gates and lane select
keep the first pass's function.

The placement, equivalence, early sign-off and floorplan check of the speed
grade (release 1.2) and of the low-power implementation (release 1.3) are
left out, to keep the run within 20 minutes once the derivative's steps
joined. With them, a run on this machine while another build was running
took 1,290 s, and the steps that the derivative added took 352 s of it.
The sources, settings and constraints of both releases did not change.
Release 1.4's steps, which stay, place with release 1.3's settings. The
stage scripts that the derivative changed (global placement, the clock tree
and global route) take new options only from settings that neither release
sets, and ``make signoff`` rebuilds both finished layouts and holds them to
their recorded SHA-256 (``make release-defs-check``).
