Macro clock spine and register delay
====================================

The macros got a spine of their own from the clock port down the middle of
the channel: a node at each height where macro clock pins stand, a branch
buffer beside each macro (its clock pin loads 25 fF), and repeaters where
nodes stood far apart. The register tree came first, from the tree builder,
with the macros off the clock net.

The first spine had BUFx16f stages every 70 um and BUFx8 branches. A stage
costs about 30 ps at ss and the wire between two nodes only 8, so the spine
reached the south end no sooner than the register tree's trunk::

  clock tree: least macro lead at ss 40.6 ps, register mean 304.5 ps
  clock tree: least macro lead at ff 30.3 ps, register mean 191.9 ps

Repeaters then stood only where nodes are over 130 um apart, the stages
became BUFx24 and the branches BUFx12f, and the register tree was set back
behind its root, one BUFx24 at a time, until every macro led by 50 ps at ff.
One buffer was enough on this placement::

  clock tree: register tree delayed by 1 buffers
  clock tree: least macro lead at ss 90.3 ps, register mean 330.1 ps
  clock tree: least macro lead at ff 54.9 ps, register mean 207.2 ps
  clock tree: after repair at ss, setup 24.5 ps (tns 0.0), hold 19.0 ps (tns 0.0)
  clock tree: after repair at ff, setup 181.2 ps (tns 0.0), hold 10.0 ps (tns 0.0)
  clock tree: SLVT share 6.5%, at most 25%

.. list-table::
   :header-rows: 1

   * - Spine
     - Least lead at ss (ps)
     - Least lead at ff (ps)
   * - BUFx16f every 70 um, no root delay
     - 40.6
     - 30.3
   * - BUFx24 at the nodes, one root delay
     - 90.3
     - 54.9

The leads of the northern macros are larger (up to 233 ps at ss), since
their nodes come first; setup of the macro input paths met with that lead.
The clock slew at the registers was not checked in this run.
