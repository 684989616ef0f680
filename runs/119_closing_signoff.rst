119 Closing sign-off run of release 1.0.1
=========================================

A clean checkout of commit aea1a3f ran ``make signoff SIGNOFF_ARGS=--record``: the chip from synthesis to GDS, ``signoff run signoff/tpsmon.toml -j 8 --record``, and the project's checks on the same layout with the parasitics that the run extracted. The layout is that of run 114, since the shift-mode load of spi_miso at 8 pF made repair give the same netlist as before release 1.0 took it at 10 pF (46,215 synthesized cells in the synthesis log, 58,485 routed standard cells in the final report). The sign-off run took 81 minutes, beside run 120 and CI on the same machine, and ended::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  antenna      1 of 1 items passed
    PASS  bench        17 of 17 items passed
    PASS  placement    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  crossings    8 of 8 items passed
    PASS  grid         11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      12 of 12 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       19 of 19 items passed
    PASS  sdc          24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  routing      4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          26 of 26 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS tpsmon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The electrical check passed its 19 items, spi_miso among them at 8 pF in both modes. The record check has nothing to compare in a run that writes the record, and runs/signoff.csv now holds this run's figures. The same layout had passed a whole ``make signoff`` in the working tree an hour before (SIGNOFF PASS, 30 passed with the record check, every project check passed), before the bench's fault run moved into the sign-off bench.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 115 (commit 9eb648a)
     - This run (commit aea1a3f)
   * - setup slack, func and shift at slow
     - +0.980 ns, +2.668 ns
     - +1.094 ns, +3.111 ns
   * - hold slack, func at fast and at slow
     - +0.082 ns, +0.226 ns
     - +0.082 ns, +0.242 ns
   * - clock skew at the port registers, port skew
     - 0.461 ns, 0.214 ns
     - 0.476 ns, 0.209 ns
   * - worst clock slew at typical
     - 73.0 ps
     - 72.4 ps
   * - static IR drop at acquisition power, VDD and VSS
     - 0.33%, 0.47% (47.36 mW)
     - 0.33%, 0.47% (47.40 mW)
   * - spi_miso's pad capacitance in shift mode
     - 10.25 pF against 10 pF, open
     - within the tables, passed
   * - DRC, LVS, antennas
     - clean, 26 of 26, none
     - clean in 863 rules with density, 26 of 26, none
   * - coverage, lines and branches
     - 98.6%, 97.9%
     - 98.6%, 97.9%
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - the twelve bench runs together
     - 36.3 s
     - 29.9 s

The fault run bist_fault, which took the place of the bist run, passed in the bench, in the gate-level runs on the synthesized and routed netlists from three random starts and all ones, and in the mutant set, where it caught the BIST collar's survivor of run 115 (mutant 7). The two survivors left are mutant 31 (rtl/loop_filter.v:30, bit 10 of timing_clamped stuck at 1 in the late compare) and mutant 108 (rtl/bch_decoder.v:109, the LOCATOR case match stuck at 1 in the logic of degree_two). Neither changes an output of its module, as tests/unit/mutant_proofs proves from reset (Project checks, mutant_proofs), but sign-off's own proof did not end within its limit on the whole chip, so it counts them as survivors.

The rtl check noted that 498 of its 25,478 compare points (504 in run 115), from ``u_core.u_fft.u_transform.single.u_single.im_im_high[10]`` on, rest on 64 random runs of 20,000 cycles. The project's equivalence job on the routed netlist, which ``make checks`` now runs, proved every output and RAM pin equal to the RTL in functional mode. That job was first run at commit ccf130d, on a layout built from the same RTL, constraints and layout scripts as this run. It proved the routed netlist equal in about a minute, and a copy of that netlist with one sg13g2_inv_1 replaced by an sg13g2_buf_1 got no answer within the job's budget of 1,500 s, which fails the target.

The worst path of each class, from ``make path_report`` on the same checkout (the functional constraints with their 5% derates, and the parasitics of this run), is below. The crossing bounds have no hold check, since their hold is a false path with a written reason. Every class meets setup and hold. The worst setup path at slow runs from a RAM's read data into its BIST collar (+1.094 ns, equal to the sign-off's worst), and the worst hold at fast runs from a register into a RAM's address (+0.082 ns, equal to the sign-off's). The clock-gate enable, the worst class of run 115, now has +1.540 ns.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup at slow (ns)
     - Hold at fast (ns)
     - Worst setup path at slow
   * - register to register
     - 1.094
     - 0.082
     - u_core.u_fft.bank[1].u_bank.u_ram.u_ram/A_DOUT[35] -> u_core.u_fft.bank[1].u_bank.u_collar.dout_q[35]$_DFFE_PN0P_/D
   * - input port to register
     - 7.630
     - 0.204
     - rst_n -> u_core.u_clock_reset.u_sync_rst_adc.stage1$_DFF_PN0_/RESET_B
   * - register to output port
     - 3.819
     - 0.322
     - u_core.u_register_file.wake_n_q$_DFFE_PN1P_/Q -> wake_n
   * - adc_clk to clk_sys bound
     - 6.244
     - none
     - u_core.u_adc_capture.cap_q_q[2]$_DFF_PN0_/Q -> u_core.u_sample_sync.smp_q_q[2]$_DFFE_PN0P_/D
   * - spi_sclk to clk_sys bound
     - 6.009
     - none
     - u_core.u_spi_slave.req_wdata_q[13]$_DFFE_PN0P_/Q -> u_core.u_register_file.wdata_q[13]$_DFFE_PN0P_/D
   * - clk_sys to spi_sclk bound
     - 7.912
     - none
     - u_core.u_register_file.rd_data_q[0]$_DFFE_PN0P_/Q -> u_core.u_spi_slave.shift[0]$_DFF_PP0_/D
   * - clock gate enable
     - 1.540
     - 0.193
     - u_core.u_pilot.u_multiply.product[9]$_DFF_PN0_/Q -> clockgate$_160/GATE
   * - recovery and removal
     - 3.582
     - 0.204
     - u_core.u_clock_reset.dp_released$_DFF_PN0_/Q -> u_core.u_fft.bank[5].u_bank.read_data[53]$_DFFE_PN0P_/RESET_B

The project's checks on the same layout all passed (``make checks`` inside ``make signoff``)::

    floorplan: PASS            utilization 55.3% after detailed placement, 20 scan chains whole, clk_sys chains of 404 to 405
    power: PASS                tracking 56.9% (17.47 of 30.69 mW), idle 4.4% (1.36 mW), 97.5% of 7,384 flip-flops gated
    scan_shift: PASS           every chain shifts on the routed netlist
    reset_x: PASS              no control output or clock-gate enable unknown after reset
    adc_skew: PASS             adc_clk skew 0.461 ns (limit 0.8 ns), pass-through latency 2 sample clocks
    utilization: PASS          53.1% at the floorplan
    tm2: PASS                  no TopMetal2 line over 5 um within 5 um of another over 50 um
    bist_netlist: PASS         BIST through the SPI on the routed netlist
    clock_slew: PASS           no clock-path transition limit is set, so there is nothing to measure
    layers: PASS               no signal wire or via above Metal5; VDD and VSS straps on Metal5, TopMetal1 and TopMetal2 over the rows
    equivalence_routed: PASS   routed netlist (sha256 fd65bca3b710) equal to the RTL, mode settled, scan_en and test_mode at 0
