Sign-off timing on the routed chip
==================================

The first sign-off timing run on the routed chip (the layout of runs 104 and 105 rebuilt in the project's build) failed three checks.

::

    FAIL  parasitics   25 of 58932 loaded nets have no or partial parasitics (unrouted or open?):
                       demod_clock_leaf_0, demod_clock_leaf_1, demod_clock_leaf_2, demod_clock_leaf_3, demod_clock_parent and 20 more
    FAIL  sdc          input_delay/func: adc_i[0], adc_i[1], adc_i[2] and 17 more: [3.187, 51.19] ns against the pin edge
                       at slow_1p08V_125C (min at most 2, max at least 50)
    FAIL  electrical   capacitance/func/slow_1p08V_125C: 24 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 2215)

The 25 nets were routed. The clock tree stage named the demod clock buffers' nets like the buffers, and the scan stitch did the same for the scan-out muxes, so the extracted parasitics could not be matched to them. The nets now end in ``_out``.

The port budgets used the mean clock arrival at the registers, which sign-off applies only where a budget is stated against the mean. At pads the budget counts from the pin edge, so the ADC, SPI and scan ports now count from their clock with no latency added. The output pads' outside pins were listed under timing.macro_pin with the 10 pF board load, as design review R9 planned.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - parasitics
     - 25 nets without parasitics
     - pass
   * - sdc
     - 4 items fail
     - pass (24 of 24)
   * - electrical
     - 24 pad pins over at each corner and mode
     - 1 pin over: u_pad_spi_miso/pad at 10.25 pF against the 10 pF end of its delay tables
   * - slack
     - pass, setup 1.182 ns, hold 0.029 ns
     - pass, setup 1.320 ns, hold 0.084 ns

The three-state pad of spi_miso has delay tables that end at 10 pF, and the board load of 10 pF plus the pad pin's own 0.25 pF lies beyond them. The kit's other three-state output pads end at 10 pF as well, so the item is listed as pending with that figure. DRC, LVS, power and IR were not run in this round.
