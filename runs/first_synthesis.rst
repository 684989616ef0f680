First synthesis and the number of butterflies
=============================================

The complete RTL was synthesized at the slow corner with the project's synthesis script and the functional constraints, once with FFT_BUTTERFLIES at the planned 2 and once at 1, at 4 threads (about 7 s each).

.. list-table::
   :header-rows: 1

   * - FFT_BUTTERFLIES
     - Cells
     - Registers
     - Register bits behind inferred clock gates
     - 8K transform (FFT unit test)
   * - 2
     - 51,115
     - 7,747
     - 5,781 in 1,227 gates
     - 26,717 cycles
   * - 1
     - 45,721
     - 7,343
     - 5,372 in 1,145 gates
     - 53,341 cycles

Both counts lie well above the planned 32,000 placed instances, and placement adds buffers and scan logic on top. The units' own synthesis runs give the split: guard correlator about 18,400 cells, FFT engine 21,800 with two butterflies and 16,100 with one, pilot engine 8,100, TPS decoder 1,800, rotator 1,600, and the control, BIST and pass-through logic about 3,000. The correlator is large because it evaluates the full timing metric of all eight hypotheses in every sample, which the tracking power ratio needs (design review R3), and the FFT because each butterfly holds four 17 by 16 products.

FFT_BUTTERFLIES is set to 1, which brings the chip nearest the planned size. One butterfly still transforms an 8K symbol in 53,341 cycles, within the 95,000 cycles of the shortest 8K symbol, and a 2K symbol in 11,343 of its 23,793 cycles. The design is therefore about 43% over the planned cell count with FFT_BUTTERFLIES set, and nothing was cut or padded to move it.

The worst slack of the synthesis estimate (-6.98 ns at adc_clk) runs from test_mode into a reset pin of the capture registers through the reset bypass. In mode func, test_mode is held at 0 by case analysis, which the synthesis run does not apply, so this path is not a functional one. It is followed up in the layout runs.
