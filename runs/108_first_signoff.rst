First whole sign-off run
========================

The routed chip of commit 5994fb0 (``make gds``, 58,182 standard cells, 965,252 um2) went through one whole ``signoff run signoff/tpsmon.toml -j 8 --record`` into build/signoff/tpsmon. Before it, the ECO stage was made to repair capacitance and slew as well, because an earlier sign-off round had found one RAM read register driving 323.8 fF against 300 fF at the slow corner::

    fail capacitance/func/slow_1p08V_125C: 2 pins over; worst u_pad_spi_miso/pad 1.025e+04 fF (at most 1e+04),
         u_core.u_fft.bank[1].u_bank.read_data[36]$_DFFE_PN0P_/Q 323.8 fF (at most 300)

Sign-off's slow corner carries 12% more capacitance than the flow's extraction, so the ECO repairs loads with a 15% margin. It changed 535 cells and routed 897 nets again, with no router violation, and the read register's miss was gone in the whole run.

The verdicts of the whole run, as it printed them:

::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         11 of 11 items passed
    PASS  bench        17 of 17 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   13 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      12 of 12 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       19 of 19 items passed
    PASS  sdc          24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    OPEN  routing      4 of 5 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          26 of 26 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed

The two open checks are the pending rows. In electrical, spi_miso's three-state pad reads 10.25 pF against the 10 pF end of its delay tables at every corner and mode. In routing, the 51 signal ports are the bond pads, whose pins lie on TopMetal2 above the locked top layer of Metal5, while no signal wire leaves Metal1 to Metal5. The static drop was 0.47% on VDD (5.64 mV worst) and 0.72% on VSS (8.63 mV worst) at the acquisition workload's power, against 1.6%. The mutant check caught its bars, with three survivors that the bench cannot reach (a BIST fail flag, an 8K timing-loop gain bit and a comparison that cannot change).

The project's own checks ran on the same layout, with the parasitics that the run extracted:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - power
     - standard cells 30.66 mW in acquisition, 17.41 mW in tracking (56.8%), 1.30 mW idle (4.3%); 97.6% of 7,359 flip-flops behind clock gates; no RAM enable in idle and none to the correlator RAMs in tracking
     - pass
   * - adc_skew
     - 0.609 ns slow, 0.399 ns typical, 0.283 ns fast, limit 0.8 ns; two registers from the west to the east pads
     - pass
   * - scan_shift
     - 20 chains, every pattern shifted through; clk_sys chains of 402 and 403 flip-flops
     - pass
   * - reset_x
     - no control output or clock-gate enable unknown after reset, RTL and routed netlist
     - pass
   * - bist_netlist
     - BIST passes on the routed netlist
     - pass
   * - tm2
     - no TopMetal2 line over 5 um wide closer than 5 um to another over 50 um
     - pass
   * - floorplan, utilization, clock_slew
     - 53.1% starting utilization; no clock-path transition limit is set
     - pass
