MAC array region and the clock slew
===================================

With the clock slew at register pins held to 60 ps at ss (sign-off allows
60 ps at typical), the tree still left 2,600 register clock pins at 60 ps
or more and the worst at 163 ps, all in the MAC array. Their leaf buffers stood at
the east edge of the array's placement region, 45 um from their registers::

  u_mac_array.g_lane[0].g_channel[1].u_mac.carry_q[10]$_DFF_P_/CLK slew 124
    driver clkbuf_leaf_93_core_clk BUFx24_ASAP7_75t_L at 78786 185220, sink at 32400 184140
  region mac_array 21040 115290 78752 233820

The legalizer keeps every cell that is not a member out of a region, and the
tree's buffers join no group. Marking the region as only suggested changed
nothing, so the clock tree stage now destroys the region and its group
before the tree is built; the MAC cells are placed by then. The tree builder
then met its slew and skew aims, as the table shows.

.. list-table::
   :header-rows: 1

   * -
     - Region kept
     - Region dropped
   * - Tree latency at ss, as built (ps)
     - 245.8 to 323.3
     - 259.0 to 272.7
   * - Tree skew at ss, as built (ps)
     - 77.5
     - 13.8
   * - Worst clock slew at a register, ss, as built (ps)
     - 162.8
     - 37.7
   * - Worst clock slew at a clock pin, ss, after repair (ps)
     -
     - 48.4
   * - Setup at ss after repair (ps)
     - 4.3
     - 26.6
   * - Hold at ff after repair (ps)
     - 10.0
     - 10.0
   * - Root delays for the macro lead
     - 1
     - 3

The lower tree needed three root delays to keep the macros 50 ps ahead at ff.
Sign-off's clocks check later read 28 ps of clock slew at typical.
