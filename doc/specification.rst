Specification
=============

The TPS monitor is a DVB-T standby receiver front end in IHP SG13G2. It forwards the tuner's 10-bit I and Q samples from the west edge to the demodulator on the east edge, and on its own 103 MHz core clock it acquires the OFDM signal, transforms each symbol, tracks frequency and timing on the continual pilots and decodes the TPS block. It pulls wake_n low when selected TPS fields change, so that the demodulator can stay powered down until then. An SPI slave sets the modes, reads status, injects test TPS bits and runs memory BIST. The ports and registers are given in the interface manual (Interface).

The chip is one flat level named ``tpsmon``. The top module ``tpsmon_chip`` holds the pad ring and the core ``tpsmon_core``.

The DVB-T figures used here (carrier counts, pilot and TPS positions, sync words, the BCH code) come from ETSI EN 300 744, Digital Video Broadcasting (DVB); Framing structure, channel coding and modulation for digital terrestrial television, clause 4.5.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Sinks
   * - clk_sys
     - north pad
     - 9.7087 ns (103 MHz)
     - signal processing, register file, BIST
   * - adc_clk
     - west pad
     - 109.375 ns (64/7 MHz)
     - west capture registers, east output registers, sample handoff source
   * - spi_sclk
     - north pad
     - 100 ns (10 MHz)
     - SPI frame logic
   * - demod_clk
     - east pad, adc_clk forwarded
     - as adc_clk
     - none inside

The three input clocks are asynchronous to each other. The sample rate inside clk_sys is a strobe, on average one in 11.27 cycles. Because the handoff can resolve one sample a cycle late and the next on time, two strobes can be as close as 10 cycles, so every per-sample schedule fits in 10 cycles.

clk_sys is divided into six branches by five clock gates (``clock_gate``, sg13g2_slgcp_1) near its root:

.. list-table::
   :header-rows: 1

   * - Branch
     - Contents
     - Acquisition
     - Tracking
     - Idle
   * - always on
     - clock and reset control, mode control, register file, sample handoff sink, wake register
     - on
     - on
     - on
   * - front
     - rotator
     - on
     - on
     - off
   * - correlator
     - guard correlator and its three RAMs
     - on
     - off
     - off
   * - fft
     - FFT engine and its eight RAMs
     - on
     - on
     - off
   * - pilot
     - pilot engine, TPS decoder, pilot RAM
     - on
     - on
     - off
   * - bist
     - BIST sequencer
     - off
     - off
     - off

During BIST the bist branch and every branch that holds a RAM are on. A stopped branch holds its RAMs' A_MEN low.

Board loads
-----------

.. list-table::
   :header-rows: 1

   * - Outputs
     - Board load
   * - demod_clk, demod_i, demod_q, wake_n
     - 10 pF
   * - spi_miso
     - 8 pF

spi_miso has a three-state pad, and the kit characterizes its three-state pads to 10 pF at the pad, which the pad's own 0.25 pF and a 10 pF board load would exceed. Its load is therefore 8 pF in every mode, on the board and on the tester in scan shift, where the other outputs are taken at a 10 pF tester load. spi_miso carries no scan chain, so no shift-mode path ends there.

RTL freeze
----------

The RTL is frozen with FFT_BUTTERFLIES set to 1. Later changes to rtl/ need a reason from a report, a review finding or a failing test, and are recorded in runs/. The frozen netlist (``make synth``) had 45,954 cells in the synthesis log, 7,359 of them registers, and 750,485 um2 of standard cells besides 2,952,896 um2 of RAM. The outline that follows from it at 53% starting utilization is fixed:

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 3,352 x 3,352 um, 11,235,904 um2
   * - core
     - 2,641.44 x 2,642.22 um, 6,979,265 um2
   * - starting utilization
     - 53.06% (RAM and standard cells of the frozen netlist)

