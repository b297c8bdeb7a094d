Checks of the back-end stages on bad inputs
===========================================

Each check that the clock tree, routing and GDS steps make was run once on an
input that it must refuse, in a scratch copy, and stopped the step:

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - What the step said
   * - Macro clock lead of at least 45 ps at ff (clock tree)
     - copy of clock_tree.tcl that stops adding root delays at a lead of 20 ps
     - ``clock tree: a macro clock leads the registers by under 45 ps at ff`` (lead 39.2 ps)
   * - SLVT share at most the settings' limit (clock tree)
     - copy of settings.tcl with the limit at 1%
     - ``clock tree: SLVT share over 1.0%`` (share 2.0%)
   * - No gcell edge over capacity (route)
     - copy of route.tcl at the platform's adjustment of 0.25
     - ``route: global route overflows on 105 gcell edges``
   * - No router marker (route, end of stage)
     - the placement with abutted macros
     - the stage failed on 7 markers of design rules
   * - Every placed cell has a layout but the memories (GDS merge)
     - SLVT cell GDS left out, and only ``fakeram.*`` allowed empty
     - ``merge: error: XOR2x2_ASAP7_75t_SL has no layout``, ``... fakeregfile_128x64 has no layout``, exit 1
