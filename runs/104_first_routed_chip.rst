104 First routed chip
=====================

The back end ran from the front's placed checkpoint of run 010 (52,545 standard cells, 900,590 um2) to the final database, all stages on 8 threads. Every stage closed: the tree builder met its skew limit, repair left no setup or hold miss on estimated wires, the router ended with no violation and no antenna fault, and the ECO cleared the last setup miss on extracted wires.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Area (um2)
     - WNS at slow (ns)
     - Hold at fast (ns)
     - Time (s)
   * - clock trees
     - 55,993
     - 935,073
     - -1.79
     - -0.61 (before repair)
     - 6 to 18
   * - repair
     - 57,007
     - 952,781
     - 1.26
     - 0.10
     - 24 to 63
   * - global route
     - 57,788
     - 959,306
     - 1.30
     - 0.10
     - 51 to 55
   * - detailed route
     - 57,788
     - 959,306
     - -0.03
     - 0.03 (slow)
     - 56 to 58
   * - ECO
     - 58,095
     - 962,349
     - 0.06
     - 0.09
     - 16 to 30
   * - final
     - 58,095
     - 962,349
     - 0.06
     - 0.09
     - 7 to 17

Cells and area leave out fillers, pads and macros. The slack after the tree is on the new tree before any repair. Detailed route and the ECO time on extracted wires, the earlier stages on estimates. The shorter times are from a run with the machine otherwise idle, the longer from one beside the kit's density deck.

The clock trees hold 3,395 buffers on clk_sys (7,267 sinks behind the five root gates and 1,150 clock gates in all), 15 on adc_clk and 33 on spi_sclk. On the final database, read one corner at a time:

.. list-table::
   :header-rows: 1

   * - Clock
     - Latency at slow (ns)
     - Spread at slow (ns)
     - Latency at fast (ns)
     - Spread at fast (ns)
   * - clk_sys
     - 3.66 to 4.61
     - 0.95
     - 1.55 to 1.91
     - 0.36
   * - adc_clk
     - 2.86 to 3.42
     - 0.57
     - 1.18 to 1.43
     - 0.25
   * - spi_sclk
     - 2.70 to 3.08
     - 0.39
     - 1.12 to 1.27
     - 0.16

The spread is between the earliest and latest register clock pins with the 5% derates and without CRPR. The earliest clk_sys pin is a correlator RAM's A_CLK. adc_clk stays under its 0.8 ns limit at both corners. The demod output hold slack is 0.47 ns at the fast corner and 1.81 ns at the slow one, with one sg13g2_dlygate4sd3_1 on each data bit. These figures came out the same with one corner loaded and with both.

The worst setup path at slow after the ECO is the bound of 9.7 ns from rst_n to the RESET_B pins, 0.06 ns of slack::

    Startpoint: rst_n (input port)
    Endpoint: u_core.u_fft.bank[6].u_bank.read_data[1]$_DFF_PP0_
              (recovery check against rising-edge clock clk_sys)
         2    1.864    2.903    2.139    2.139 ^ rst_n (in)
         3    0.008    0.180    0.194    4.119 ^ _044667_/Y (sg13g2_o21ai_1)

From the pad it runs through sg13g2_o21ai_1 _044667_ into the datapath reset tree, a chain of some 50 buffers that the repairs built across the die. Whether the test-mode reset mux should cut this path in func mode, where test_mode is held at 0, was not traced. The port alone takes 2.14 ns, because the board's sg13g2_buf_4 drives 1.86 pF on the port net.

Global route left 500 tracks over the adjusted capacity at the FFT channel mouths (run 103). Not checked here: the IR drop, the DRC and LVS decks and signoff's own timing, which the sign-off run covers.
