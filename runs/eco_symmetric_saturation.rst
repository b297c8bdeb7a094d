Symmetric saturation ECO
========================

Release 1.1 is release 1.0 with one change of function: every requantizer
result, in both layers, saturates to -127..127 instead of -128..127. The
change was made as an ECO on the release's finished layout (SHA-256 of its
DEF 76e4028a), which make still rebuilds from the released sources.

The change
----------

``eco/symmetric_saturation/rtl.patch`` changes two lines of the
requantizer's last stage. A rounded result of exactly -128 now counts as
below the range, and a result below the range gives 0x81 (-127) in place of
0x80. Only bit 0 of the saturated byte changes, so only two registers load
another value: ``u_requant.bytes_q[48]`` and ``u_requant.result_pixel[56]``.
The testbench and model patches are described in *Bael-NPU verification*,
section Release 1.1 testbench.

The new test on release 1.0
---------------------------

The patched testbench's extremes run, with the patched model's cases, was
run once on the released RTL (``make eco-bench-release``, which CI runs
too). It failed as it must, and each new case failed on its own::

    eco-bench-release: simulator exit status 1, log build/eco/symmetric_saturation/bench-release/extremes.log
    eco-bench-release: first mismatch: BENCH FAIL extremes: tile 0 pixel 0: expected 817f817fc040817f (user 1, last 0), seen 807f807fc040807f (user 1, last 0) (59272.742 ns, core cycle 66674)
    eco-bench-release: extreme_plain: 1024 mismatched beats
    eco-bench-release: round1: 69 mismatched beats
    eco-bench-release: saturate1: 256 mismatched beats
    eco-bench-release: saturate2: 1024 mismatched beats
    eco-bench-release: passed, the released RTL fails each new case

On the patched RTL all twelve runs pass, in Verilator through the sign-off
command and in the four-state simulator.

Deriving the change list
------------------------

The patched RTL was synthesized again with the release's script (43,970
cells against 43,862). ``scripts/derive_change_list.py`` then compared that
netlist with the release's finished netlist. It simulates both over 262,144
random and biased patterns, with the registers, macro outputs and inputs as
shared variables and ``scan_en`` and ``test_mode`` at 0::

    target registers: 2
      u_requant.bytes_q[48]$_DFFE_PP_  D differs in 28877 patterns
      u_requant.result_pixel[56]$_DFFE_PP_  D differs in 6749 patterns

It copies the two cones from the new netlist, walking back from each D pin
until it meets a net that the released netlist already has (or its
complement, through an inverter), and sweeps the gates that are left without
a load. Before it writes the change list it simulates the patched netlist
against the new one with fresh patterns, and stops if any register or
output differs. That check was seen to fail on a patch with one copied gate
left out (2 of 12,735 points differ, in 14 and 4 of 262,144 patterns) and
on one with an input joined to the wrong net (``make eco-derive-self-test``).
The result, ``eco/symmetric_saturation/changes.tcl``:

.. list-table::
   :header-rows: 1

   * - Change
     - Count
   * - Cells added
     - 36 (AO21, AO221, AO32, AND2 to AND5, INV, NAND2, OA21, OAI21, OR2 to
       OR5, XNOR2, XOR2)
   * - Cells removed
     - 4 (``u_requant._15023_``, ``u_requant._13465_``, ``rebuffer2020``,
       ``remap4993``)
   * - Nets created
     - 36
   * - Nets whose pins change
     - 59

A hand-written patch would have been smaller, since the new bit 0 is the old
bit 0 or a test of the old byte for 0x80. No net of the released netlist
carries that byte before the load enable, though, so a hand-written patch
would have had to rebuild the enable as well. The derived list follows the
new netlist's structure, and the sign-off run proves it against that
netlist. ``make eco-changes-check`` derives the list again and fails if the
committed one differs.

The ECO stage
-------------

``make eco-run`` runs the change list on the release's finished database in
``flow/eco_change.tcl``. The stage takes out the fill, runs the change list
between the two calls of incremental global routing, locks every start
cell while the new cells are legalized, and routes the changed nets. With an
empty change list the stage and finish wrote the release's finished DEF
byte for byte (76e4028a).

The first run routed the change and stopped short of timing. The copied
cone is ten gates deep, and its cells sit between the stage-5 registers and
the two targets, some 150 um apart in the requantizer::

    before at ss: setup 60.9 ps (tns 0.0), hold 26.2 ps (tns 0.0)
    routed at ss: setup -45.0 ps (tns -74.5), hold 26.2 ps (tns 0.0)

