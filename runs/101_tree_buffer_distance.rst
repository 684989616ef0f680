101 Distance between clock buffers
==================================

The first clock tree was built with a bound of 160 um between buffers, as the stock IHP flow sets for its tree builder. On the placed stand-in core the clk_sys tree came out 53 levels deep, with a latency of 4.65 to 4.72 ns and 1,555 buffers. The tree builder warned that the bound could not be kept::

    [WARNING CTS-0945] -distance_between_buffers is not kept: rows lie too far apart, or the tree would be too large. Cells stand up to 633 um apart.
    [WARNING CTS-0927] clk_sys reaches a clock gate or divider 3670.8 ps before its last register.

The clock path of an FFT register showed the cause. Below the fft root gate it ran through 38 buffers and inverters of about 60 ps each, most of them single-fanout stages that only add delay. The builder balanced the gated branches against the bound on wire length by padding them with delay chains.

The bound is now left out. The tree builder sizes its own wire lengths, and the skew limit stays at 0.25 ns.

.. list-table::
   :header-rows: 1

   * - Bound between buffers
     - clk_sys levels
     - clk_sys latency (ns)
     - Clock buffers
     - WNS after the tree (ns)
   * - 160 um
     - 53
     - 4.65 to 4.72
     - 1,555
     - -0.01
   * - 400 um
     - 23
     - 3.22 to 3.33
     - 960
     - 0.15
   * - none
     - 18
     - 2.80 to 2.90
     - 869
     - 0.17

Each tree took about 5 s on 8 threads. The figures are at the slow corner on placement estimates, on the stand-in core, and say nothing of the real core's tree (run 104).