Release 1.2 puts release 1.1.1 on a compact die of 3,050 x 3,050 um (9,302,500 um2) with a core of 2,339.52 x 2,339.82 um (5,474,056 um2). Its starting utilization is 67.7% (RAM and standard cells of release 1.1's netlist), a departure by design from the 53% of this section, which releases 1.0.1 and 1.1 keep. Function, pinout, pad order and port timing are release 1.1.1's, and CHIP_ID stays 0x5451. The floorplan document derives the compact die in its section Compact die (release 1.2).

Two changes followed the freeze. The first, in mode control (run 110), came from the testbench's modes run, which had checked the detected frequency only at guard 1/32. With the check at guards 1/4 and 1/16, DET_FREQ was off by 1,177 and 774 units against a tolerance of 409, because every shorter-guard report of the first symbol added the same offset and windows across an integer step added false angles. Mode control now takes a report's frequency only when its window lies wholly after the last change of the rotator's increment, and only until the integer offset is found (Mode control). The netlist grew by 25 registers, which leaves the outline as it is. The second (run 118) holds the simulation assertions of the guard correlator, mode control and the rotator off while their domain's reset is asserted, because the testbench stopped inside the first reset from one random start state. It leaves the synthesized netlist unchanged.

The size of the chip is quoted by the figures below, each from the source named.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source and what it counts
   * - synthesized cells
     - 46,215
     - the ``cells`` line of the synthesis log (``make synth``): every instance of the netlist, that is 46,132 standard cells (7,384 of them registers), the twelve RAMs and the 71 pads
   * - sign-off's synth_cells
     - 46,183
     - sign-off's size check on the same netlist (runs/signoff.csv). Its help says that it counts all cells. It lies 32 below the synthesis log, which equals the twelve RAMs and the twenty supply pads, whose instances have no connected pin, but the help does not name what it leaves out. Its logic_cells (43,933) also leaves out buffers and ties.
   * - routed standard cells
     - see the README's size row
     - the ``standard cells`` line of the layout's final report (``make final``): every standard cell of the routed chip but the fill cells, so the clock tree, repair buffers, scan multiplexers and antenna diodes are counted

The documents quote the synthesized size as 46,215 cells from the synthesis log, and the routed size from the layout's final report of the release named with it.

The planned size was about 32,000 placed instances. With FFT_BUTTERFLIES at 1 the chip places 51,971 standard cells (run 011) and routes with 58,189 (the routed layout of the RTL freeze), because the correlator evaluates the full metric of eight hypotheses in every sample and the FFT needs four 17 by 16 products for each butterfly. Nothing was cut or added to move the count.

Revisions
---------

Release 1.0.1 is the frozen design. Its RTL, testbench, constraints and design description are locked. Release 1.1 is ECO 1 on its routed layout: it adds CONTROL[6] WAKE_ON_LOSS, EVENTS[6] lock lost and CHIP_ID 0x5451 (Interface, Loss of lock and Revisions). The RTL, model, testbench and test-case changes of ECO 1 are one patch in ``eco/``. Its changes to mode control and the register file are given in Mode control and Register file.

Releases 1.0.2 and 1.1.1 are releases 1.0.1 and 1.1 with one repair of three defects, and are what the levels ``tpsmon`` and ``tpsmon_eco1`` build. A frame that a chip reset overlapped before its first rising edge was executed (SPI slave). A stop during a sample left the CORDIC busy with that sample, which it put out after the next start (Mode control and Rotator). A warm start, or a start after a reset, a soft reset or idle, could open its first window whole periods after TIMING_SET, because the FFT engine compared timing_start with the last sample that had reached it rather than the last one that the chip received (FFT engine, Symbol windows). The repair is a patch in ``eco/`` for each release, which ``make`` applies to a copy of its sources, ``build/tpsmon/src`` and ``build/tpsmon_eco1/src`` (after ECO 1's patch). It adds the chip bench's runs spi_reset_frame, stop_restart and warm_after_idle, changes no register and leaves CHIP_ID as it was. Both levels are synthesized and laid out again with the released floorplan, grid and stage scripts, so the die, pads, bond pads and port timing are those of release 1.0.1. The layout of release 1.1 was an ECO of the routed database of release 1.0.1, whose scripts (``flow/eco1_*.tcl``) are kept but no longer run.

Unit interfaces
---------------

Every signal below is on clk_sys. Widths are in bits, and signed values are two's complement.

Sample path
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Width
     - Meaning
   * - smp_valid
     - sample_sync
     - rotator
     - 1
     - one-cycle strobe per sample
   * - smp_i, smp_q
     - sample_sync
     - rotator
     - 10, 10 signed
     - the sample, held until the next strobe
   * - smp_count
     - sample_sync
     - rotator, register_file
     - 16
     - count of this sample since reset, modulo 2^16
   * - rot_valid
     - rotator
     - guard_correlator, fft_engine
     - 1
     - one-cycle strobe per rotated sample
   * - rot_i, rot_q
     - rotator
     - guard_correlator, fft_engine
     - 12, 12 signed
     - rotated sample, held until the next strobe
   * - rot_count
     - rotator
     - guard_correlator, fft_engine
     - 16
     - smp_count of the sample, carried with it

Frequency and timing
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Width
     - Meaning
   * - corr_valid
     - guard_correlator
     - mode_control
     - 1
     - strobe, once per symbol, when a symbol end is found
   * - corr_end
     - guard_correlator
     - mode_control
     - 16
     - rot_count of the last sample of that symbol
   * - corr_mode_8k, corr_guard
     - guard_correlator
     - mode_control
     - 1, 2
     - the best of the eight hypotheses
   * - corr_freq
     - guard_correlator
     - mode_control
     - 16 signed
     - coarse frequency estimate in 2^-24 cycles per sample
   * - corr_lock
     - guard_correlator
     - mode_control
     - 1
     - the peak has repeated in four consecutive symbols with one hypothesis
   * - coarse_freq
     - mode_control
     - rotator
     - 16 signed
     - coarse frequency in use, 2^-24 cycles per sample
   * - int_offset
     - pilot_engine
     - rotator, mode_control
     - 8 signed
     - integer carrier offset in use
   * - fine_freq
     - pilot_engine
     - rotator, register_file
     - 16 signed
     - fine frequency correction in use, 2^-24 cycles per sample
   * - sym_mode_8k, sym_guard
     - mode_control
     - rotator, fft_engine, pilot_engine, tps_decoder
     - 1, 2
     - mode and guard in use (the correlator searches all eight hypotheses and takes neither)
   * - timing_load, timing_start
     - mode_control
     - fft_engine
     - 1, 16
     - strobe that sets the window grid: timing_start is the rot_count of the first useful sample of some symbol, and the engine steps it on by whole symbol periods until it lies ahead
   * - run_corr, run_fft, run_pilot
     - mode_control
     - guard_correlator, fft_engine, pilot_engine and tps_decoder
     - 1 each
     - the unit may work and access its RAMs
   * - restart
     - mode_control
     - guard_correlator, fft_engine
     - 1
     - strobe that clears the search and drops a symbol being collected
   * - acquire
     - mode_control
     - pilot_engine
     - 1
     - search the integer carrier offset on every symbol
   * - int_load, int_set
     - mode_control
     - pilot_engine
     - 1, 8 signed
     - strobe that loads the integer carrier offset of a warm start
   * - int_found, pilot_ok
     - pilot_engine
     - mode_control
     - 1, 1
     - the integer offset search has settled, and the pilots were seen in the last symbol
   * - timing_move, timing_delta
     - pilot_engine
     - fft_engine
     - 1, 4 signed
     - strobe that moves the window by timing_delta samples from the next symbol on

Transform and pilots
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Width
     - Meaning
   * - prune
     - tpsmon_core (mode control's state is tracking and FFT_HOLD is clear)
     - fft_engine
     - 1
     - a transform that starts with prune high skips the butterflies of its last five stages that feed no pilot or TPS carrier
   * - fft_start
     - fft_engine
     - mode_control, register_file
     - 1
     - strobe when a transform starts
   * - fft_done
     - fft_engine
     - pilot_engine
     - 1
     - strobe when a transformed buffer is ready to read
   * - fft_buf_mode_8k
     - fft_engine
     - pilot_engine
     - 1
     - mode of that buffer
   * - fft_buf_move
     - fft_engine
     - pilot_engine
     - 4 signed
     - window move in samples between the previous buffer and this one
   * - fft_cycles
     - fft_engine
     - register_file
     - 16
     - cycles of the last transform
   * - rd_en, rd_bin
     - pilot_engine
     - fft_engine
     - 1, 13
     - read of one bin (natural order, 0 to N-1) of the ready buffer
   * - rd_valid, rd_re, rd_im
     - fft_engine
     - pilot_engine
     - 1, 16, 16 signed
     - the bin, a fixed number of cycles after rd_en
   * - rd_release
     - pilot_engine
     - fft_engine
     - 1
     - strobe that frees the ready buffer
   * - tps_valid, tps_re, tps_last
     - pilot_engine
     - tps_decoder
     - 1, 24 signed, 1
     - one TPS carrier's real part of its product with the previous symbol, after the reference rotation; tps_last marks the last carrier of a symbol
   * - tps_sync, block_valid, block_fields, block_frame, block_corrected, block_failed, wake_pending
     - tps_decoder
     - register_file
     - 1, 1, 37, 2, 2, 1, 1
     - framing state and the last block, where block_valid and block_failed are separate strobes
   * - wake_event
     - tps_decoder
     - register_file
     - 1
     - strobe when a confirmed change of an unmasked field is found
   * - sync_lost
     - tps_decoder
     - mode_control
     - 1
     - strobe when LOCK_CFG sync words in a row were missed


BIST bus
~~~~~~~~

The BIST sequencer drives one bus to every unit that holds a RAM. Each RAM has its own ``mbist_collar`` beside it, on the RAM's clock branch, which turns the bus into accesses on the RAM's BIST port and compares the read data there. The sequencer's registers and the collars' are both on clk_sys branches that are on during BIST, so the bus is synchronous.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Width
     - Meaning
   * - bist_run
     - mbist_sequencer
     - collars
     - 1
     - the RAMs belong to BIST: A_BIST_EN high, functional A_MEN low
   * - bist_clear
     - mbist_sequencer
     - collars
     - 1
     - strobe that clears the collars' fail flags at the start
   * - bist_op_valid, bist_op_write, bist_op_read
     - mbist_sequencer
     - collars
     - 1, 1, 1
     - one March operation this cycle, a write or a read. The collar registers it, so the RAM sees it a cycle later, and compares the read data two cycles after the access
   * - bist_op_data
     - mbist_sequencer
     - collars
     - 1
     - data background: the word written or expected is this bit XOR the checkerboard of the address's lowest bit in every bit position
   * - bist_op_addr
     - mbist_sequencer
     - collars
     - 10
     - address; a 256-word RAM's collar skips addresses of 256 and above
   * - bist_fail
     - collars
     - mbist_sequencer
     - 1 per RAM
     - sticky mismatch flag, in the order fft 0 to 7, correlator delay 0 and 1, correlator window, pilot

Units
-----

.. include:: units/io.rst
.. include:: units/rotator.rst
.. include:: units/guard_correlator.rst
.. include:: units/fft_engine.rst
.. include:: units/pilot_engine.rst
.. include:: units/tps_decoder.rst
.. include:: units/control.rst
.. include:: units/bist.rst
