007 Pad connections across the core
===================================

The TM2.bR measurement added to the placement report found six pairs of grid shapes on TopMetal2 closer than 5 um over more than 50 um of run::

    TM2.bR: 256 TopMetal2 grid shapes, 6 pairs closer than 5 um
      326.2 405.62 3050.6 410.62 vs 300.0 387.99 3035.6 401.32

The second shape of each pair is a 13.3 um connection from a west pad to the core ring, which pdngen ran from the pad across the whole core to the east side of the inner ring (45 such shapes on VSS, 13.3 and 3.3 um wide). Where one passed 4.3 um from a 5 um strap, the pair broke the rule. Restricting the connection to the supply pads or choosing the pad layers left the shapes unchanged.

The grid script now cuts every such shape back to the west side of the ring, and removes the TopMetal1 to TopMetal2 vias on its cut part. check_power_grid then finds every shape of VDD and VSS connected.

.. list-table::
   :header-rows: 1

   * - Grid
     - Pad connections across the core
     - Pairs closer than 5 um
   * - as pdngen wrote it
     - 45
     - 6
   * - west connections cut back
     - 0
     - 0

Not checked: the measurement covers the grid's TopMetal2 shapes only, not the pads' own metal or the GDS, and no DRC deck has been run.
