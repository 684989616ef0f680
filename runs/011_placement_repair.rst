Setup repair after placement
============================

Run 010 placed the chip with a worst setup slack of -1.08 ns (TNS -8.66 ns) at the slow corner, with ideal clocks, 5% derates and the specification's uncertainty. The worst path ran from the FFT buffer A state register to the write enable of bank 5:

::

    Startpoint: u_core.u_fft.u_buffer_a.state[2]$_DFFE_PP0P_
    Endpoint: u_core.u_fft.bank[5].u_bank.ram_wen$_DFF_PP0_
                                        -1.078   slack (VIOLATED)

Two small gates on it each drove 0.12 to 0.15 pF of wire across the FFT bank, which the placement stage only buffered for slew and capacitance (repair_design). The detailed placement stage now also repairs setup with a margin of 0.05 ns, without pin swaps so that the logic keeps its form, and then legalizes. The repair resized 3,127 cells, removed 1,585 buffers and inserted 1,005.

.. list-table::
   :header-rows: 1

   * - Run
     - Standard cells
     - Cell area (um2)
     - Utilization
     - WNS (ns)
     - TNS (ns)
     - Worst hold (ns)
   * - 010
     - 52,545
     - 900,590
     - 55.4%
     - -1.08
     - -8.66
     - -0.66
   * - 011
     - 51,971
     - 898,868
     - 55.0%
     - +1.41
     - 0.00
     - -0.59

The placed netlist of run 011 was proved equal to the RTL by the equivalence target. Hold (-0.59 ns, into the RAMs' data pins) is left to the repair after the clock tree. Shift mode was not timed in this run.
