114 Metal5 straps, TopMetal2 straps and the FFT channel mouths
==============================================================

The layout of run 113 (commit 4ca1e75) had no Metal5 over the standard cells, and its global route left 117 gcell edges one track over the adjusted capacity at the FFT channel mouths. Both were changed on the same netlist (46,215 cells, synthesis unchanged apart from spi_miso's load in the constraints), and each change was judged at global route.

Metal5 straps added to the core grid of pdngen stopped it with PDN-0179 on 129 channels of rows, as in run 001: pdngen makes no Metal1 to TopMetal1 stack through a Metal5 strap, even of the same net, so the rails under the straps kept no connection. The grid script now draws the straps after pdngen, each 1.6 um wide on a rail of its own net at a 37.8 um pitch, and only on rail pieces that have a stack under a TopMetal1 strap, where the strap overlaps the stack's Metal5 landing. That gave 203 straps for each net, about 105 mm each, and check_power_grid found both nets in one piece.

The first global route with the straps ended with 346 edges over. The congestion report put every one of them on vertical edges in four places:

* the FFT channel mouths, where the buses of both strips turn into the butterfly band, with cells packed up to the strip corners;
* the columns under the TopMetal1 straps inside the channels, where a stack at every rail took up to ten cuts across the 4 um strap and left 24 of 30 vertical tracks in a gcell;
* the ends of the 4.8 um gap between back-to-back strips, which the router used as a passage between the north and butterfly bands (17 tracks, 18 or 19 wires);
* gcell columns cut by a strip's pin edge, which kept 2 to 5 um free for every wire to the strip's lowest pins (capacity 4 to 6).

.. list-table::
   :header-rows: 1

   * - Layout
     - Edges over the adjusted capacity after global route
   * - run 111, no Metal5 straps
     - 117
   * - Metal5 straps
     - 346
   * - and routability-driven global placement
     - 11
   * - and stacks of two cuts a layer
     - 2
   * - and mouths at 40% density 40 um either side of the strip edge, strip corners kept free, back gaps closed to wires on Metal1 to Metal4, 132 um channels
     - 0
   * - and the TopMetal2 straps laid again (below), which moved the placement
     - 10
   * - and every pin edge of an FFT strip on a 7.2 um gcell edge, 129.6 um channels (commit 6e0bf24)
     - 0
   * - and bars from the north and south supply pads to the core ring (below), which moved the placement again
     - 1
   * - and no reserve on Metal2 and Metal4 in global routing, 5% kept on Metal3 and Metal5 (commit 77ad2f6)
     - 0

The single-track overflows that remained came and went with each change of placement (0, 10, 1 and 3 edges at the same settings), always in the FFT channels, where the buses need every vertical track. The detailed router has routed every layout of runs 104 to 114 without a violation, even with 500 edges over, so the vertical layers now keep no reserve in global routing, and the horizontal ones keep 5% for pin access and the Metal5 straps.

Tried and dropped: mouths held to 30% (85 edges, the cells piled up above the mouth), mouths 60 um deep (1 to 10), 144 um channels without the gcell alignment (1, again at a cut pin edge), and the router's grid origin, which changed nothing. The last layout routes with no violation and no antenna violation, and its global route ends at 0 on every layer::

    Metal2         1512964        123796            8.18%             0 /  0 /  0
    Metal3         1762616        144379            8.19%             0 /  0 /  0
    Metal4         1515753        174199           11.49%             0 /  0 /  0
    Metal5         2372703        133923            5.64%             0 /  0 /  0
    Total          7164036        576297            8.04%             0 /  0 /  0

The reports of IR drop (Project checks, Reports) found that pdngen had joined the core ring to the pad ring's supply rails on the west and east edges only, so the three south supply pads of each net and the north ones fed the core only through the pad ring's own rail. Every north and south supply pad now has two TopMetal2 bars from its VDD rail to the outer ring and two TopMetal1 bars from its VSS rail across it to the inner ring (doc/floorplan.rst, Power grid). The first version put a via array onto a core strap's own vias at the north VSS ring (22 cut shorts in the router's check); the bars now move along the pad clear of the core straps.

