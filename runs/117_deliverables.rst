117 Hand-off views, power, IR maps and BIST of release 1.0
==========================================================

After run 115, the same checkout of commit 9eb648a ran ``make path_report``, ``make handoff``, ``make congestion``, ``make pictures`` and ``make reports POWER_SPEF=build/tpsmon/final_typ.spef`` (the variable is now REPORT_SPEF). The first ``make reports`` stopped at once, because its default parasitics file (``build/tpsmon/final.spef``) is not the one that ``make signoff`` links, and the target now defaults to the typical one. The three excerpts beside this record are the reports' own text files, copied unchanged: 117_power_report.txt, 117_ir_maps.txt and 117_bist_report.txt. The pictures doc/images/ir_vdd.png and ir_vss.png come from ``make ir_maps`` (checks/ir_maps.py), and doc/images/routed.png and placed.png from ``make pictures``.

Hand-off views
--------------

``make handoff`` wrote every view of the integration manual (Integration, Hand-off views) into build/handoff in 26 seconds and read each back:

.. list-table::
   :header-rows: 1

   * - View
     - Read back
   * - LEF abstract
     - 3,352 um square, 51 signal pins on TopMetal2, 20 supply pads, obstructions on every metal
   * - logical and physical netlists
     - 58,599 and 286,912 cells, 51 ports each, the same cells once the 228,313 physical-only ones are left out
   * - Liberty at slow, typical and fast
     - 86 of 86 port slacks agree with the flat chip at each corner; rst_n and wake_n listed, not compared
   * - SPEF, SDC, GDS
     - read in each model session; both modes' constraints linked; GDS equal to the sign-off's
   * - pinout
     - 71 pads, no disagreement with the specification's pad table (doc/pinout.rst regenerated)

Power
-----

At typical, over the 40,000-cycle window of each workload, on the routed netlist with the parasitics of run 115:

.. list-table::
   :header-rows: 1

   * - Workload
     - Total (mW)
     - Internal
     - Switching
     - Leakage
     - Standard cells
     - Clock network
     - SRAM
     - Pads
   * - acquisition
     - 47.81
     - 30.88
     - 16.91
     - 0.021
     - 30.66
     - 12.98
     - 10.43
     - 6.72
   * - tracking
     - 27.78
     - 15.27
     - 12.48
     - 0.021
     - 17.45
     - 8.05
     - 3.57
     - 6.76
   * - idle
     - 8.10
     - 1.79
     - 6.29
     - 0.021
     - 1.36
     - 0.74
     - 0.01
     - 6.72

The report took the power check's activity files, in which clk_sys is high for 45 to 55% of every window, so it found nothing to correct. Tracking draws 56.9% and idle 4.4% of acquisition's standard-cell power, and 97.5% of the flip-flops sit behind clock gates. Acquisition enables all twelve RAMs, tracking the nine of the FFT and the pilot engine, and idle none. The SRAM and pad figures rest on the kit's abstract Liberty views at typical only, and are estimates: counting enabled cycles at the views' access energies gives 27.9 mW for the RAMs in acquisition where the timer gives 10.4 mW. Glitches are not counted.

IR maps
-------

The rails carry 40.8 mW at acquisition power (pads left out), fed at the inner edges of the six VDD and six VSS pads. The worst static drop is 3.71 mV (0.31%) on VDD at (2415.4, 1856.0) um and 5.41 mV (0.45%) on VSS at (1689.6, 1890.0) um, both in the upper FFT channels. Every pad row now reaches the ring, with 12 bars on the south and 4 on the north edge for each net. The drop is linear in the current of a resistive grid with fixed sources, so at 1.25 times the power it is 0.39% and 0.56%, against the 2% target. The sign-off's figures on the same layout are 3.98 and 5.69 mV at 40.6 mW, fed from the bond pads' pins.

BIST
----

The bench run ``+test=bist`` through the SPI on the routed netlist passed: every one of the twelve RAMs saw two complete March C- runs on its BIST port (20,480 accesses on each 1024x64 RAM and 5,120 on the pilot RAM), BIST_FAIL read 0, and each run took 10,246 cycles. The RAMs are the kit's behavioural models without faults, so the fail path is shown only by the unit test tests/unit/bist. Coupling between the bits of one word is not covered, and the simulation has no delays.
