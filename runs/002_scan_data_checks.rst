002 Scan data checks in functional mode
=======================================

The first placement report at the slow corner with the functional constraints showed the worst paths ending on the SCD pins of the scan flip-flops::

    max_delay/setup group path delay
    u_core.u_corr.u_delay_0.din[33]$_DFFE_PP0P_/SCD (sg13g2_sdfrbpq_1)    9.15   51.46  -42.31 (VIOLATED)
    max_delay/setup group spi_sclk
    u_core.shift[19]$_DFFE_PN0P_/SCD (sg13g2_sdfrbpq_1) 2296.39 2349.26  -52.87 (VIOLATED)

The first path starts at the adc_i[3] pad, which heads a clk_sys chain, so the crossing bound of 9.7 ns applied to it. scan_en is held at 0 by case analysis, and the constant reaches every SCE pin (its logic value there reads 0). The kit's Liberty puts the condition on the SCD setup check (``when : "(!CLK * RESET_B * SCE)"``), and none on the hold check, but the timer times the check regardless of it.

The functional SDC now disables the CLK to SCD check arcs of the four scan flip-flop cells, with that reason written above the command. The shift SDC keeps them.

.. list-table::
   :header-rows: 1

   * - Functional constraints
     - WNS (ns)
     - TNS (ns)
     - worst endpoint
   * - as first written
     - -52.87
     - -878.42
     - SCD of the spi and clk_sys chains
   * - SCD checks disabled
     - -3.43
     - -55.66
     - D of u_core.u_fft.u_butterfly_0.q0[30]

Not checked yet: the shift mode at the slow corner, and whether signoff's timing reads the disabled arcs the same way.
