105 Stream, seal ring and fill
==============================

The GDS is streamed by KLayout from the final DEF, with the technology LEF, the cell LEFs and the platform's layer map, and every macro cell is filled in from the kit's GDS. The seal ring is the kit's sealring cell, flattened into the top cell. Fill is the flow's own: squares, then smaller squares and bars, laid by fill_region on the filler datatype (22) of each layer, clear of the layer's own shapes.

The first fill left Metal2 and Metal5 short. The script had taken every instance other than a standard cell for a block, and that included the 200,000 via cells of the routing, each grown by 2 um, so that no fill could go where there were wires. The density estimate also flattened the whole chip and took 15 of the 17.5 minutes. The blocks are now the macros and the pad ring alone, the vias count as wires, and the estimate adds each cell's area once per placement.

The kit's density deck (run_drc.py --density_only, 8 threads, about 9 minutes) then passed every global rule and failed one window::

    Metal2     Density % = 35.48%  [Min = 35.00%,  Max = 60.00%]
    Metal5     Density % = 51.78%  [Min = 35.00%,  Max = 60.00%]
    Violated rules are : {'M5Fil.h'}
    window_bbox_um    : (1200.000,1200.000) - (2000.000,2000.000)
    ratio_percent     : 22.652

That window holds two FFT strips and the butterfly band. The SRAMs draw no Metal5, but the signal wires that cross the strips on Metal5 stand a few um apart, and the 1 um squares did not fit between them (7.9% fill over a strip). Narrow bars of 0.5 um along the wires now take those gaps on Metal2, and on Metal5 first over the strips and then everywhere. Over a strip the Metal5 coverage rose to 31% (7.2% wires, 23.7% fill), but the butterfly band, with 23.2% of Metal5 wires, took only 2.1% of fill, and one window is still short.

.. list-table::
   :header-rows: 1

   * - Fill
     - Metal1 (%)
     - Metal2 (%)
     - Metal5 (%)
     - Activ (%)
     - Failed rules
     - Stream time (s)
   * - vias taken for blocks (estimate)
     - 33.2
     - 27.0
     - 30.6
     - 33.8
     - not run
     - 1,048
   * - squares only, kit's deck
     - 35.70
     - 35.48
     - 51.78
     - 36.78
     - M5Fil.h at (1200, 1200)
     - 617
   * - bars over the strips, kit's deck
     - 35.68
     - 36.01
     - 52.78
     - 36.77
     - M5Fil.h at (1600, 1200), 24.76%
     - 787
   * - bars on Metal5 everywhere, kit's deck
     - 35.68
     - 36.01
     - 52.94
     - 36.77
     - M5Fil.h at (1600, 1200), 24.81%
     - 723

The other layers stay inside their limits in every run of the deck: GatPoly 16.04% (at least 15), Metal3 50.0%, Metal4 52.0%, TopMetal1 38.2%, TopMetal2 34.9%. Global Metal1, Metal2 and GatPoly pass with less than 1.1 points to spare.

The window (1600, 1200) to (2400, 2000) um still misses M5Fil.h by 0.19 points. Bars at a pitch of 1.0 um over the strips, in place of 1.5 um, would add about 8 points there and about 2 to the global Metal5 figure. That has not been run.

Not checked: the full DRC and LVS decks on the filled GDS, and the timing effect of fill 0.45 um from signal wires, which the extraction of the database does not see.
