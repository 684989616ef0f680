004 Timing-driven global placement
==================================

After run 003 the worst path at the slow corner was the stand-in butterfly's 16 by 16 product, 42 cells from the twiddle register to a product register::

    2    0.102    1.535    1.220    8.619 ^ _72921_/Y (sg13g2_o21ai_1)
    ...
                                    -3.425   slack (VIOLATED)

The logic depth matched the synthesis estimate, which met the clock by 0.17 ns. The difference was in the wires. Small cells drove 0.08 to 0.10 pF of spread-out nets with slews of 0.7 to 1.5 ns, because the plain global placement had pulled the butterflies' cells apart between the two FFT rows and their RAM channels.

Global placement now runs timing-driven. It grew the movable area by 9.9% during placement (GPL-1013) and took 4.4 s instead of 0.7 s.

.. list-table::
   :header-rows: 1

   * - Global placement
     - WNS (ns)
     - TNS (ns)
     - HPWL (um)
     - overflow
   * - plain
     - -3.43
     - -55.66
     - 3,371,179
     - 0.0990
   * - timing-driven
     - 0.23
     - 0.00
     - 2,811,807
     - 0.0995

These figures are on a stand-in core with the planned RAM names, made to load the flow while the core RTL is written, so they say nothing of the real design's timing. Clocks are ideal at this stage, and the hold figure (-0.70 ns) waits for the clock tree.
