Design review
=============

The plan was reviewed twice before design work by reviewers who had only the requirements and the plan. Each finding below was shown with a failing case. The table keeps the case, its severity, the fix that the plan took (or the reason for none) and the test or run that covers it. Findings R1 to R12 come from the first review and S1 to S4 from the second. L1 and L2 were found later, on the routed chip. E1 to E10 come from the review of ECO 1 (release 1.1), which two reviewers made from the specification and the change before the patch was written. They worked the cases of the change cycle by cycle against the released RTL, and ran the project's unit models for E1, E5 and E8. Every fix of E1 to E10 is in the documents, and none changed the patch. C1 to C5 come from the review of the compact die (release 1.2), made from the requirements, the plan, the released floorplan and the chip's limits while the plan still named a 3,000 um die. C6 to C9 come from a second review of the compact die by a reviewer with no part in it, who had only the requirements, the plan, the floorplan document with its section on the compact die, the specification and the level's limits, and worked the cases by hand before the first trial placement.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - spi_cs_n resetting the write toggle and held words at frame end gives clk_sys a second toggle edge, so a bogus write of 0 to register 0 follows every write, and a real write can be lost when spi_cs_n rises within a clk_sys period of the last edge.
     - high
     - spi_cs_n resets only the bit counter, shift register and MISO enable. Toggles, held words and the acknowledge synchronizer are reset by rst_n alone.
     - bench run test=spi, frames with spi_cs_n rising 0 to 40 ns after the last SCLK edge
   * - R2
     - A 40,000-cycle run from reset holds no transform, since the first can start only near cycle 47,600, so the power and IR checks would miss the FFT bank and tracking is never reached.
     - high
     - Each workload warms up and then measures exactly 40,000 cycles between FIGURE window_start_ns and window_end_ns. Acquisition holds two transforms with the correlator searching, and tracking is reached by a warm start over SPI.
     - bench runs test=acquisition, test=tracking, test=idle, which check the transforms and the state inside each window
   * - R3
     - A correlator that forms only lag products and moving sums does about 13% of the arithmetic of the FFT, so tracking would draw 85 to 90% of acquisition against a limit of 65%.
     - high
     - The correlator evaluates the full timing metric of all eight hypotheses in every sample, and the integer carrier offset search runs on every acquisition symbol. The first synthesis estimates the three workloads.
     - workload power at first synthesis and on every routed layout (runs/)
   * - R4
     - The rotated 1024x64 RAMs' Metal4 supply pins run parallel to Metal5, so Metal5 straps would cross none of them and eleven RAMs would stay unpowered.
     - medium
     - Vertical TopMetal1 straps over the strips reach the Metal4 pins through via stacks. Metal5 straps serve the standard cells and the unrotated pilot RAM.
     - unconnected-supply check in CI after the power grid, sign-off grid, macros and ir checks
   * - R5
     - A fixed pairing of samples into words puts the four inputs of two butterflies into four words at most stages, so four single-port RAMs would need eight accesses a cycle.
     - medium
     - Word w holds x[w] and x[w+N/2]. Stage 0 reads words w and w+N/4, stage s reads words w and w+span, and the RAM is chosen by word parity and a bit that alternates between cycles, with an odd pipeline latency.
     - RTL assertion against two accesses to one RAM in a cycle, the bank tables of the FFT chapter of the specification, bench run test=fft8k and the FFT unit test
   * - R6
     - The butterflies, twiddle generator, pipeline registers and address logic take about 218,000 um2, 85% of a 160 um band before buffers.
     - medium
     - The butterfly band is about 300 um high, the FFT bank about 1,870 um tall and the north band about 770 um.
     - first placement's utilization and global-route congestion (runs/)
   * - R7
     - With A_BIST_CLK on a separate tree the BIST read path is timed from the functional clock's arrival while BIST reads are launched by the other tree, which hides up to 1 ns of the 1.6 ns read margin.
     - medium
     - The RAM wrapper drives A_BIST_CLK from the A_CLK net, each collar sits on its RAM's leaf, and BIST turns on the RAM's branch.
     - sign-off slack on the collar paths in mode func, BIST simulation on the final netlist
   * - R8
     - At the fast corner the output pad rises 0.34 ns slower than it falls, so hold at the demodulator fails by about 0.4 ns with OCV, and the twenty output registers and the clock pad need at least three leaves under the fanout limit of 8.
     - low
     - About 0.5 ns of delay plus the leaf skew on each demod data bit, and the demod leaves under one parent buffer.
     - sign-off output_hold items on demod_i and demod_q at slow and fast
   * - R9
     - Every output carries 10 pF against the output pad's Liberty limit of 2.1 pF at slow, so the electrical check fails on all outputs.
     - medium
     - The sign-off configuration lists each output pad's outside pin under timing.macro_pin, because the board load lies inside the pad's delay tables (up to 15 pF).
     - sign-off electrical check at every corner and mode
   * - R10
     - Two sample strobes can be 10 cycles apart, so a per-sample schedule of 11 cycles collides with the next sample.
     - low
     - Every per-sample schedule fits in 10 cycles.
     - RTL assertion in the guard correlator against a strobe during a busy schedule, bench run test=passthrough with the adc_clk phase swept
   * - R11
     - The adc_clk and spi_sclk domains hold about 45 and 60 flip-flops, so a 10% balance over all chains fails on every run.
     - low
     - The balance applies to the clk_sys chains. adc_clk and spi_sclk get one short chain each.
     - the floorplan and scan check in CI, scan shift simulation through every chain
   * - R12
     - Sign-off accepts a synthesized netlist of up to 1.5 times the cell setting of 64,000, so a 60,000-cell first synthesis would pass the size check.
     - medium
     - No change. The 32,000 placed instances are an estimate, so the ceiling is twice that. The size is held by FFT_BUTTERFLIES, set after the first synthesis.
     - cell count of every synthesis and placement (runs/)
   * - S1
     - A one-sample window move rotates carrier k by 2 pi k/N while the pilot RAM still holds the references from before the move, so about 40% of the TPS carriers vote wrongly and the timing loop sees a false error.
     - high
     - The FFT engine passes each buffer's window move to the pilot engine, which rotates the stored references by 2 pi k d/N before comparing.
     - pilot engine unit test with a window move, bench run test=tracking, and the drift cases drift2k and drift8k at the start of bench run test=lockloss, in which the timing loop moves the window of both buffers
   * - S2
     - Nothing returns the chip from tracking to acquisition after the signal is lost, so a later change of the signaling never wakes the host.
     - high
     - Loss of lock is declared after LOCK_CFG missed sync words in a row, or after the pilots stay below their threshold. With AUTO_REACQUIRE set, acquisition restarts by itself, and the last valid TPS fields are kept for the wake comparison.
     - bench run test=lockloss, TPS decoder unit test
   * - S3
     - An SPI write frame that spans a chip reset is still executed at its last edge, possibly with held bits still at their reset value.
     - medium
     - A frame-valid flip-flop, cleared by rst_n and by spi_cs_n high and set on a frame's first bit, must be set for a toggle to flip. It is set only if no reset came between the fall of spi_cs_n and that bit, which a flip-flop set by rst_n low with spi_cs_n low records (releases 1.0.2 and 1.1.1; releases 1.0.1 and 1.1 executed such a frame).
     - bench run test=resets, rst_n pulsed within a write frame, and test=spi with spi_reset_frame, rst_n pulsed before a frame's first edge (run 143)
   * - S4
     - About one in eight blocks with three errors decodes to a different valid codeword, so a weak signal can wake the demodulator without a change of the signaling.
     - medium
     - A detected change is held as pending, and wake_n is asserted only when the next valid block repeats the new value.
     - bench run test=tps, TPS decoder unit test with a three-error block
   * - L1
     - The power grid had no Metal5 over the standard cells, and pdngen had left out the TopMetal2 straps that the uncut west pad connections crossed, up to 378 um between straps of one net. The grid layers of the requirements were unmet, and the sign-off routing check, which counts the bond pads' TopMetal2 pins, could not measure them.
     - medium
     - Metal5 straps lie on rails of their own net and meet the rails' stacks under TopMetal1. A second grid lays the displaced TopMetal2 straps again. A project check measures both layer rules on the routed chip.
     - check layers in make signoff, run 114
   * - L2
     - spi_miso's three-state pad saw the 10 pF board load plus its own 0.25 pF, beyond the 10 pF end of the kit's delay tables for three-state pads, so its output timing was extrapolated and the electrical check failed.
     - medium
     - spi_miso is loaded with 8 pF in both modes, on the board in func and on the tester in scan shift, as the limits give it, in the specification, the interface manual, the integration manual and both modes' constraints. The other outputs keep 10 pF.
     - sign-off electrical and timing, runs 119 and 120
   * - E1
     - A warm start with the right mode and a window 800 samples late kept the pilots coherent at all but at most five transform starts in a row, over 599 starts (138 ms in 2K), and the TPS decoder never reached sync, so neither loss route reported it and AUTO_REACQUIRE never acted. Other late offsets were reported after 8 to 513 starts, against the 1.9 ms that the specification claimed.
     - high
     - No RTL change. The interface manual and Mode control no longer claim that the pilot route catches a wrong window, and the host reads STATUS[4] 4 x 68 transform starts after a warm start and writes RUN again if the chip has no TPS sync.
     - no bench case, since the case needs about 600 symbols (14 million clk_sys cycles). Documented as a limit of both releases in Interface, Loss of lock.
   * - E2
     - The row for a loss with wake_n already low set EVENTS[4] even with WAKE_ON_LOSS at 0, against the wake rule and the promise that release 1.1 behaves as release 1.0.1 with WAKE_ON_LOSS at 0.
     - medium
     - The row sets EVENTS[4] and keeps wake_n low only with WAKE_ON_LOSS at 1.
     - unit test control of release 1.1: a loss with wake_n low at both settings of WAKE_ON_LOSS
   * - E3
     - A field change and a loss between two reads of EVENTS, or in one cycle, leave EVENTS[4] and EVENTS[6] set, the same as a loss alone, so a host that trusts EVENTS[6] as the integration manual advised misses the field change.
     - medium
     - No RTL change. The integration manual says that EVENTS[6] shows a loss, and that on EVENTS[4] the host compares the TPS fields with its own copy.
     - unit test control of release 1.1: a wake event and a loss in one cycle
   * - E4
     - The two new scan flip-flops lengthen the chains they join, so a shift test of release 1.0.1 fails on release 1.1, although the manual promised equal behaviour at the ports.
     - low
     - The promise is limited to function mode, and the Revisions table lists the chains that changed.
     - scan_shift check on the layout of release 1.1
   * - E5
     - Without AUTO_REACQUIRE one outage of the signal gives two lock-lost events and two wakes: the pilot route after 8 transform starts and the sync route 205 to 272 symbols later.
     - low
     - No RTL change. Loss of lock states it.
     - bench run test=lockloss of release 1.1, signal lost in tracking without AUTO_REACQUIRE
   * - E6
     - AUTO_REACQUIRE written in the cycle of a loss acts with its old value on the sync route and its new value on the pilot route, and written later while the pilot count stays at 8 it starts acquisition with no new EVENTS[6]. Neither was stated.
     - low
     - Loss of lock and Concurrent requests state both rules.
     - unit test control of release 1.1: AUTO_REACQUIRE written in the loss cycle on both routes, and later with the count at 8
   * - E7
     - After a write of RUN 2 in tracking, a sync loss in the first cycle of the start sets EVENTS[2] but not EVENTS[6], against the sentence that a sync loss sets both.
     - low
     - Loss of lock states that EVENTS[6] comes only in the tracking state itself and that such a loss sets EVENTS[2] alone.
     - unit test control of release 1.1: sync_lost in the first cycle of start tracking
   * - E8
     - An FFT_HOLD in tracking, or TPS_TEST turned on or off, makes the decoder's framing slip, and a sync loss follows within LOCK_CFG x 68 symbols, which with WAKE_ON_LOSS set wakes the host on a good signal.
     - low
     - No RTL change. Loss of lock names both and advises clearing WAKE_ON_LOSS around them.
     - bench run test=lockloss of release 1.1, whose sync-route loss is made by TEST_TPS bits in tracking. FFT_HOLD in tracking is not run.
   * - E9
     - Numbers that a testbench needs were missing or loose: EVENTS[3] follows EVENTS[6] by exactly 5 cycles on the sync route and 6 on the pilot route, the first three transform starts after a warm start always count as incoherent, the sync route takes 205 to 272 symbols at the reset value of LOCK_CFG rather than 272, lock_loss is combinational, and the cycle in which a write lands was not defined.
     - low
     - Loss of lock and Mode control give each of them.
     - unit test control of release 1.1: the distance from EVENTS[6] to EVENTS[3] on both routes. Bench run test=lockloss: EVENTS[6] with the 8th incoherent transform start.
   * - E10
     - Reserved bits ignore writes, so software for release 1.0.1 that writes CONTROL with bit 6 set turns WAKE_ON_LOSS on in release 1.1.
     - low
     - The register manual requires reserved bits to be written as 0, and the integration manual repeats it for CONTROL.
     - bench run test=spi of release 1.1: 0xFFFF written to CONTROL reads back 0x007F
   * - C1
     - The 3.703 mm2 of RAM and cells need a 6.99 mm2 core at 53%, which is a 3,354 um die. No die within the compact outline starts at the statement of work's 53%, and a floorplan check with the level's own figure would hide the difference.
     - high
     - No change to the target: releases 1.0.1 and 1.1 keep 53% and stay signed off at it, and release 1.2 departs from it by design. The specification, the floorplan document and the README give both figures (53.06% and 67.7%), and the floorplan check reports both.
     - floorplan check on each level; sign-off's die_area goal on tpsmon_compact
   * - C2
     - At 3,000 um about 0.70 mm2 of cells outside the FFT bank had about 1.0 mm2 of rows, and every net between the west region and the north band crossed 84 um between the flat window RAM and FFT buffer A.
     - medium
     - The die is 3,050 um, which widens that passage to 130.1 um, and the trial placements were given pass criteria before they ran (overflow in the passage and channels, peak density, worst slack).
     - run 136: the first trial, passage at most 64.7% in the routing heat map, no global-route overflow, peak density 71.3%
   * - C3
     - The compact level needs a flat RAM and its straps. Turning the released floorplan and grid scripts into settings would edit the frozen design's scripts, and CI, which stops at global placement, would not see a moved strap or route of release 1.0.1.
     - medium
     - The compact level has its own floorplan and grid scripts, and the released scripts learn only folder names and a hook for a level's settings. CI rebuilds both released final DEFs and compares their SHA-256 with run 129's at every commit.
     - CI step released_layouts, which failed on a copy with another TopMetal2 strap pitch (run 137)
   * - C4
     - Under make -j the compact level's flow and sign-off could start beside the chip's, and two sign-off runs of 17 to 21 GB already overran 47 GB. One after the other, three levels take three to five hours.
     - medium
     - make signoff runs one level's sign-off at a time, the compact level is iterated with its own sign-off alone, and the release run is planned at about five hours.
     - the clean-checkout make signoff of release 1.2 with its time and peak memory in runs/ (not yet run)
   * - C5
     - The floorplan check holds every 1024x64 RAM to R90 or R270, so the flat window RAM of the compact level fails it.
     - low
     - Macro places and orientations are settings of the level, beside its starting utilization.
     - floorplan check on each level, and on a compact floorplan with one RAM turned, which must fail
   * - C6
     - The west channel is 260.7 um, not the released 563.1 um, so the west region holds 0.62 mm2 of rows against 1.53 mm2. If the correlator and rotator stayed beside their RAMs they would fill it to 68%, and the stated 58% holds only on average with the north band.
     - medium
     - No change to the floorplan. The document gives the width and each region's rows, and the trial criteria gained a limit of 65% on the west region's density before the first trial.
     - run 136: west region and pocket at 45.2% after detailed placement
   * - C7
     - The free rows and densities were on different bases: the regions named hold 1.30 mm2 of rows and not 1.20, the released 23% counted the demod column, and that column is 0.22 mm2 and not 0.26.
     - low
     - The document quotes each region's rows and cells as measured on the first trial's detailed placement.
     - run 136, density report by region
   * - C8
     - The window RAM's 350 pins lay on die y 2,358.56, 4.2 um into a gcell row, which then kept only 58% of its horizontal tracks at the top of the passage, the case that caused the released die's last overflows.
     - low
     - The window RAM's pin edge is on a gcell edge (die y 2,354.4). The passage becomes 130.1 um with 110.1 um of rows.
     - run 136: no gcell of the passage above 64.7% in the routing heat map
   * - C9
     - The statement of work fixes the outline at RTL freeze at 53% starting utilization, and the compact die starts at 67.7% with an outline set after freeze.
     - low
     - As C1: the README and the specification list release 1.2 as a departure with both figures.
     - README, release 1.2 row
