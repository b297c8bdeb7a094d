First sign-off of the routed block
==================================

The make flow took the four-lane netlist through placement, the clock tree,
routing and the finish stage, and built the views and the GDS. Sign-off's
slack, electrical and clocks checks then ran on the final DEF and GDS, with
extracted parasitics, in both modes and at ss, tt and ff::

  PASS  electrical   13 of 13 items passed, 148 s
  PASS  slack        36 of 36 items passed, 148 s
          note: paths that touch fakeram_256x128, fakeram_256x64, fakeregfile_128x64 are estimates: the timing views are typical only
  PASS  clocks       16 of 16 items passed, 367 s
  figures: period_ns=0.889 setup_slack_ns=0.031989 hold_slack_ns=0.007091

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, finish stage
     - Sign-off
   * - Setup, func at ss (ps)
     - 30.2
     - 32.0
   * - Hold, func at ff (ps)
     - 9.2
     - 7.1
   * - Setup, shift at ss (ps)
     -
     - 599.1
   * - Hold, shift at ff (ps)
     -
     - 7.1
   * - Least macro clock lead at ss and ff (ps)
     - 120.3 and 67.1
     -
   * - Register clock latency at ss (ps)
     - 346.6
     - 353.9
   * - Clock skew and port skew (ps)
     -
     - 20.9 and 7.8
   * - Clock slew at typical (ps)
     -
     - 29.6
   * - SLVT share
     - 1.7%
     -
   * - Cells without fill and taps, cell area
     - 50,101, 8,069 um2
     -

Hold at ff reads 2 ps worse in sign-off than in the flow, which is why the
routed repair keeps a 5 ps margin. Global routing left no gcell edge over
capacity and detailed routing no marker.

The full sign-off run on the layout of the previous netlist, with the same
stages but the router's old layer adjustment, passed placement, macros, grid,
routing (0 markers), power, static IR drop (2.26% against 3%), DRC (no marker
beyond those of stock blocks, 48,247 of those), LVS, corners, parasitics and
the timing checks. Its open items were outside the layout: the gate-level
simulation stops on an assertion of the register file model, the crossings
check finds the core reset reaching the clock gates' enables, and the run
table has no row yet. The other checks were not run again on this layout.

The same three checks on the next netlist, after the stage scripts had moved
the router's own commands into hooks, passed again, with results equal to the
make flow's on that netlist:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow, finish stage
     - Sign-off
   * - Setup, func at ss (ps)
     - 60.9
     - 63.9
   * - Hold, func at ff (ps)
     - 7.8
     - 8.9
   * - Setup, shift at ss (ps)
     -
     - 608.2
   * - Least macro clock lead at ss and ff (ps)
     - 92.0 and 53.2
     -
   * - Clock skew and port skew (ps)
     -
     - 24.3 and 7.4
   * - Clock slew at typical (ps)
     -
     - 28.3
   * - SLVT share
     - 2.5%
     -
   * - Cells without fill and taps, cell area
     - 49,591, 8,023 um2
     -