The second run repaired the new cells on the routed wires, with every start
cell held by dont_touch and no hold repair (a trial with hold repair padded
133 start paths that already met hold). It met setup in the stage (+17.7 ps)
and at sign-off (+27.7 ps, on the new path into
``u_requant.result_pixel[56]``), but it added a buffer, and its rounds of
routing touched 35 neighbouring nets. That full sign-off run failed the
goals, since it read 37 cells added and 134 nets rerouted against 40 and
110. The goals were not moved. It also failed ``power`` and ``ir``, because
the configuration still named the release's workload run, and ``record``,
which had no rows for the ECO yet.

The stage now sizes the new cells before it routes them. After the new
cells are legalized, the start cells are held by dont_touch and the new
cells are sized and their threshold swapped on placement estimates, with
30 ps of setup margin and no buffering. The changed nets are then routed
once. Scratch runs with 30 and 60 ps of margin gave the same layout figures
(36 cells added, setup 61.0 ps at ss), and runs that also allowed buffering
added 7 and 13 cells, over the goal. That layout, however, left the net of
``u_requant.zero_5`` over the slew limit, since one of its new loads lies
far off (407 ps against 320 at ss, seen by the views' port timing). The
stage therefore repairs slew first, which buffers that one net::

    placed at ss: setup -91.1 ps
    sized at ss: setup 48.4 ps
    after at ss: setup 61.0 ps (tns 0.0), hold 26.2 ps (tns 0.0)
    after at ff: setup 232.0 ps (tns 0.0), hold 10.0 ps (tns 0.0)
    37 cells added, 4 removed, 0 resized, 0 moved, 99 nets rerouted

The repair added ``load_slew9044`` and resized 20 new cells, 18 of them by
threshold. The stage's own count of rerouted nets compares each net's wire
length, segment count and extent. A comparison of the two DEFs' routing, net
by net, gives 104, as sign-off does: the 95 nets that the change list
creates or changes, its four removed nets, the buffer's new net, and four
neighbouring nets that the router touched up near the new cells
(``_1828_``, ``_2575_``, ``u_mac_array._17670_`` and
``u_requant._00958_``). The finish stage filled the rows again.

Sign-off of the ECO
-------------------

The ECO's sign-off configuration freezes ports, pins, pin order, outline,
clock tree and placement against the release's finished layout, and lists
the four swept cells under ``except``. Its goals were set from the change
list before the first full run: at most 40 cells added (36 and up to four
repair buffers), 4 removed, none resized or moved, and 110 nets rerouted.
The full run at this layout gave::

    PASS  frozen       7 of 7 items passed, 199 s
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes
            pass placement: 0 changes
            pass listed: 0 frozen.except names that match no change
            note: placement: frozen.except allows 4 changes
    PASS  equiv        6 of 6 items passed, 162 s
            pass registers: 11440 of 11440 registers' next states proved equal to the synthesised netlist
            pass outputs: 102 of 102 outputs proved equal to the synthesised netlist
    PASS  rtl          7 of 7 items passed, 344 s
            pass registers: 11390 of 11440 registers' next states proved equal to the RTL
            pass random: 0 differences from the RTL in 64 random runs of 20000 cycles

The 50 points that ``rtl`` leaves to random runs are the requantizer's
partial products, as in release 1.0. Fill is not compared by the frozen
check: a trial in which fill cells were taken out of the start read no
change.

The full sign-off run of this layout, with ``--record``, ended::

    PASS  goals        7 of 7 items passed, 0 s
    SIGNOFF PASS bael_npu_symmetric_saturation: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

    figures: cells_added=37 cells_removed=4 cells_resized=0 cells_moved=0 nets_rerouted=104

Worst slack at sign-off, release 1.0 (commit 7261b0f) against the ECO's
layout (commit 5ee7d9f), in ps:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, 1.0
     - Setup, 1.1
     - Hold, 1.0
     - Hold, 1.1
   * - func SS
     - 64.8
     - 63.9
     - 26.0
     - 26.0
   * - func TT
     - 172.3
     - 174.2
     - 17.1
     - 17.1
   * - func FF
     - 231.5
     - 231.5
     - 9.9
     - 9.9
   * - shift SS
     - 608.2
     - 608.2
     - 26.0
     - 26.0
   * - shift TT
     - 705.2
     - 705.2
     - 17.1
     - 17.1
   * - shift FF
     - 756.4
     - 756.4
     - 9.9
     - 9.9

The worst setup path is the ``m_axis_tready`` input path of release 1.0 in
both, and the worst hold path the same scan input of a requantizer
register. The new cone does not set any of these figures. The project's
checks on the ECO's layout (``make eco-checks``) passed, with the
accumulator loop at +178.4 ps (functional) and +9,289 ps (shift) and 2.53%
SLVT cells.

Not done
--------

* The router's touch-ups of four neighbouring nets are not held back.
  Holding them would need the changed nets routed in a session in which
  every other net is special, which was not tried.
* The ECO stage repairs no hold. Sign-off measures it, and it did not move.
* The mutant draw of the ECO's sign-off run holds no mutant on the changed
  lines.
