Pads, pass-through and clock control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top module ``tpsmon_chip`` holds the 71 pads and the core ``tpsmon_core`` (instance ``u_core``). The samples pass from the west pads to the east pads through two adc_clk registers, ``adc_capture`` and ``demod_launch``, and ``sample_sync`` hands each sample to clk_sys. ``clock_reset`` sits in the always-on area below the clk_sys pad. It holds the five root clock gates of clk_sys and the reset synchronizers of clk_sys and adc_clk.

Pads
^^^^

.. list-table::
   :header-rows: 1

   * - Use
     - Cell
     - Pins connected
   * - inputs
     - sg13g2_IOPadIn
     - pad, p2c
   * - outputs
     - sg13g2_IOPadOut16mA
     - pad, c2p
   * - spi_miso
     - sg13g2_IOPadTriOut16mA
     - pad, c2p, c2p_en (from the core's spi_miso_oe)
   * - core supply
     - sg13g2_IOPadVdd, sg13g2_IOPadVss
     - none
   * - I/O supply
     - sg13g2_IOPadIOVdd, sg13g2_IOPadIOVss
     - none

The supply pins of every pad (iovdd, iovss, vdd, vss) are left out of the netlist and are connected globally by the layout flow. The 20 supply pads have no connections at all, so they carry a ``keep`` attribute to survive synthesis. A signal pad is named after its port and bit (``u_pad_adc_i_3``, ``u_pad_clk_sys``), a supply pad after its type, edge and index (``u_pad_vdd_south0``, ``u_pad_iovss_east1``), and the floorplan places the pads by these names.

The pads are placed in the order below. adc_clk is at the middle of the west edge and demod_clk at the middle of the east edge, so that the sample bits sit on either side of their clock in bit order with bit 0 next to it. On the east edge each group of five outputs has an I/O supply pad beside it, because the 21 outputs switch 10 pF each. clk_sys is at the middle of the north edge, between a VDD and a VSS pad, above the root clock gates.

.. list-table::
   :header-rows: 1

   * - Edge
     - Order
     - Pads
   * - west
     - north to south
     - iovdd_west0, vdd_west0, adc_i[9] to adc_i[0], adc_clk, adc_q[0] to adc_q[9], vss_west0, iovss_west0
   * - east
     - north to south
     - vdd_east0, iovdd_east0, demod_i[9] to demod_i[5], iovss_east0, demod_i[4] to demod_i[0], demod_clk, demod_q[0] to demod_q[4], iovdd_east1, demod_q[5] to demod_q[9], iovss_east1, vss_east0
   * - north
     - west to east
     - test_mode, scan_en, wake_n, rst_n, iovdd_north0, vdd_north0, clk_sys, vss_north0, iovss_north0, spi_sclk, spi_cs_n, spi_mosi, spi_miso
   * - south
     - west to east
     - vdd_south0, vss_south0, vdd_south1, vss_south1, vdd_south2, vss_south2

The west edge thus has 25 pads, the east 27, the north 13 and the south 6.

Pass-through
^^^^^^^^^^^^

``adc_capture`` registers adc_i and adc_q on the rising edge of adc_clk beside the west pads, and ``demod_launch`` registers them again beside the east pads. A sample taken from adc_i at a rising edge of adc_clk is launched on demod_i at the next rising edge and is sampled by the demodulator at the one after, two adc_clk cycles later (the limit is four). demod_clk is adc_clk, forwarded through the core to its pad without a register.

``adc_capture`` also toggles ``sample_flag`` at every adc_clk edge after reset, so that each change of the flag marks a new value on cap_i and cap_q.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk
     - in
     - 1
     - adc_clk
   * - rst_n
     - in
     - 1
     - rst_adc_n
   * - adc_i, adc_q
     - in (adc_capture)
     - 10, 10
     - samples from the west pads
   * - cap_i, cap_q
     - out (adc_capture), in (demod_launch)
     - 10, 10
     - first stage, also the data of the handoff
   * - sample_flag
     - out (adc_capture)
     - 1
     - toggles with every sample
   * - demod_i, demod_q
     - out (demod_launch)
     - 10, 10
     - second stage, to the east pads

In shift mode the scan chains of the adc_clk domain start at the adc pads and end at the demod pads. The flow inserts the scan-out multiplexers when it stitches the chains, so the RTL holds only the functional path and has no test_mode port in ``demod_launch``.

Sample handoff
^^^^^^^^^^^^^^

``sample_sync`` is on the always-on branch of clk_sys and is reset by rst_sys_n. sample_flag passes through a two-stage synchronizer (``sync_2ff``), whose first stage drives nothing else. A register behind it detects each change, and on that cycle cap_i and cap_q are loaded into smp_i and smp_q and smp_count is incremented. smp_valid is high for the one cycle after that, with the new sample already on smp_i and smp_q. smp_count therefore counts the samples handed over since reset, and the first sample after reset carries the count 1.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk, rst_n
     - in
     - 1, 1
     - clk_sys, rst_sys_n
   * - cap_i, cap_q, sample_flag
     - in
     - 10, 10, 1
     - from adc_capture, adc_clk domain
   * - smp_valid
     - out
     - 1
     - one-cycle strobe per sample
   * - smp_i, smp_q
     - out
     - 10, 10
     - the sample, held until the next strobe
   * - smp_count
     - out
     - 16
     - samples handed over since reset, modulo 2^16

The data cross without a synchronizer, because they are stable for a whole adc_clk period (109.375 ns) around their capture. With T = 9.7087 ns and both crossings (sample_flag to the first synchronizer stage, cap_i and cap_q to smp_i and smp_q) held to a maximum delay of T, the margins follow from the launch edge of adc_clk at time 0:

* The flag reaches the first stage by T. The first stage takes it at the next edge, or one edge later if it resolves late, so before 3T.
* The data are captured two edges after that, between 2T = 19.4 ns and 5T = 48.5 ns.
* The data arrive by T, which leaves at least T = 9.7 ns of setup. The next sample is launched at 109.375 ns, which leaves at least 60.8 ns of hold.

The two crossings need a set_max_delay of one clk_sys period and no hold check. Two strobes are on average 11.27 cycles apart. Rounding to clk_sys edges moves a strobe by less than a cycle and a late resolution by one more, so strobes are never closer than 10 cycles.

Clock and reset control
^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Meaning
   * - clk_sys, adc_clk
     - in
     - from the pads
   * - rst_n
     - in
     - from the pad, low active
   * - test_mode, scan_en
     - in
     - from the pads
   * - soft_reset
     - in
     - CONTROL.SOFT_RESET, clk_sys
   * - en_front, en_corr, en_fft, en_pilot, en_bist
     - in
     - registered branch enables from mode control, clk_sys
   * - clk_front, clk_corr, clk_fft, clk_pilot, clk_bist
     - out
     - gated branches of clk_sys
   * - rst_sys_n
     - out
     - reset of the always-on branch and the BIST sequencer
   * - rst_dp_n
     - out
     - reset of the front, correlator, fft and pilot branches
   * - rst_adc_n
     - out
     - reset of adc_capture and demod_launch

Each gated branch comes from one ``clock_gate`` with its test enable on scan_en, so every branch runs while the chains shift. An enable that rises at a clk_sys edge lets the next edge through, and one that falls at an edge stops the next edge. The always-on branch is clk_sys itself, which clocks the register file, mode control, ``sample_sync`` and ``clock_reset``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted
     - Released
     - Minimum length
   * - rst_n (pad)
     - by the host, asynchronous
     - by the host
     - 20 ns low
   * - rst_sys_n
     - at once with rst_n
     - second clk_sys edge after rst_n rises, within 29.1 ns
     - as rst_n
   * - rst_dp_n
     - at once with rst_sys_n, or one clk_sys edge after SOFT_RESET is written 1
     - one clk_sys edge after rst_sys_n, or one edge after SOFT_RESET is written 0
     - one clk_sys cycle
   * - rst_adc_n
     - at once with rst_n
     - second adc_clk edge after rst_n rises, within 328 ns
     - as rst_n

Every flip-flop has an asynchronous reset, so assertion needs no running clock and clears every pipeline and both sides of every handshake at once. The length of rst_n is set by the flip-flops' minimum reset pulse, at most 4.14 ns in the slow Liberty (RESET_B of sg13g2_dfrbp_1 at a 2.5 ns slew), and by the shortening of the pulse through the pad and the reset trees. The specified 20 ns covers both with a margin of about four. rst_dp_n comes from a register, so it lasts at least one clk_sys cycle, which is more than that pulse. SOFT_RESET is changed by SPI write frames, so in practice it stays set for microseconds.

The host starts the first SPI frame no earlier than 100 ns after rst_n rises, by which time the clk_sys side and the datapath are out of reset (38.8 ns at most). The first sample reaches the demod pads two adc_clk edges after rst_adc_n is released.

A reset of one domain alone has these effects:

* SOFT_RESET holds the rotator, the correlator, the FFT engine, the pilot engine and the TPS decoder in reset, with their outputs at reset values. The pass-through, ``sample_sync``, the register file, mode control and the SPI slave keep running, so smp_count and SAMPLE_COUNT continue. The rotator must ignore the strobes while it is in reset and must accept one that comes in the first cycle after rst_dp_n rises. The RAMs keep their contents, which the units do not rely on after a reset.
* The adc_clk domain stays in reset after rst_n if adc_clk is not running, for example with the tuner off. The demod outputs then stay 0 and no strobe reaches clk_sys, while the rest of the chip works normally. The domain leaves reset at the second adc_clk edge, and its first sample is handed over with smp_count 1. An adc_clk that stops while the domain runs is not a reset: the demod outputs hold the last sample and the strobes stop.
* The clk_sys domain is released before the adc_clk domain whenever both clocks run. If clk_sys starts only after the adc_clk domain has been released, the edge detector may see the flag's present level as a change and hands over the latest sample, which is stable, once. No sample is doubled.

In test mode the synchronizers are bypassed, so rst_n drives rst_sys_n, rst_dp_n and rst_adc_n directly and scan controls every flip-flop. SOFT_RESET has no effect then. test_mode must change only while rst_n is low, because the reset multiplexers are built of ordinary gates and because leaving test mode before a synchronizer has released would pulse that domain's reset.

Unit tests
^^^^^^^^^^

``tests/unit/io/run.sh`` runs ``clock_reset``, ``adc_capture``, ``demod_launch`` and ``sample_sync`` together in Icarus Verilog, with clk_sys at 9.708 ns and adc_clk at 109.376 ns. Each run checks the pass-through latency at every adc_clk edge, that every sample is handed over once and in order with the right smp_count, that strobes are at least 10 cycles apart, and that no sample is still waiting when the next one is taken. The runs also check each gated branch against its enable and scan_en, the release of rst_sys_n and rst_adc_n on the second edge, soft reset alone in mid-traffic, rst_n pulses of 20 ns in mid-traffic, and the test-mode bypass. The adc_clk start phase and frequency offset change from run to run. Five runs add a fixed random delay of up to one clk_sys period on each crossing net, and up to 1 ns of jitter on the flag.

.. list-table::
   :header-rows: 1

   * - Runs
     - Samples a run
     - Strobe spacing seen
     - Result
   * - 8 without crossing delays (phases 0 to 7.77 ns, offsets -200 to +3000 ppm)
     - 1078 to 1082
     - 11 to 12 cycles
     - pass
   * - 5 with crossing delays (offsets -3000 to +150 ppm)
     - 1080 to 1086
     - 11 to 12 cycles
     - pass

The 10-cycle spacing was not reached, because a fixed crossing delay cannot make one sample late and the next on time at the nominal clock ratio. Metastability is not modelled, and the tests run on RTL without cell delays.
