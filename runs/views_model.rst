Hand-off views and the model against flat timing
================================================

The block goes to chip integration as the views below, which ``make views``
writes into ``build/views/`` from the finished database, its netlist and its
SPEF. Each view but the copies and the GDS comes from a timer session of its
own on the routed block at one corner, under the stage checks for unclocked
registers and untimed ends.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``bael_npu.gds``
     - Merged GDS
   * - ``bael_npu.lef``
     - Abstract, 99.792 by 349.380 um, with the 239 signal pins on M5, VDD
       and VSS on M9 (``USE POWER``, ``USE GROUND``), and every layer in use
       blocked over the die
   * - ``bael_npu_ss.lib``, ``bael_npu_ff.lib``, ``bael_npu_tt.lib``
     - Model of the functional mode at each corner, written without driving
       cells
   * - ``bael_npu.v``
     - Netlist without fillers and taps
   * - ``bael_npu_lvs.v``
     - Netlist with VDD and VSS on every instance, for LVS at the top
   * - ``bael_npu.spef``
     - Parasitics of the routed block, one extraction for every corner
   * - ``bael_npu_func_ss.sdc`` and the other five of ``func`` and ``shift``
       at ``ss``, ``ff`` and ``tt``
     - Constraints of one mode at one corner, in one file that reads no
       other

The LVS netlist leaves out only the fillers (``FILLER``, ``FILLERxp5``),
which have no devices and no subcircuit in the kit's cell netlists. Decaps
have devices, and taps are supply-only subcircuits there, so both stay, as
they stand in the GDS. The LEF target fails unless every port of the netlist
has a pin of its direction, VDD and VSS are supply pins on M9 alone, and the
size equals the DEF's die. A copy with one pin removed, the height changed
and VSS made a signal failed with three faults.

How it was run
--------------

You build everything with ``make views THREADS=4``. From a removed
``build/views`` it took 1 min 30 s on the layout of commit 7382899, GDS merge
included, and a second call did nothing. ``make views-compare`` builds only
the model comparison. The two comparisons are written to
``build/views/timing/sdc_equivalence.txt`` and ``model_comparison.txt``, and
each fails the target when a port group differs by more than its tolerance or
a group that must be timed is not.

Hand-off constraints
--------------------

The project's constraints count every port budget from the register nearest
the mean clock arrival (``-reference_pin``), which needs the sign-off helper.
The hand-off constraints state each delay against the clock port instead. The
timer does not apply the mean there. It starts an input delay from the
reference register's late arrival for setup and its early arrival for hold,
ends an output delay at the early arrival for setup and the late one for
hold, and gives each output path the clock reconvergence pessimism that its
launching register shares with the reference register. Each hand-off delay
therefore takes that arrival, and outputs whose worst paths share different
amounts of the tree get lines of their own. In shift mode the resets reach
``apb_pready``, ``m_axis_tvalid`` and ``s_axis_tready`` through the test-mode
bypass under a bound that ignores clock latency, which ignores the reference
arrival of an output delay. The hand-off constraints bound those paths again,
shorter by the arrival that their output delays take off.

.. list-table:: Arrivals the hand-off delays take (ps), both modes
   :header-rows: 1

   * - Corner
     - Clock
     - Mean
     - Reference early
     - Reference late
     - Shared pessimism
   * - ss
     - ``core_clk``
     - 320.351
     - 294.204
     - 346.498
     - 26.954
   * - ff
     - ``core_clk``
     - 198.087
     - 183.307
     - 212.867
     - 15.236
   * - tt
     - ``core_clk``
     - 241.926
     - 223.210
     - 260.642
     - 19.391 or 24.703
   * - ss
     - ``apb_clk``
     - 90.237
     - 82.850
     - 97.663
     - 9.856 or 14.686
   * - ff
     - ``apb_clk``
     - 49.806
     - 45.929
     - 53.686
     - 4.864 or 7.563
   * - tt
     - ``apb_clk``
     - 64.362
     - 59.179
     - 69.551
     - 6.764 or 10.179

The routed block was timed from ``bael_npu.v``, ``bael_npu.spef`` and the
kit's Liberty of each corner, once with the project's constraints and once
with the hand-off ones, in both modes at all three corners. The worst setup
and hold slack of every port group (inputs and outputs of each stream, APB,
scan and the resets) agreed within 0.001 ps, and no port differed by more
than 0.002 ps (``m_axis_tdata[7]``, setup, shift at tt). Reset hold and the
static test inputs are untimed under both. Delays taken from the mean
instead fail, and they read slack that sign-off does not give, on hold too:

.. list-table:: Functional mode at ss, project against hand-off (ps)
   :header-rows: 1

   * - Group, check
     - Project
     - From the mean
     - Hand-off
   * - Input stream in, setup
     - 82.437
     - 108.584
     - 82.437
   * - Input stream in, hold
     - 59.067
     - 85.214
     - 59.067
   * - APB in, hold
     - 32.646
     - 40.033
     - 32.646
   * - Output stream out, setup
     - 121.653
     - 120.846
     - 121.653

Model against flat timing
-------------------------

