008 First placement of the core RTL
===================================

The flow ran from synthesis to detailed placement on the core RTL with one butterfly unit, on a core of 2,641.4 by 2,642.2 um sized from its synthesized area (``make report``, 8 threads, 26 s in all). Synthesis took 10 s, global placement 5 s, and each other stage 2 s or less.

The worst setup path at the slow corner, with ideal clocks, runs from the state register of FFT buffer A to the write enable register of bank 5 in buffer B::

     1    0.146    1.862    1.573    4.154 ^ _042701_/Y (sg13g2_nor2_1)
     1    0.116    1.796    2.259    6.412 v _042702_/Y (sg13g2_nand3_1)
                                    -0.723   slack (VIOLATED)

Two small gates drive 0.12 to 0.15 pF of wire each, across the 300 um butterfly band and into the channel of the other buffer. repair_design leaves them, since their slews stay inside the Liberty limits, so the path waits for timing repair after the clock tree, or for an enable register near each bank.

Detailed placement moved some cells by up to 350 um. They had been left by global placement in the 10 um halos and on the RAMs, mostly between the two strips that stand back to back in each FFT row, and were legalized into the nearest channel. A placement blockage over each macro and its halo, and a placement run down to 5% overflow, cut the cells moved by more than 50 um from 181 to 103. Half of the rest are buffers that the timing-driven placement inserts beside their drivers, and the largest move stayed at 345 um.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - cells moved over 50 um
     - largest move (um)
   * - no blockage, 10% overflow
     - -0.72
     - -2.26
     -
     - 350
   * - halo blockages, 10% overflow
     - -1.20
     - -8.34
     - 181
     - 342
   * - halo blockages, 5% overflow
     - -1.08
     - -8.66
     - 103
     - 345

The slack moves by several tenths of a nanosecond between runs with small changes, and the worst path stays the same, so these figures do not rank the settings. Hold (-0.68 ns into the RAMs' data pins, which need 0.93 ns) waits for the clock tree. Not run: timing in shift mode, clock tree, routing, signoff's early check (its configuration is not in place), the equivalence check on the scan netlist, and the scan shift simulation.
