005 Clock gating in synthesis
=============================

The first synthesis of the core RTL with the functional constraints inferred almost no clock gates::

    Note: [SEQ-011] module tpsmon_chip: 2 clock gates for 8 bits, of which 0 keep a multiplexer; no gate for 6 bits in small sets and 18 with a late or untimed enable

The stand-in core had shown the same (5 gates for 25 bits), while the same core with three clocks and plain input delays got 745 gates for 3,724 bits. Taking the functional SDC apart block by block on the stand-in showed two causes, each enough on its own. With test_mode under case analysis, and with rst_n bounded only by set_max_delay and set_false_path -hold, the clear of nearly every register has an input in its cone that synthesis does not time, and it infers no gate on such a register.

The functional SDC now times test_mode and rst_n as clk_sys inputs when the variable ``synthesis`` exists, which only the synthesis script sets, and keeps the case analysis and the reset bounds otherwise. scan_en stays under case analysis in both.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Clock gates
     - Register bits behind an inferred gate
   * - functional SDC as written
     - 59,728
     - 2
     - 8 of 7,730
   * - test_mode and rst_n timed
     - 51,035
     - 1,227
     - 5,779 of 7,747 (74.6%)

On the RTL with one butterfly unit the figures are 1,145 gates on 5,372 of 7,343 bits (73.2%). Counting the five root gates as well, 7,169 of 7,343 flip-flops (97.6%) are behind a clock gate. The 1,797 flip-flops behind a root gate alone have no enable in the RTL, and the 174 with no gate at all are the pass-through, the SPI shift logic, the synchronizers and a few counters of the register file.

Still open: the 90% target is not met by enable gates alone, synthesis now reports adc_clk missed by 4.7 ns on the path from test_mode to the adc_capture clears (a figure of its own constraints, not of the layout), and no equivalence check has been run on the gated netlist.
