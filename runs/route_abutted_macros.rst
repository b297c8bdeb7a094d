Router markers at abutted macros
================================

On the four-lane placement with the macro columns abutted, the clock tree
stage met setup by 30 ps at ss and hold by 10 ps at ff, and global routing
ended without overflow, but detailed routing left six markers, one at each
abutment::

  violation type: Metal Spacing
      srcs: net:_0073_ inst:u_rc2_0.u_macro
      bbox = (18.8560, 90.6720) - (18.8800, 90.7200) on Layer M4

The lowest pin of a fakeram (``rd_out[0]``) stands 0.048 um above its bottom
edge on M4, and the M4 obstruction of the macro below begins at that edge, so
no access to the pin keeps its spacing. The router named the six lowest pins
(the first ``u_tb1.u_macro/rd_out[0]``) as reachable only too near a
blockage, and its repair of markers on the routed design left all six; the
stage's end check counted seven. A scratch floorplan with 0.48 um between
stacked macros routed with none on the same netlist, and the floorplan now
stacks them so.

.. list-table::
   :header-rows: 1

   * -
     - Abutted
     - 0.48 um apart
   * - Router markers
     - 6
     - 0
   * - Setup at ss after detailed route (ps)
     - 28.6
     - 33.8
   * - Hold at ff after detailed route (ps)
     - 2.1
     - 2.8

The run failed at the routing stage's check, as it should; nothing after
routing was run on it.
