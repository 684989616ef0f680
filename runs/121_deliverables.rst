121 Hand-off views, paths, power, IR maps and BIST of release 1.0.1
====================================================================

After run 119, the same checkout of commit aea1a3f ran ``make path_report`` (57 s), ``make handoff`` (37 s), ``make reports`` (535 s), ``make congestion`` (34 s) and ``make pictures`` (4 s), each ending with exit 0. The worst path of each class is given in runs/119. The three excerpts beside this record are the reports' own text files, copied unchanged: 121_power_report.txt, 121_ir_maps.txt and 121_bist_report.txt. doc/images/ir_vdd.png and ir_vss.png come from the IR maps, doc/images/routed.png and placed.png from ``make pictures``, and doc/pinout.rst from ``make handoff``, which found no disagreement with the specification's pad table.

Hand-off views
--------------

``make handoff`` wrote every view of the integration manual (Integration, Hand-off views) into build/handoff and read each back:

.. list-table::
   :header-rows: 1

   * - View
     - Read back
   * - LEF abstract
     - 3,352 um square, 51 signal pins on TopMetal2, 20 supply pads, obstructions on every metal
   * - logical and physical netlists
     - 58,568 and 286,651 cells, 51 ports each, the same cells once the 228,083 physical-only ones are left out
   * - Liberty at slow, typical and fast
     - 94 of 94 port slacks agree with the flat chip at each corner, rst_n and wake_n among them; 49 of the 51 ports with arcs, scan_en and test_mode held at 0
   * - Liberty supplies and loads
     - VDD at 1.08, 1.2 and 1.32 V and IOVDD at 3.0, 3.3 and 3.6 V, as in the kit's I/O Liberty of each corner; 23 outputs limited to their tables (15 pF, 9.75 pF on spi_miso), each at least its load in the constraints
   * - SPEF, SDC, GDS
     - read in each model session; both modes' constraints linked; GDS equal to the sign-off's

Against run 117 the models now time rst_n (recovery and removal against clk_sys, adc_clk and spi_sclk), spi_cs_n (recovery and removal against spi_sclk) and wake_n (from clk_sys), give the pad supplies the kit's I/O voltages, and limit each output to its tables in place of the pads' 2.1 pF.

Power
-----

At typical, over the 40,000-cycle window of each workload, on the routed netlist with the parasitics of run 119:

.. list-table::
   :header-rows: 1

   * - Workload
     - Total (mW)
     - Internal
     - Switching
     - Leakage
     - Standard cells
     - Clock network
     - SRAM, timer
     - SRAM, access count
     - Pads
   * - acquisition
     - 47.84
     - 30.88
     - 16.93
     - 0.021
     - 30.69
     - 12.98
     - 10.43
     - 27.91
     - 6.72
   * - tracking
     - 27.79
     - 15.27
     - 12.49
     - 0.021
     - 17.47
     - 8.04
     - 3.57
     - 14.03
     - 6.76
   * - idle
     - 8.10
     - 1.79
     - 6.29
     - 0.021
     - 1.36
     - 0.74
     - 0.01
     - 0.00
     - 6.72

Tracking draws 56.9% and idle 4.4% of acquisition's standard-cell power, and 97.5% of the flip-flops sit behind clock gates. The totals take the timer's SRAM figure, so that every column comes from one timer run. The timer takes each RAM's enable, write and read pins as independent although one access strobe drives all three, so it counts too few accesses. The access count at the views' energies is the better SRAM estimate, and with it the totals are 65.3, 38.3 and 8.1 mW. Both SRAM figures and the pads rest on the kit's abstract views at typical only. Glitches are not counted.

IR maps
-------

The rails carry 40.8 mW at acquisition power (pads left out), fed at the inner edges of the six VDD and six VSS pads. The worst static drop is 3.69 mV (0.31%) on VDD at (2415.9, 1856.3) um and 5.41 mV (0.45%) on VSS at (1689.6, 1890.0) um, both in the upper FFT channels, as in run 117. At 1.25 times the power it is 0.38% and 0.56%, against the 2% target. The sign-off's figures on the same layout are 3.96 and 5.69 mV at 40.7 mW, fed from the bond pads' pins.

BIST
----

The bench run ``+test=bist`` through the SPI on the routed netlist, with the kit's RAM models, passed: every one of the twelve RAMs saw two complete March C- runs on its BIST port (20,480 accesses on each 1024x64 RAM and 5,120 on the pilot RAM), BIST_FAIL read 0, and each run took 10,246 cycles. The fail path is shown by the bench run bist_fault, which sticks a read-data bit per BIST run in the RAMs' own simulation model and which sign-off ran on the RTL, the synthesized netlist and this routed netlist (run 119). Coupling between the bits of one word is not covered, and the simulation has no delays.

8K acquisition
--------------

``tb/run_test.sh -n build/tpsmon/final.v lock8k`` on the routed netlist of this checkout passed in 479 s after a build of 116 s: tracking after 76,170 samples of the case, the first decoded block seen by line 1,322,435, which is 19,796 lines (2,165 us) before the case's last line, and DET_FREQ -305, FINE_FREQ -4 and DET_TIMING 1312, as on the RTL.
