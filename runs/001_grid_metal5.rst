001 Metal5 straps over the standard cells
=========================================

The first power grid had horizontal Metal5 straps (1.6 um at 60.48 um pitch) over the whole core, joined to the vertical TopMetal1 straps, beside the Metal1 rails that reach TopMetal1 through via stacks. pdngen stopped in its channel repair::

    [WARNING PDN-0178] Remaining channel (701.7600, 971.2400) - (1269.1200, 986.8000) on Metal1 for nets: VDD
    [WARNING PDN-0178] Remaining channel (2875.2000, 1122.4400) - (2995.2000, 1138.0000) on Metal1 for nets: VDD
    [ERROR PDN-0179] Unable to repair all channels.

The unconnected rail segments came in bands of four rows every 30.24 um, half the Metal5 pitch, in every open area of the core. Metal5 runs parallel to the rails, so it never lands on them. Where a Metal5 strap of the other net lies over a rail, the rail's Metal1 to TopMetal1 stack cannot pass, and the rows next to each strap lost their connection.

The Metal5 straps were taken out of the core grid. They remain over the unrotated pilot RAM, whose upright Metal4 pins they cross.

.. list-table::
   :header-rows: 1

   * - Grid
     - PDN-0178 warnings
     - pdngen result
     - Time (s)
   * - with core Metal5 straps
     - 250
     - PDN-0179, no grid
     - 8.4
   * - without
     - 0
     - grid written
     - 0.4

Not checked: whether Metal5 straps placed exactly over rails of their own net, with stacks only at the TopMetal1 crossings, would serve the standard cells. The static IR drop of the grid has not been run.
