115 Closing sign-off run of release 1.0
=======================================

A clean checkout of commit 9eb648a ran ``make signoff SIGNOFF_ARGS=--record``: the chip from synthesis to GDS (the layout of run 114 with spi_miso at the locked 10 pF tester load in shift mode, 46,183 synthesized and 58,516 routed cells), ``signoff run signoff/tpsmon.toml -j 8 --record``, and the project's checks on the same layout with the parasitics that the run extracted. The sign-off run took about 80 minutes, most of it in DRC with every extra deck, in mutants and in the gate-level simulation, and ended open on the one pending row::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  placement    3 of 3 items passed
    PASS  crossings    8 of 8 items passed
    PASS  antenna      1 of 1 items passed
    PASS  grid         11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    OPEN  electrical   16 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      12 of 12 items passed
    PASS  clocks       19 of 19 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  routing      4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        5 of 5 items passed
    PASS  lvs          26 of 26 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF OPEN tpsmon (not signed off): 28 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults, record

The open item is spi_miso's pad capacitance in shift mode at every corner (1.025e+04 fF at slow against the 1e+04 fF end of the three-state pad's tables). The locked shift-mode rule loads every port with 10 pF at the tester, spi_miso's own 8 pF entry lists func alone, and the pad's pin adds 0.24 pF. spi_miso carries no scan chain, so no shift-mode path ends there, and in func mode, at 8 pF, it passes. The main deck marked the same 887 Pad.fR shapes where the kit's bond pads meet their I/O cells as in run 113, which sign-off does not count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 113 (commit 4ca1e75)
     - This run (commit 9eb648a)
   * - setup slack, func and shift at slow
     - +1.122 ns, +2.389 ns
     - +0.980 ns, +2.668 ns
   * - hold slack, func at fast and at slow
     - +0.064 ns, +0.250 ns
     - +0.082 ns, +0.226 ns
   * - clock skew at the port registers, port skew
     - 0.524 ns, 0.225 ns
     - 0.461 ns, 0.214 ns
   * - worst clock slew at typical
     - 66.1 ps
     - 73.0 ps
   * - static IR drop at acquisition power, VDD and VSS
     - 0.48%, 0.77% (47.18 mW)
     - 0.33%, 0.47% (47.36 mW)
   * - global route, edges over the adjusted capacity
     - 117
     - 0
   * - Metal5 straps over the rows
     - none
     - 203 for each net
   * - DRC, LVS, antennas
     - clean, 26 of 26, none
     - clean, 26 of 26, none
   * - coverage, lines and branches
     - not recorded here
     - 98.6%, 97.9%
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - 28 of 30, 19 of 20

The IR drop fell because the north and south supply pads now feed the ring directly (run 114). Hold at fast did not erode with the new grid and routing, and the setup margin fell by 142 ps with the new placement.

The worst path of each class, from ``make path_report`` on the same checkout (the functional constraints with their 5% derates, and the parasitics of this run), is below. The crossing bounds have no hold check, since their hold is a false path with a written reason. Every class meets setup and hold. The worst setup path at slow is a clock gate's enable in the FFT transform (+0.980 ns, equal to the sign-off's worst), and the worst hold at fast runs register to register into a RAM's data input (+0.082 ns, equal to the sign-off's).

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at slow (ns)
     - Hold at fast (ns)
     - Worst setup path at slow
   * - register to register
     - 1.023
     - 0.082
     - u_core.u_fft.bank[0].u_bank.u_ram.u_ram/A_DOUT[9] -> u_core.u_fft.bank[0].u_bank.u_collar.dout_q[9]$_DFFE_PN0P_/D
   * - input port to register
     - 7.346
     - 0.199
     - rst_n -> u_core.u_clock_reset.u_sync_rst_adc.stage1$_DFF_PN0_/RESET_B
   * - register to output port
     - 3.807
     - 0.324
     - u_core.u_register_file.wake_n_q$_DFFE_PN1P_/Q -> wake_n
   * - adc_clk to clk_sys bound
     - 6.124
     - none
     - u_core.u_adc_capture.cap_q_q[4]$_DFF_PN0_/Q -> u_core.u_sample_sync.smp_q_q[4]$_DFFE_PN0P_/D
   * - spi_sclk to clk_sys bound
     - 6.029
     - none
     - u_core.u_spi_slave.wr_toggle_q$_DFFE_PN0P_/Q -> u_core.u_register_file.u_sync_wr.stage1$_DFF_PN0_/D
   * - clk_sys to spi_sclk bound
     - 7.913
     - none
     - u_core.u_register_file.rd_data_q[0]$_DFFE_PN0P_/Q -> u_core.u_spi_slave.shift[0]$_DFF_PP0_/D
   * - clock gate enable
     - 0.980
     - 0.152
     - u_core.u_fft.u_transform.fetch_phase$_DFF_PN0_/Q -> clockgate$_539/GATE
   * - recovery and removal
     - 3.228
     - 0.199
     - u_core.u_clock_reset.dp_released$_DFF_PN0_/Q -> u_core.u_fft.bank[4].u_bank.read_data[22]$_DFFE_PN0P_/RESET_B

The project's checks on the same layout all passed (``make checks`` inside ``make signoff``)::

    floorplan: PASS      utilization 55.3% after detailed placement, 20 scan chains whole, clk_sys chains of 404 to 405
    power: PASS          tracking 56.9% (17.45 of 30.66 mW), idle 4.4% (1.36 mW), 97.5% of 7,384 flip-flops gated
    scan_shift: PASS     every chain shifts on the routed netlist
    reset_x: PASS        no control output or clock-gate enable unknown after reset
    adc_skew: PASS       adc_clk skew 0.458 ns (limit 0.8 ns), pass-through latency 2 sample clocks
    utilization: PASS    53.1% at the floorplan
    tm2: PASS            no TopMetal2 line over 5 um within 5 um of another over 50 um
    bist_netlist: PASS   BIST through the SPI on the routed netlist
    clock_slew: PASS
    layers: PASS         no signal wire or via above Metal5; VDD and VSS straps on Metal5, TopMetal1 and TopMetal2 over the rows

Survivors of the mutant run: the BIST collar's fail flag of bank 5 (rtl/mbist_collar.v:108), which needs a faulty RAM that the chip's bench does not have (the BIST unit test covers the fail path); bit 10 of the clamped timing error stuck at 1 (rtl/loop_filter.v:30), which shifts a decision of the timing loop by up to 1,024 units of 2^-16 sample, inside the 2,000 units by which the drift cases keep every decision from the step; and the BCH decoder's LOCATOR match (rtl/bch_decoder.v:109) in the control set. The drift cases of the lockloss run killed the two survivors of run 113 that they were written for, the 8K timing gain bit and buffer B's move clear.

The rtl check noted that 504 of its 25,478 compare points, the next states of the butterfly's complex-multiplier registers from ``u_core.u_fft.u_transform.single.u_single.im_im_high[10]`` on, rest on 64 random runs of 20,000 cycles and are not proved.
