Tile hold
=========

Release 1.5 adds the tile hold (the specification's section Tile hold) to
release 1.4's finished layout in metal alone. The patched RTL's netlist
serves only as the reference for equivalence. The layout is a net edit on
release 1.4's spare cells (``eco/tile_hold/changes.tcl``), which
``make tile-hold-layout`` applies in three stages:

* ``10_net_edit`` reads release 1.4's finished database, moves the pins
  that the change list names, and takes the wires off every net whose pins
  changed (``flow/eco_net_edit.tcl``).
* ``11_route`` reads that layout from its DEF, holds every other net's
  wires as fixed special wiring, routes the changed nets on M2 to M7, and
  splices their wiring into the edited DEF (``flow/eco_route_held.tcl``,
  ``scripts/splice_def_nets.py``). A changed wire that runs within two
  tracks of a clock wire on M4 to M7 for 0.5 um or more gets its track
  blocked, and the changed nets are routed again, up to eight rounds.
* ``12_finish`` writes the final database, DEF, netlist and SPEF, and
  reports the paths through the used spares (``flow/eco_metal_finish.tcl``).
  Fill is not placed again.

Every run below is ``make tile-hold-layout`` at eight threads on the
working tree after the commit named, judged by the router's timer in the
finish report and, where named, by the sign-off run. Slack is in ps, setup
at SS and hold at FF.

Change list
-----------

The change list connects 26 spare cells in 10 groups and moves one input
pin of four other cells. It changes the pins of 52 nets, 21 of them new.
Nothing is added, removed, resized or moved, and no cell loses its loads.

.. list-table:: Spares taken
   :header-rows: 1

   * - Group
     - Spares
     - Function
   * - ``spare_r16_c2``
     - NAND3, OR3 (2), AOI22, AND2, OR2
     - decode of 0x018, store strobe, next value with the core reset,
       the mapped address
   * - ``spare_r17_c2``
     - NOR3, AO21
     - decode of 0x018, read-back of ``HOLD`` on bit 0
   * - ``spare_r17_c3``
     - NAND2 (2), NOR2 (2), AO21
     - read strobes of ``HOLD`` and ``STATUS``, read-back of ``HELD`` on
       bit 2
   * - ``spare_r15_c2``
     - NOR3
     - store strobe
   * - ``spare_r06_c2``
     - SDFH, AND2, NOR3, BUF
     - the ``HOLD`` flop, the gate on the ``run`` term of the tile start,
       ``HELD``, and the first buffer north
   * - ``spare_r08_c2``, ``spare_r11_c2``, ``spare_r14_c2``
     - BUF (2 each)
     - the next value south and ``HELD`` north
   * - ``spare_r09_c2``, ``spare_r12_c2``
     - BUF
     - ``HOLD`` north

By function the change takes 9 BUFx2, 3 NOR3, 2 each of AND2, OR3, AO21,
NAND2 and NOR2, and one each of NAND3, AOI22, OR2 and SDFH. Of release
1.4's 1,934 spare cells, 1,908 are left, 88 flops among them. The four
other cells are ``u_sched._417_`` (its ``run`` input now takes ``run`` and
not ``HOLD``), ``u_regs._4756_`` (its input now also takes the new
address, so 0x018 is not refused), and the D inputs of
``u_regs.read_data_q[0]`` and ``[2]``. The ``HOLD`` flop stays on its scan
chain, and its D input takes the hold and the reset in front of it.

Plan and paths
--------------

The register block sits at the north end of the strip and the scheduler
south of the MAC array, 165 um apart. The tile start is the deepest of the
paths, so the ``HOLD`` flop sits beside the scheduler, and its next value
comes down the channel. Three wires cross it: the next value south, and
``HOLD`` and ``HELD`` north, each with three spare buffers of column 2.
Each of the change's paths against its class in release 1.4 is in the
table below (``make tile-hold-plan``, OpenROAD's timer). The edited layout
is timed on placement estimates, and releases 1.4 and 1.5 on extracted
wires. The plan's first form, with the flop by the registers, is run 1.

.. list-table:: Paths of the change (``make tile-hold-plan`` at commit 6e6a751)
   :header-rows: 1

   * - Class
     - Release 1.4 setup / hold
     - Estimate setup / hold
     - Release 1.5 setup / hold
   * - Tile start (through ``u_sched._417_/A``)
     - 263.8 / 85.7
     - 248.3 / 85.9
     - 234.1 / 88.4
   * - ``CTRL`` store (``run_q``)
     - 174.8 / 113.2
     - 89.0 / 144.4
     - 147.7 / 119.1
   * - ``HOLD`` store (the spare flop's D)
     - untimed
     - 61.5 / 171.4
     - 71.2 / 164.1
   * - Read data bit 0
     - 142.4 / 44.9
     - 100.1 / 49.6
     - 80.0 / 54.6
   * - Read data bit 2
     - 155.5 / 43.3
     - 121.4 / 40.3
     - 107.4 / 46.4
   * - Access error
     - 205.4 / 49.5
     - 149.0 / 54.6
     - 137.0 / 53.8
   * - ``HELD`` to read data bit 2
     - untimed
     - 386.2 / 123.7
     - 399.8 / 113.1

The change's classes lose up to 62 ps of setup, because the decode and
strobe nets that they share gain a load and are routed again. Each keeps
at least 71 ps, and every hold stays at 46 ps or more, far above the 6 ps
allowance. The estimates were taken with the plan's script after the runs
below, on the change list of run 7. Run 1 went without a written
estimate, and its failure is what moved the flop beside the scheduler.

Runs
----

.. list-table:: Runs of release 1.5
   :header-rows: 1

   * - Run
     - Commit
     - Change
     - Result
   * - 1
     - d81c347
     - ``HOLD`` flop in ``spare_r16_c2`` by the registers, ``HOLD`` south
       through three buffers to the start gate
     - Setup -153.9 ps from the flop to ``u_sched.issue_pixel[4]``: the
       spare flop's clock arrives at 408 ps, its loaded QN takes 176 ps and
       the three buffers 260 ps, and the start cone needs 380 ps after the
       gate.
   * - 2
     - d81c347
     - The flop moved to ``spare_r06_c2`` beside the start gate, its next
       value carried south and ``HOLD`` north
     - Setup -38.9 ps from ``u_regs.address_q[5]`` to the flop's D, through
       the decode, NAND3, INV, AOI22, AND2 and three buffers, with the
       capture clock 108 ps before the launch clock.
   * - 3
     - 1573414
     - The store strobe from an AND3 beside the NAND3, which drops the
       inverter
     - Setup of the design +24.2 ps as release 1.4's, the new path +26.6
       ps. Sign-off failed one check: port skew 44.918 ps against 44.45 at
       ``u_regs.read_data_q[10]``.
   * - 4
     - 0c92492
     - Strobes and reset taken from the flops' own short nets (``pending``
       QN, ``write_q`` QN, the reset buffer's input), so the wide nets of
       ``pending`` (39 loads), reset (41) and ``~pending`` (17) keep their
       wiring
     - The ``HOLD`` store +41.9 ps. Port skew still 44.947 ps.
   * - 5
     - 0c92492
     - ``write_q`` taken through NAND2 and NOR2, off ``u_regs._0907_``,
       which ran beside the port register's clock leaf
     - Port skew 45.019 ps. The cause was elsewhere: ``held_north`` ran on
       M7 on the track beside the clock trunk ``clknet_leaf_15_core_clk``
       for 15 um and added 1.76 fF to that net (43.63 to 44.75 fF in
       sign-off's extraction), which feeds ``clkbuf_leaf_126`` of
       ``read_data_q[10]``.
   * - 6
     - a3e5295
     - Changed wires on the track beside a clock wire blocked and routed
       again, four rounds
     - Port skew passed (43.765 ps), and every other sign-off check but the
       goal file's stale ``nets_rerouted`` bound. The port classes' hold at
       FF moved by 2.2 to 2.3 ps, because every register's clock arrived
       1.63 ps later: ``hold_n_north`` ran beside the root trunk
       ``clknet_0_core_clk``, whose rule doubles its spacing, and added
       1.06 fF to it.
   * - 7
     - 6bbbf12
     - Neighbours within two tracks on M4 to M7, for 0.5 um or more, up to
       eight rounds
     - Clean after six rounds with no router marker. The clock nets on the
       path to the port registers gain at most 0.02 fF in the router's
       extraction.

Run 6 failed sign-off on one goal, ``nets_rerouted 52 (at most 51)``. The
bound of 51 was set in commit 1573414 from that commit's change list. The
change list of runs 4 and 5 (commit 0c92492) changes the pins of one more
net, and the bound was not updated with it. Commit a3e5295 raised the bound
to 52, together with run 6's routing change, and run 7 was judged against
52. No other goal has changed since commit 1573414.

Sign-off
--------

Run 7's layout passed sign-off with ``--record`` at commit 6bbbf12
(``signoff run signoff/bael_npu_tile_hold.toml --record``)::

    PASS  frozen       13 of 13 items passed
    PASS  equiv        6 of 6 items passed
    PASS  clocks       16 of 16 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
          note: 56010 markers lie in 15 rules that stock blocks break too, and are not judged
    goals cells_added 0 (at most 0), cells_removed 0, cells_resized 0, cells_moved 0
    goals nets_rerouted 52 (at most 52), cell_power_mw 18.737 (at most 19.7)
    SIGNOFF PASS bael_npu_tile_hold: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table:: Release 1.5 against release 1.4 (sign-off runs with ``--record``)
   :header-rows: 1

   * - Figure
     - Release 1.4 (cb1c449)
     - Release 1.5 (6bbbf12)
   * - Setup at SS, functional mode
     - +20.3 ps, ``m_axis_tready``
     - +19.8 ps, the same path
   * - Hold at FF
     - +10.7 ps
     - +10.7 ps
   * - Port skew at SS
     - 43.72 ps, ``u_regs.read_data_q[10]``
     - 43.81 ps, the same register (at most 44.45)
   * - Clock slew at TT
     - 54.8 ps
     - 54.8 ps
   * - Standard-cell power, TT
     - 18.736 mW
     - 18.737 mW
   * - Static drop
     - 2.14% and 2.26%
     - 2.14% and 2.26%
   * - Stock DRC markers
     - 55,982
     - 56,010, none in a new class
   * - Cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - Nets rerouted
     -
     - 52, the changed nets

The project's checks passed on the finished layout (``make
tile-hold-checks``): scan shift through all eight chains, no unknown
control output after reset, the accumulator loop at +180.8 ps and
+9,291.8 ps with no SLVT cell on it, SLVT 2.80%, and the floorplan, pin,
layer and chain targets. ``make tile-hold-spare-check`` and its self-test
passed. The stock markers are 28 more than release 1.4's. Sign-off found
none in a class beyond a stock block's, and they were not attributed to
cells.

Clean build
~~~~~~~~~~~

At commit f6b21a5, ``make signoff`` in a clean checkout with ``build/``
empty (8 threads) ended with exit 0 after 5,448 s. It rebuilt releases 1.0
to 1.4 to their recorded finished DEFs (``make release-defs-check``), built
release 1.5 to the finished DEF of the working build (SHA-256 08701232…),
and ran the six configurations and the project's checks on each layout::

    SIGNOFF PASS bael_npu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_symmetric_saturation: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_1250mhz: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_low_power: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_spare_cells: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS bael_npu_tile_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults

``check: all passed`` on all six layouts, the spare-cell check of the change
and its self-test passed, and ``make tile-hold-masks`` listed the twelve
changed layers above. On the same build::

    signoff run signoff/bael_npu_tile_hold.toml --release
    SIGNOFF PASS bael_npu_tile_hold: 30 passed; not applicable: antenna, rebuilt, levels, faults

in 792 s, with the same figures as the ``--record`` run (setup +19.8 ps,
hold +10.7 ps, 18.737 mW of standard cells). Its rtl item notes that 50 of
35,680 compare points, bits of ``u_requant.high_3`` and ``u_requant.low_3``
(25 of each, as the rtl folder's ``points.txt`` lists them), rest on 20,000
random cycles rather than a proof; the other five configurations carry the
same note.

Classes
-------

``make timing-paths`` on both sign-off runs gives every path class in
sign-off's own timing. In both modes each class keeps release 1.4's
slack within 0.8 ps. The table gives the functional mode, whose figures
the shift mode repeats for these classes.

.. list-table:: Worst slack by class, release 1.4 and release 1.5 (ps)
   :header-rows: 1

   * - Class
     - Setup at SS
     - Hold at FF
   * - Input stream in
     - 87.2 / 86.7
     - 45.4 / 44.6
   * - Output stream in (``m_axis_tready``)
     - 94.3 / 93.9
     - 43.4 / 42.6
   * - Input stream out
     - 180.4 / 180.9
     - 85.6 / 86.4
   * - Output stream out
     - 142.7 / 143.1
     - 74.2 / 75.0
   * - Clock-gate enables
     - 106.4 / 105.9
     - 46.6 / 45.8
   * - APB registers
     - 117.5 / 117.3
     - 51.7 / 51.6
   * - Core registers
     - 36.2 / 36.2
     - 16.3 / 16.3
   * - Macro inputs
     - 118.4 / 118.4
     - 35.8 / 35.9
   * - Macro outputs
     - 41.3 / 41.3
     - 100.0 / 100.0
   * - Scan shift
     - 26.8 / 26.8
     - 10.7 / 10.7
   * - Synchronizers, APB in and out, synchronizer outputs
     - unchanged
     - unchanged

The port classes move together by 0.4 to 0.8 ps, inputs one way and
outputs the other, which points at the budgets' reference, the mean clock
arrival of the port registers. Its shift was not traced further.

Release 1.4's stream input classes
----------------------------------

Release 1.4's stream input classes (``m_axis_tready`` +20.3 ps, input
stream +25.9 ps, worst paths) lost about 30 ps against release 1.3
(+54.1 and +53.4 ps). ``make timing-paths`` on both releases' sign-off
runs, and OpenROAD sessions on their finished layouts, give the cause.
The capture clocks arrive later in release 1.4, which gives setup time
back, and the loss lies in the data paths, which carry more hold buffers.

.. list-table:: Worst stream input paths, release 1.3 and release 1.4 (SS, ps)
   :header-rows: 1

   * - Class
     - Slack
     - Capture register
     - Capture clock
     - Port to D
     - Hold buffers on the path
   * - Input stream
     - 53.4 / 25.9
     - ``u_axis_in.entry[1][47]`` / ``entry[1][18]``
     - 307.5 / 354.3
     - 340.2 / 398.5
     - 103 / 207
   * - ``m_axis_tready``
     - 54.1 / 20.3
     - ``u_axis_out.port_flags[1]`` / ``port_data[62]``
     - 304.9 / 343.3
     - 275.2 / 340.2
     - 108 / 173

For the input stream the data path is 58.4 ps longer, the budgets'
reference (the mean port-register arrival) 17.0 ps later, and the capture
clock 46.8 ps later: 27.5 ps lost. For ``m_axis_tready`` the figures are
65.1, 17.0 and 38.5 ps: 33.9 ps lost. The capture registers hang on leaves
whose input nets carry many spare clock buffers (``clknet_leaf_15`` carries
21 of the 89, with 63 to 72 fF), and the stage that built the clock tree,
after the spares were hung on it, inserted 1,925 hold buffers against
release 1.3's 968, five of the six on the worst input-stream path among
them. At sign-off these registers keep 47 to 80 ps of hold at FF. That the
later clocks raised the hold need that the buffers met is likely, and was
not separated from the rest of the tree's later latency, which was already
present before the spares were clocked. A change there has no room: the
next one on these classes must take its setup from the hold buffers.

What was not run
----------------

The plan's path estimates were written after runs 1 and 2, not before the
first run. An earlier clean ``make signoff`` at commit 6e6a751 failed
release 1.5's sign-off, because the signoff rule named the patched RTL's
netlist through a variable set later in the Makefile; commit 3f2f3a5 fixed
the rule, and the clean run at f6b21a5 above passed.
