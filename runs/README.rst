Runs
====

Each row is one run of the layout stages on the four-lane netlist. Slack is
in picoseconds: WNS and TNS are setup at ss, hold is the worst hold slack at
ff. Overflow counts gcell edges over the adjusted capacity after global route,
DRC the markers that detailed routing left, and area the standard cell area
without fill. A run that decided something has a record of its own beside
this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `clock_tree_taps <clock_tree_taps.rst>`_
     - clock tree, failed: no tap leads ``u_tb1``
     -
     -
     -
     -
     -
     -
   * - `clock_tree_spine <clock_tree_spine.rst>`_
     - clock tree
     - 24.5
     - 0
     - 10.0
     -
     -
     -
   * - `clock_tree_region <clock_tree_region.rst>`_ (before)
     - clock tree, clock slew 163 ps at ss
     - 4.3
     - 0
     - 10.0
     -
     -
     -
   * - `clock_tree_region <clock_tree_region.rst>`_ (after)
     - clock tree
     - 26.6
     - 0
     - 10.0
     -
     -
     -
   * - `route_abutted_macros <route_abutted_macros.rst>`_
     - route, failed: 6 markers
     - 28.6
     - 0
     - 2.1
     - 80
     - 6
     -
   * - `signoff_port_buffers <signoff_port_buffers.rst>`_ (before)
     - finish; sign-off electrical failed
     - 33.6
     - 0
     - 3.0
     - not kept
     - 0
     - 8077
   * - `signoff_port_buffers <signoff_port_buffers.rst>`_ (after)
     - finish; sign-off slack, electrical and clocks passed
     - 78.5
     - 0
     - 8.2
     - 113
     - 0
     - 8104
   * - `route_layer_adjustment <route_layer_adjustment.rst>`_
     - route
     - 58.9
     - 0
     - 8.9
     - 0
     - 0
     -
   * - `first_signoff <first_signoff.rst>`_
     - finish; sign-off slack, electrical and clocks passed
     - 30.2
     - 0
     - 9.2
     - 0
     - 0
     - 8069
   * - `first_signoff <first_signoff.rst>`_ (next netlist)
     - finish; sign-off slack, electrical and clocks passed
     - 60.9
     - 0
     - 7.8
     - 0
     - 0
     - 8023
   * - `full_signoff <full_signoff.rst>`_
     - GDS; whole sign-off run, every check
     - 63.9
     - 0
     - 8.9
     - 0
     - 0
     - 8030