A one-instance top (``build/views/timing/bael_npu_wrapper.v``, every port
passed through) was timed with the model and the hand-off constraints of
the functional mode at ss and ff, and compared with flat timing of the
routed block under the same constraints. A group outside the resets may
differ by 5 ps. The macros have typical timing views only, so every figure
that rests on them is an estimate. No worst port path starts or ends at a
macro.

.. list-table:: Worst slack by port group (ps)
   :header-rows: 1

   * - Group
     - Check
     - ss flat
     - ss model
     - ss difference
     - ff flat
     - ff model
     - ff difference
   * - Input stream in
     - setup
     - 82.437
     - 82.308
     - -0.129
     - 253.539
     - 253.655
     - +0.116
   * - Input stream in
     - hold
     - 59.067
     - 59.071
     - +0.004
     - 25.106
     - 24.937
     - -0.169
   * - Input stream out
     - setup
     - 138.130
     - 137.579
     - -0.551
     - 310.785
     - 310.151
     - -0.634
   * - Input stream out
     - hold
     - 197.075
     - 197.030
     - -0.045
     - 93.504
     - 93.654
     - +0.150
   * - Output stream in
     - setup
     - 62.529
     - 62.348
     - -0.181
     - 230.695
     - 230.772
     - +0.077
   * - Output stream in
     - hold
     - 89.028
     - 89.067
     - +0.039
     - 37.344
     - 37.131
     - -0.213
   * - Output stream out
     - setup
     - 121.653
     - 121.538
     - -0.115
     - 243.822
     - 243.218
     - -0.604
   * - Output stream out
     - hold
     - 106.006
     - 105.953
     - -0.053
     - 48.315
     - 48.366
     - +0.051
   * - APB in
     - setup
     - 5252.757
     - 5253.567
     - +0.810
     - 5476.278
     - 5477.381
     - +1.103
   * - APB in
     - hold
     - 32.646
     - 31.561
     - -1.085
     - 10.241
     - 8.814
     - -1.427
   * - APB out
     - setup
     - 5408.551
     - 5407.236
     - -1.315
     - 5567.995
     - 5566.427
     - -1.568
   * - APB out
     - hold
     - 151.064
     - 152.013
     - +0.949
     - 70.769
     - 71.943
     - +1.174
   * - Scan in
     - setup
     - 163.916
     - 163.730
     - -0.186
     - 313.314
     - 313.403
     - +0.089
   * - Scan in
     - hold
     - 38.092
     - 37.010
     - -1.082
     - 11.080
     - 9.661
     - -1.419
   * - Scan out
     - setup
     - 182.258
     - 181.885
     - -0.373
     - 322.614
     - 322.122
     - -0.492
   * - Scan out
     - hold
     - 121.621
     - 121.427
     - -0.194
     - 55.907
     - 55.959
     - +0.052
   * - Resets in
     - setup
     - 465.811
     - 749.498
     - +283.687
     - 640.355
     - 816.489
     - +176.134
   * - Resets in
     - hold
     - untimed
     - untimed
     -
     - untimed
     - untimed
     -

The largest difference is at ``core_rst_n``, +283.7 ps at ss. Outside the
resets it is -2.0 ps at ``scan_out[0]`` (setup, ff), and the model reads less
slack than flat timing at most groups where the two differ by over 1 ps.

The table is of the layout of commit 7382899. The input port margin of
commit 3e47903 changed the layout, and ``make signoff`` at the release
commit 7261b0f compared the views of that layout again and passed: every
group outside the resets lay within 2.0 ps (-1.997 ps at ``scan_out[0]``,
setup, ff), ``core_rst_n`` read +283.7 ps (ss) and +176.1 ps (ff) too much
in the model, and the APB inputs rose to 32.9 ps of hold at ff (flat) and
the scan inputs to 39.6 ps. The hand-off constraints again matched the
project's within 1 ps at every group.

What the model does not carry
-----------------------------

* The clock crossings inside the block, from ``apb_clk`` to ``core_clk`` and
  back, bounded to one core period by ``set_max_delay -ignore_clock_latency``
  with no hold check. No port path crosses, and the timer says that it leaves
  such exceptions out of the model. They lie wholly inside the block and are
  signed off with it.
* The bound on the reset inputs. The model has a setup arc from each reset
  to its clock instead, which counts the capture clock's latency that the
  bound ignores, so it reads 284 ps (ss) and 176 ps (ff) too much slack at
  ``core_rst_n``. You must time the reset inputs flat, with the bound of the
  hand-off constraints.
* The shift mode, for which no model is written. You must time the shift
  mode flat with ``bael_npu_shift_*.sdc``: the scan chains at 10 ns, the
  scan enable and test mode trees, and the reset bypass from ``core_rst_n``
  and ``apb_rst_n`` to ``apb_pready``, ``m_axis_tvalid`` and
  ``s_axis_tready``, whose worst setup slack is 724 ps at ss.

Not checked
-----------

The abstract's obstructions cover the pins too, and no top-level router has
been tried on it. The LVS netlist has not been compared with the GDS. The tt
model is not compared with flat timing. Every comparison here uses the timer
that wrote the views, and no other timer has read the hand-off constraints.
Only the worst path to each output is matched. Another register behind the
same output that shares a different part of the tree with the reference
register reads a different slack than under the project's constraints. On
this layout no output's worst slack moved by more than 0.002 ps, and the
comparison fails where a group's worst moves by more than 1 ps.