.. list-table::
   :header-rows: 1

   * - Grid shapes into the pad row, for each of VDD and VSS
     - West
     - East
     - South
     - North
   * - run 113 (commit 4ca1e75)
     - 49
     - 27
     - 0
     - 0
   * - release 1.0 (run 117)
     - 49
     - 27
     - 12
     - 4

The new layer check then found TopMetal2 gaps of 378.2 um for VDD and 226.8 um for VSS, against its 151.2 um limit. pdngen had left out every TopMetal2 strap that a west pad connection crossed before the grid script cut the connection back. A second grid after the cut lays the same straps where there is now room, and each net has 35 straps at 75.6 um (largest gaps 143.9 and 128.3 um, where rows end at macros).

The layer check (commit 09f3c9a) was run on the routed layout of run 113 (commit 4ca1e75), and on a copy of its DEF whose first Metal2 wire in NETS was moved to TopMetal1:

.. list-table::
   :header-rows: 1

   * - Rule
     - Measured on run 113's layout
     - Result
   * - signals
     - 551,119 wires and 473,165 vias on 59,606 nets and 51 special signal nets, none outside Metal1 to Metal5, 51 port pins on their bond pads
     - pass
   * - signals, copy with one wire on TopMetal1
     - 1 wire above Metal5
     - fail, as it must
   * - VDD and VSS on Metal5
     - no strap over the rows
     - fail
   * - VDD and VSS on TopMetal1
     - 61 and 65 straps, largest gaps 131.6 and 143.7 um
     - pass
   * - VDD on TopMetal2
     - 21 straps, largest gap 378.2 um below the pilot RAM, where no VDD strap lies between y = 2676 and 2979 um
     - fail
   * - VSS on TopMetal2
     - 24 straps, largest gap 226.8 um, where no VSS strap lies between y = 1429 and 1656 um
     - fail

The TopMetal2 gaps are straps of the regular 75.6 um pitch that were missing from that layout's grid.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 113 (commit 4ca1e75)
     - This layout (flow of commit 6e0bf24, sign-off run at e4b167c without bench, coverage, mutants and gate-level simulation)
   * - Metal5 straps over the rows
     - none
     - 203 for each net, about 105 mm each
   * - TopMetal2 straps over the rows, largest gap
     - 21 and 24, 378.2 and 226.8 um
     - 35 and 35, 143.9 and 128.3 um
   * - global route, edges over the adjusted capacity
     - 117
     - 0
   * - Metal5 signal wire
     - 833,795 um
     - 814,335 um
   * - standard cells after routing
     - 58,859
     - 58,819
   * - static IR drop at acquisition power, VDD and VSS
     - 0.48%, 0.77%
     - 0.51%, 0.82%
   * - worst hold slack at fast, register to register (make path_report)
     - +0.064 ns (sign-off)
     - +0.089 ns
   * - adc_clk skew at slow
     - 0.451 ns
     - 0.624 ns

The IR drop did not fall. A Metal5 strap is joined to its rail only where the rail's stack already reaches TopMetal1, so it carries little current, and the stacks now have two cuts a layer where they had up to ten. Both rails stay well inside the 1.6% at acquisition power. The adc_clk skew grew by 173 ps with the new placement and stays inside its 0.8 ns limit.

doc/images/congestion_before.png and congestion_after.png show the channel mouths (x = 1,150 to 2,950 um, y = 950 to 1,750 um) before and after, drawn by ``make congestion`` (flow/congestion_picture.tcl and flow/congestion_map.py). The viewer routes the repaired placement again with its own global router, which is not the flow's, so the pictures show where the demand lies and not the flow's overflow count. Red is 100% and over, and the macros read as full.

Not checked here: the bench, mutants and the gate-level simulation ran on this layout only in the closing run (run 115). The IR maps of the south and north supply pads rest on the sign-off's assumption that each pad feeds the core ring where it stands (Project checks, ir_maps).
