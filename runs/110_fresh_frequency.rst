Coarse frequency from fresh windows only
========================================

The modes run of the testbench acquired the quarter2k and sixteenth2k cases without checking the detected frequency. With the check added it failed on the frozen RTL::

    check failed: acquisition: DET_FREQ -1694, expected -2871 within 409
    check failed: acquisition: DET_FREQ + FINE_FREQ -1992, expected -2867 within 163
    check failed: acquisition: DET_FREQ 2009, expected 1235 within 409
    check failed: acquisition: DET_FREQ + FINE_FREQ 2240, expected 1229 within 163

A trace of every peak in acquisition gave the cause. At guard 1/4 the first symbol gave reports for 1/32, 1/16 and 1/8 within 250 samples, each on samples that the rotator had turned before the first update, and each added the same -2,888 units. Later windows straddled the update, or an integer step of the pilot engine's search, and added angles of up to 3,905 units that are not a frequency. The tolerances are 409 units for DET_FREQ and 163 for the sum.

Mode control now takes a report's corr_freq only when corr_end lies at least N + G + 4 samples after the last change of the rotator's increment (an update, an integer step or a new mode), and only until int_found is set, since the fine loop then owns the frequency. The rule is in the specification, Mode control. The unit bench checks the span boundary for all eight hypotheses, a window ahead of the mark, each mark source and the clear at acquisition entry, and each of eight faulty copies of the RTL failed it.

.. list-table::
   :header-rows: 1

   * - Case
     - DET_FREQ of the case
     - DET_FREQ before
     - DET_FREQ after
     - DET_FREQ + FINE_FREQ after (case)
   * - acq2k (guard 1/32)
     - 2459
     - passes
     - 2459
     - 2460 (2458)
   * - quarter2k (guard 1/4)
     - -2871
     - -1694
     - -2865
     - -2867 (-2867)
   * - sixteenth2k (guard 1/16)
     - 1235
     - 2009
     - 1234
     - 1233 (1229)

All 12 bench runs pass with the change. Synthesis gives 46,215 cells and 7,384 registers, 25 registers more than the frozen netlist. The chip was laid out again from synthesis (runs/111).
