138 Project checks on the compact die's first layout
====================================================

``make checks_compact`` ran every project check on the routed layout of run 136 (final DEF 2cb710a1d0fa), with release 1.1's patched sources and the parasitics that the partial sign-off run of run 136 extracted (linked as build/tpsmon_compact/final_{slow,typ,fast}.spef). It ran beside the releases' whole sign-off, on three to four cores.

In the first pass the floorplan and utilization checks failed, as expected, because both still held every level to the release's plan: 70.5% against 53% +- 3, and the flat window RAM against R90 or R270. Both checks now read the level's own settings (run 139 and commit 3a6a934), and on the same layout they pass against the compact level's 67.7% +- 3.8, beside the statement of work's 53%. The level's planned figure was first written as 67.6% from the cell area of the synthesis log; the utilization check measures 67.7% on the floorplan DEF (752,248 um2 of standard cells and 2,952,896 um2 of RAM in 5,474,056 um2), and the settings and documents now give that figure.

.. list-table::
   :header-rows: 1

   * - Check
     - Compact die
     - Release 1.1 (run 129)
   * - floorplan
     - pass: placed 70.5% against 67.7% +- 3.8, every macro in its group's orientation and on its core edges, 7,386 scan flip-flops on 20 chains, clk_sys chains of 404 to 405, demod_clk 13 um from the middle of its edge
     - pass
   * - utilization (floorplan DEF)
     - pass: 67.7% against 67.7% +- 3.8
     - pass: 53.1%
   * - power
     - pass: tracking 58.1% (18.25 of 31.39 mW), idle 4.3% (1.36 mW), 97.6% of flip-flops gated, no RAM enabled in idle, no correlator RAM in tracking
     - tracking 56.9%, idle 4.5%
   * - scan_shift
     - pass: 7,386 of 7,386 flip-flops on the 20 chains, every chain shifts
     - pass
   * - reset_x
     - pass: no unknown control output on the RTL or the routed netlist
     - pass
   * - adc_skew
     - pass: 0.378 ns at slow, 2 sample clocks
     - 0.461 ns, 2
   * - tm2
     - pass: 0 places among 269 merged TopMetal2 shapes
     - pass
   * - bist_netlist
     - pass: bench run bist passes on the routed netlist
     - pass
   * - clock_slew
     - pass, nothing to measure (no clock-path limit in the constraints)
     - pass
   * - layers
     - pass: no signal above Metal5; 195 Metal5, 52 and 56 TopMetal1, 31 TopMetal2 straps a net over the rows, largest gaps 68.0, 134.2 and 143.9 um
     - pass
   * - equivalence_routed
     - pass: routed netlist sha256 8679ab594315 equal to release 1.1's RTL with scan_en and test_mode low, 220 of 25,478 compare points on 20,000 random cycles
     - pass

The parasitics came from sign-off's extraction of the same layout, but from a run with only eleven checks, so these figures stand until the level's whole sign-off and the project checks of ``make signoff`` replace them.
