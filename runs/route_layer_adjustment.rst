Global route overflow at the MAC array
======================================

Global routing at the platform's layer adjustment of 0.25 ended with gcell
edges over the adjusted capacity, all along the north edge of the MAC array.
Each of them still had free tracks, and detailed routing closed without a
marker, so the router did not stop. The congestion report lists each edge::

  violation type: Vertical congestion
      comment: capacity:17 usage:19 congestion:2
      bbox = (39.9000, 233.1300) - (40.4700, 233.7000) on Layer -

Smaller adjustments were tried at global route alone, on the same clock tree
database, and the best then went through detailed routing. At 0.10 no edge
is over capacity and detailed routing still ends with no marker. The stage
now counts the edges in the congestion report after the first global route
and after the incremental one, and stops if any is over. With the old
adjustment that check stops the stage (105 edges).

.. list-table::
   :header-rows: 1

   * - Adjustment
     - Edges over capacity
     - Router markers
     - Setup at ss after detailed route (ps)
     - Hold at ff (ps)
   * - 0.25
     - 113
     - 0
     - 78.6
     - 8.2
   * - 0.20
     - 11
     -
     -
     -
   * - 0.15
     - 1
     - 0
     - 45.1
     - 8.6
   * - 0.10
     - 0
     - 0
     - 58.9
     - 8.9

The counts for 0.20 come from global routing without timing; the others
from the full routing stage.
