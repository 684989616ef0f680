103 Global-route layer adjustment
=================================

The first global route of the real core held back 65% of Metal2, 50% of Metal3 and 15% of Metal4 and Metal5, a setting that had halved detailed routing time in other IHP flows. The route finished, but against the reduced capacity::

    [INFO GRT-9010] 4469 gcell edges exceed the adjusted capacity by 10737 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1656.0, 1440.0) (1684.8, 1468.8) um: 142% of what detailed routing can fill; 0.8% of the die is above 100%.

The congestion report puts 98% of the overflow on vertical edges, in two columns at x = 1,600 to 1,800 um and 2,400 to 2,600 um, from y = 800 to 1,800 um. These are the two channels of each FFT row, between facing RAM strips, and most of it lies at their mouths on the butterfly band. Each channel carries the 64-bit buses of two RAMs north and south, and with Metal2 held back the gcell edges there had 19 or 20 vertical tracks for up to 29 wires.

Lower adjustments were then compared on the same repaired checkpoint. Reduced capacity only inside the four channels (set_global_routing_region_adjustment) made the overflow worse, 17,360 to 22,718 tracks, and was dropped. The stage now uses one adjustment of 0.05 on Metal2 to Metal5. With this router the detailed route takes under a minute either way, so the time that the heavier setting saves does not count here.

.. list-table::
   :header-rows: 1

   * - Adjustment (Metal2, Metal3, Metal4 and Metal5)
     - Overflow (tracks)
     - Tightest area
     - Detailed route (s)
     - Setup at slow before the ECO (ns)
   * - 0.65, 0.5, 0.15
     - 10,737
     - 142%
     - 19.8
     - -0.517
   * - 0.3, 0.3, 0.1
     - 2,667
     - 135%
     -
     -
   * - 0.2, 0.2, 0.05
     - 903
     - 129%
     -
     -
   * - 0.05
     - 500
     - 133%
     - 49.0
     - -0.028

Both routed runs ended with no router violation. The remaining 500 tracks, one on each of 500 edges, still lie at the FFT channel mouths, so no layer setting removes them. They need more room at the mouths in the floorplan or the placement (a wider channel, or a soft blockage that keeps logic out of the mouth), which is outside the routing stages.
