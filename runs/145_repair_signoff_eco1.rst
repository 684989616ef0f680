145 Release 1.1.1, whole sign-off and project checks
====================================================

``make signoff_tpsmon_eco1 SIGNOFF_ARGS=--record`` ran in the main checkout at commit d73f13b, on the layout that make builds from the copy of release 1.1 with the repair (final DEF 8275bc8365b2, 59,152 standard cells; 46,534 cells and 7,373 registers in the synthesis log), eight threads, started when release 1.0.2's sign-off (run 144) ended, with that level's project checks beside it for their first 5 minutes. It took 99.3 minutes, with a peak of 31.2 GiB in make's processes and on the machine (flow/peak_mem.py).

::

    SIGNOFF PASS tpsmon_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check compares the layout with release 1.0.2's routed DEF and found no change of ports, pins, pin order or outline. runs/signoff.csv now holds this run's figures for the level.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 129)
     - Release 1.1.1
   * - setup slack, func and shift, slow
     - +1.094 ns, +3.111 ns
     - +0.906 ns, +2.761 ns
   * - hold slack, fast and slow
     - +0.082 ns, +0.242 ns
     - +0.075 ns, +0.234 ns
   * - clock skew, port skew, clock slew
     - 0.474 ns, 0.209 ns, 72 ps
     - 0.356 ns, 0.136 ns, 73 ps
   * - power of the acquisition workload
     - 47.40 mW
     - 47.06 mW
   * - static IR drop, VDD and VSS
     - 0.33%, 0.47%
     - 0.33%, 0.48%
   * - coverage, lines and branches
     - 98.6%, 97.9%
     - 98.6%, 97.9%
   * - mutants
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20, survivors 31 and 108
   * - LVS, DRC, antennas
     - 26 of 26, none, none
     - 26 of 26, none, none

The rtl check left 513 of 25,445 compare points to random cycles (224 on the first layout, run 142), the butterfly's multiplier registers from im_im_high[10] on. The bench's twelve runs took 53 s in all (sign-off notes a sum over 40 s). The gate-level check passed 24 of 24 items, 96 runs; the longest, lockloss on the final netlist from all ones, took 1,323.2 s, 55.1% of its 2,400 s time-out, inside this loaded run (runs/145_gatesim_tpsmon_eco1.csv). The same run of release 1.1 took 1,073 s alone on one core and 1,251 to 1,275 s inside run 132 (run 134), and the margin asked of it is two thirds of the time-out alone.

Every project check passed on the layout, with the parasitics of this run (``make checks_eco1``)::

    ok    tracking 58.0% of acquisition, limit 65%
    ok    idle 4.2% of acquisition, limit 15%
    ok    7193 of 7373 flip-flops behind clock gates (97.6%), limit 90%
    ok    adc_clk skew 0.425 ns, limit 0.8 ns
    ok    worst hold of the chip with clear and preset arcs 0.059 ns at fast_1p32V_m40C
    ok    worst hold from spi_cs_n through a clear pin 0.971 ns at fast_1p32V_m40C (spi_cs_n to
          u_core.u_spi_slave.command[1]$_DFFE_PP0P_/D through u_core.u_spi_slave.shift[0]$_DFF_PP0_/RESET_B)
    ok    7373 of 7373 flip-flops on the 20 chains
    ok    utilization 55.4%, planned 53% +- 3 for the level (floorplan, detailed placement)
    ok    18 clk_sys chains of 403 to 404 flip-flops, longest 0.2% over the shortest, limit 10%
    equivalence_routed: PASS (build/tpsmon_eco1/final.v against the RTL of build/tpsmon_eco1/src/design.json, sha256 08d59592ddc4)

preset_clear reports the setup of the whole chip with the arcs timed at -3.746 ns at slow on 319 endpoints, every one from the soft reset's register into a clock-gate enable (tb/pending, soft-reset-assertion). The floorplan and utilization checks now read the level's own floorplan and placement, since it is laid out from synthesis.
