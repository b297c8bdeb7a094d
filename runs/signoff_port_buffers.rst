Port buffers and fractional drives
==================================

The first routed design, with the macros 0.48 um apart, went through the
finish stage, the views and the GDS merge, and sign-off ran its slack,
electrical and clocks checks on it. Slack and clocks passed, and electrical
failed on the ports::

  FAIL  electrical   12 of 13 items passed, 153 s
          fail port_buffers: 96 ports meet logic with no buffer or pad between: apb_paddr[0], apb_paddr[10], ...
  PASS  slack        36 of 36 items passed, 154 s
  PASS  clocks       16 of 16 items passed, 340 s
  figures: period_ns=0.889 setup_slack_ns=0.039033 hold_slack_ns=0.00542

The clock tree stage now puts a buffer on every input and output port
(235 buffers) before the tree is built. Two more changes went into the same
run. The scan enable net, which repair had left as a chain up to 16 cells
deep, was rebuilt as a leaf buffer for each 8 um tile under a band buffer for
each row of tiles. Repair had also used SLVT cells of fractional drive,
because freeing the SLVT cells freed those too; the platform's bars are now
set again after the SLVT cells are freed. Sign-off then passed all three::

  PASS  electrical   13 of 13 items passed, 129 s
  PASS  slack        36 of 36 items passed, 129 s
  PASS  clocks       16 of 16 items passed, 342 s
  figures: period_ns=0.889 setup_slack_ns=0.082344 hold_slack_ns=0.009676

.. list-table::
   :header-rows: 1

   * -
     - Before
     - After
   * - Ports without a buffer
     - 96
     - 0
   * - Flow setup at ss, final (ps)
     - 33.6
     - 78.5
   * - Flow hold at ff, final (ps)
     - 3.0
     - 8.2
   * - Sign-off setup, func at ss (ps)
     - 39.0
     - 82.3
   * - Sign-off hold, at ff (ps)
     - 5.4
     - 9.7
   * - Sign-off setup, shift at ss (ps)
     -
     - 610.5
   * - SLVT share, final
     - 6.9%
     - 3.8%
   * - Least macro lead at ss and ff, final (ps)
     - 101.1 and 64.0
     - 99.0 and 55.7

Sign-off also read 13 ps of clock skew, 5.4 ps of port skew and 28 ps of
clock slew at typical. Its note on the memories stands: paths that touch
them are estimates, because their views are typical only. The other sign-off
checks were not run on this design.
