144 Release 1.0.2, whole sign-off and project checks
====================================================

``make signoff_tpsmon SIGNOFF_ARGS=--record`` ran in the main checkout at commit 6015831, on the layout that make builds from the repaired copy of release 1.0.1 (final DEF c70852e19095, 58,980 standard cells; 46,069 cells and 7,371 registers in the synthesis log), eight threads, with CI's run beside it at low priority for its first 35 minutes. It took 89.8 minutes, with a peak of 29.1 GiB in make's processes and 30.3 GiB on the machine (flow/peak_mem.py).

::

    SIGNOFF PASS tpsmon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check has nothing to compare in a run that writes the record, and runs/signoff.csv now holds this run's figures for the level.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (run 119)
     - Release 1.0.2
   * - setup slack, func, slow
     - +1.094 ns
     - +1.320 ns
   * - hold slack, fast
     - +0.082 ns
     - +0.082 ns
   * - clock skew, port skew, clock slew
     - 0.476 ns, 0.209 ns, 72 ps
     - 0.327 ns, 0.141 ns, 70 ps
   * - power of the acquisition workload
     - 47.40 mW
     - 47.37 mW
   * - static IR drop, VDD and VSS
     - 0.33%, 0.47%
     - 0.37%, 0.50%
   * - wire length
     - 4,288,520 um
     - 4,353,803 um
   * - coverage, lines and branches
     - 98.6%, 97.9%
     - 98.6%, 97.9%
   * - mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20, survivors 31 and 108 as before
   * - rtl compare points on random cycles
     - 498 of 25,478
     - 509 of 25,439
   * - LVS, DRC, antennas
     - 26 of 26, none, none
     - 26 of 26, none, none

The bench's twelve runs took 43 s in all (sign-off notes a sum over 40 s), since the spi and modes runs now carry spi_reset_frame and warm_after_idle. The gate-level check passed 24 of 24 items, 96 runs. The longest, lockloss on the final netlist from seed2, took 1,061.5 s, 44.2% of its 2,400 s time-out; modes on the final netlist took 657 s (runs/144_gatesim_tpsmon.csv, flow/gatesim_times.py).

Every project check passed on the layout, with the parasitics of this run (``make checks``)::

    ok    tracking 57.9% of acquisition, limit 65%
    ok    idle 4.6% of acquisition, limit 15%
    ok    7185 of 7371 flip-flops behind clock gates (97.5%), limit 90%
    ok    pass-through latency 2 sample clocks, limit 4
    ok    adc_clk skew 0.420 ns, limit 0.8 ns
    ok    worst hold of the chip with clear and preset arcs 0.041 ns at fast_1p32V_m40C
    ok    worst hold from spi_cs_n through a clear pin 0.927 ns at fast_1p32V_m40C (spi_cs_n to
          u_core.u_spi_slave.command[5]$_DFFE_PP0P_/D through u_core.u_spi_slave.shift[4]$_DFF_PP0_/RESET_B)
    ok    worst setup from spi_cs_n through a clear pin 51.077 ns at slow_1p08V_125C
    ok    7371 of 7371 flip-flops on the 20 chains
    ok    utilization 53.1%, planned 53% +- 3 for the level, 53% in the statement of work
    equivalence_routed: PASS (build/tpsmon/final.v against the RTL of build/tpsmon/src/design.json, sha256 69acd3c9b7f8)

preset_clear reports, and does not judge, the setup of the whole chip with the arcs timed: -1.542 ns at slow on 144 endpoints, every one from the soft reset's register dp_released into the enable of a clock gate in the datapath (tb/pending, soft-reset-assertion).
