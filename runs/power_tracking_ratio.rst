Tracking power against acquisition
==================================

The power check on the synthesized netlist (typical corner, no parasitics, activity of the three bench runs) put tracking at 69.5% of acquisition, against the specification's limit of 65%::

    acquisition  9.332          3.310             2.466     15.109    2.314      24.251
    tracking     6.867          1.899             1.735     10.500    2.114      19.458
    FAIL  tracking 69.5% of acquisition, limit 65%

In tracking only the correlator stops, and it drew about 4.6 mW of acquisition's 15.1 mW. Everything else runs in both workloads, so every milliwatt spent outside the correlator raises the ratio. The per-instance report of tracking showed the FFT engine's 512 RAM read registers loading in every cycle (0.93 mW), although each RAM of the transformed buffer is read in one cycle of four and the other buffer is read only by the pilot engine. The transform itself computed every butterfly of every stage, while the pilot engine reads 62 of the 2,048 bins in tracking.

Three changes followed, each measured with the same check.

1. The read register of every FFT RAM loads only in the cycle after a read, with a registered copy of the read strobe as its enable. Synthesis turned the enable into clock gates, and the netlist was checked: all 512 read registers are clocked by a gate on that strobe, and each D pin is connected to the A_DOUT bit of its own RAM. The worst clk_sys path at the slow corner is still the RAM output into that register, with 1.57 ns of slack as before (ideal clocks, no wires).
2. Enables were given to the pilot RAM's read register, the pilot engine's product tags and the FFT read port's delay lines. Enables on the FFT's address registers and on the transform's control lines were tried and taken out again. Their clock gates drew more than the registers saved, because those registers are busy during every transform (about 0.1 mW more in tracking by the per-instance report).
3. A transform that starts in tracking, with FFT_HOLD low, is pruned. In its last five stages it computes only the slots whose results reach a continual pilot or TPS carrier. A skipped slot makes no RAM access, twiddle or butterfly and keeps its cycles, so the length of a transform stays 11,343 cycles in 2K and 53,341 in 8K. The pruned transform computes 74.7% of the slots in 2K and 77.8% in 8K, and its tracking bins are bit-exact with the full transform. The flags are a table of 16-bit words in the address unit, 32 for 2K and 128 for 8K. A pruned transform is never held, so the debug port still reads whole transforms.

Between the first measurement and the later ones the mode control, the integer offset search and the acquisition and tracking cases changed, so that acquisition now runs through its two transforms. The figures before the change were therefore taken again on the netlist of the same RTL without the three changes, with the same cases and testbench as the final run.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Acquisition (mW)
     - Tracking (mW)
     - Idle (mW)
     - Tracking share
     - Idle share
   * - before the changes
     - 45,636
     - 7,343
     - 15.227
     - 10.480
     - 0.724
     - 68.8%
     - 4.8%
   * - read registers gated (1)
     - 45,715
     - 7,351
     - 14.820
     - 10.175
     - 0.726
     - 68.7%
     - 4.9%
   * - with the other enables (1, 2)
     - 45,654
     - 7,351
     - 14.832
     - 10.174
     - 0.726
     - 68.6%
     - 4.9%
   * - final (1, 2 trimmed, 3)
     - 46,025
     - 7,359
     - 14.822
     - 8.820
     - 0.726
     - 59.5%
     - 4.9%

The second and third rows were measured on the earlier mode control and offset search with the new cases, so only the difference between them holds. In the final run all three bench runs pass on the netlist, and the report gives::

    acquisition  8.667          3.411             2.744     14.822    2.372      24.001
    tracking     5.262          1.666             1.892     8.820     1.551      17.214
    ok    tracking 59.5% of acquisition, limit 65%

The unit tests of the FFT engine (with three new cases on pruning) and of the pilot engine pass. On the RTL the bench runs acquisition, tracking, idle, fft8k (53,341 cycles), tps, spi, passthrough, bist and lockloss pass.

The macros' share of tracking fell from 2.2 to 1.55 mW with the skipped accesses. Of the standard cells, the transform's registers drew 2.0 mW in tracking against 2.6 mW in acquisition, and the FFT banks' registers without enables 0.47 mW.

Not measured: routed parasitics and the clock tree, which will move both workloads (the clock gates are costed here without the buffers behind them), and tracking in 8K. The pilot engine's shared multiplier (81 registers, 0.35 mW in both workloads) and the BIST collars beside the RAMs (about 0.35 mW) still load in every cycle. Their modules lie outside this change. Synthesis put 26 clock gates on the read register of each RAM (208 in all), because these registers lie on the critical path. In tracking the gates draw 0.21 mW, more than the 512 registers behind them (0.19 mW, down from 0.93 mW). The bench was run from a copy in the build folder whose reset test was left out, because the simulator stops with an internal error on that test's fork.
