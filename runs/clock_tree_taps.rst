Macro clocks on taps of the register tree
=========================================

The macro clock pins were taken off the clock net before the tree was built
and hung afterwards, each through a buffer of its own, on the tree net whose
arrival, with the buffer and the wire to the macro, came nearest to leading
the register mean by 90 to 150 ps at ss. Each candidate was timed in a trial
and kept only if its lead was in that window and at least 50 ps at ff.

The register tree reaches the south end of the strip only through its trunk,
so the early nets stand near the clock pin in the north. The macros in the
middle and the south then hang on long wires, which take as long as the tree
levels they skip, and wire delay does not shrink at ff::

  clock tree: register mean 290.5 ps at ss and 185.5 ps at ff, macro clock aimed at 170.5 ps at ss
  clock tree: u_wgt.u_macro    from clknet_leaf_0_core_clk     lead  102.7 ps at ss,   51.0 ps at ff
  clock tree: u_tb1.u_macro    from clknet_leaf_0_core_clk     lead   75.7 ps at ss,   25.1 ps at ff
  clock tree: u_tb1.u_macro    from clknet_0_core_clk          lead   12.8 ps at ss,  -56.7 ps at ff
  clock tree: no tap gives u_tb1.u_macro its lead

No tap of the eight tried gave ``u_tb1`` its lead, and the stage stopped.
The macros got a clock spine of their own instead (clock_tree_spine).

.. list-table::
   :header-rows: 1

   * - Macro
     - Best lead at ss (ps)
     - Best lead at ff (ps)
   * - ``u_wgt``
     - 102.7
     - 51.0
   * - ``u_tb1``
     - 75.7
     - 25.1

Timing after the tree was not reached in this run.
