Interface
=========

The TPS monitor is seen from outside through its pads alone: the sample pass-through on the west and east edges, the SPI slave and wake_n on the north edge, and the test pins. This manual gives what each port does and every register that the SPI reaches, fully enough to verify the chip from its pins.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Edge
     - Function mode
     - Shift mode
   * - adc_clk
     - in
     - west
     - ADC sample clock, 64/7 MHz
     - shift clock of the adc_clk chain
   * - adc_i[9:0], adc_q[9:0]
     - in
     - west
     - ADC samples, two's complement, sampled on the rising edge of adc_clk
     - scan inputs
   * - demod_clk
     - out
     - east
     - adc_clk forwarded
     - adc_clk forwarded
   * - demod_i[9:0], demod_q[9:0]
     - out
     - east
     - the samples of adc_i and adc_q, two adc_clk cycles later, launched on the rising edge of adc_clk
     - scan outputs
   * - clk_sys
     - in
     - north
     - core clock, 103 MHz
     - shift clock
   * - rst_n
     - in
     - north
     - chip reset, low active, asynchronous assertion
     - held high
   * - spi_sclk, spi_cs_n, spi_mosi
     - in
     - north
     - SPI mode 0 (clock idles low, data sampled on the rising edge)
     - spi_sclk shifts the SPI chain
   * - spi_miso
     - out
     - north
     - SPI read data, changed on the falling edge of spi_sclk, driven only while spi_cs_n is low
     - not used
   * - wake_n
     - out
     - north
     - wake request, low active, a register output that is asynchronous to the host
     -
   * - scan_en, test_mode
     - in
     - north
     - held low
     - test_mode held high, scan_en high while shifting

SPI frames
----------

A frame starts when spi_cs_n falls and ends when it rises. Bits are sent most significant first. The first byte is the command: bit 7 is 1 for a read and 0 for a write, and bits 6 to 0 are the register address.

A write frame carries 16 data bits after the command byte. The write is handed to the core clock at the 24th rising edge of spi_sclk and takes effect within 10 clk_sys cycles of that edge. Extra bits after the 24th are ignored, and a frame that ends before the 24th rising edge writes nothing.

A read frame has a dummy byte after the command byte, during which the request crosses to the core clock and the answer returns. spi_miso is low during the command and dummy bytes and carries the 16 data bits from the 16th falling edge of spi_sclk onwards, so that the master samples them on rising edges 17 to 32. The register is read (and a read-to-clear register cleared) once, when the request reaches the core clock, whether or not the master clocks out all 16 bits.

Registers
---------

All registers are 16 bits wide. Reserved bits read as 0 and ignore writes. Addresses not listed read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - CHIP_ID
     - R
     - 0x5450
     - identification
   * - 0x01
     - CONTROL
     - RW
     - 0x0010
     - [1:0] RUN: 0 idle, 1 acquire, 2 warm start into tracking, 3 idle. [2] SOFT_RESET: while 1, the datapath is held in reset. [3] TPS_TEST: the decoder takes its bits from TEST_TPS. [4] AUTO_REACQUIRE: loss of lock in tracking restarts acquisition. [5] FFT_HOLD: the engine stops after the next completed transform and keeps that buffer for FFT_BIN reads.
   * - 0x02
     - MODE_SET
     - RW
     - 0x0000
     - [0] 8K mode. [2:1] guard: 0 is 1/32, 1 is 1/16, 2 is 1/8, 3 is 1/4. Used by a warm start.
   * - 0x03
     - TIMING_SET
     - RW
     - 0x0000
     - sample count (see SAMPLE_COUNT) of the first useful sample of a symbol. Used by a warm start.
   * - 0x04
     - FREQ_SET
     - RW
     - 0x0000
     - coarse frequency offset, signed, in units of 2^-24 cycles per sample. Used by a warm start.
   * - 0x05
     - INT_SET
     - RW
     - 0x0000
     - [7:0] integer carrier offset, signed. Used by a warm start.
   * - 0x06
     - WAKE_MASK
     - RW
     - 0x00FF
     - one bit per TPS field that a change of wakes the host (see the TPS decoder)
   * - 0x07
     - LOCK_CFG
     - RW
     - 0x0004
     - [3:0] missed sync words in a row that declare loss of lock
   * - 0x08
     - BIST_CTRL
     - W
     - 0x0000
     - [0] write 1 to start the memory BIST. Accepted in idle only.
   * - 0x09
     - BIST_STATUS
     - R
     - 0x0000
     - [0] busy, [1] done, [2] pass
   * - 0x0A
     - BIST_FAIL
     - R
     - 0x0000
     - [11:0] one bit per RAM that failed the last BIST
   * - 0x0B
     - TEST_TPS
     - W
     - 0x0000
     - [0] one demodulated TPS bit, pushed into the decoder when TPS_TEST is 1
   * - 0x0C
     - FFT_BIN_ADDR
     - RW
     - 0x0000
     - [12:0] bin of the held transform to read
   * - 0x0D
     - FFT_BIN_RE
     - R
     - 0x0000
     - real part of the held bin, signed
   * - 0x0E
     - FFT_BIN_IM
     - R
     - 0x0000
     - imaginary part of the held bin, signed
   * - 0x0F
     - FFT_CYCLES
     - R
     - 0x0000
     - clk_sys cycles of the last transform, from its start to its last write
   * - 0x10
     - STATUS
     - R
     - 0x0000
     - [1:0] state (0 idle, 1 acquisition, 2 tracking, 3 BIST), [2] peak lock, [3] integer offset found, [4] TPS sync, [5] TPS block valid, [6] wake change pending, [7] transform held
   * - 0x11
     - EVENTS
     - RC
     - 0x0000
     - sticky, cleared when read: [0] block decoded, [1] block uncorrectable, [2] sync lost, [3] acquisition restarted, [4] wake asserted, [5] transform started
   * - 0x12
     - DET_MODE
     - R
     - 0x0000
     - [0] 8K, [2:1] guard, as detected by the correlator
   * - 0x13
     - DET_TIMING
     - R
     - 0x0000
     - sample count of the first useful sample of the current symbol
   * - 0x14
     - DET_FREQ
     - R
     - 0x0000
     - coarse frequency estimate, as FREQ_SET
   * - 0x15
     - DET_INT
     - R
     - 0x0000
     - [7:0] integer carrier offset in use
   * - 0x16
     - FINE_FREQ
     - R
     - 0x0000
     - fine frequency correction, signed, in units of 2^-24 cycles per sample
   * - 0x17
     - FFT_COUNT
     - R
     - 0x0000
     - transforms started since reset, modulo 2^16
   * - 0x18
     - TPS_FIELDS0
     - R
     - 0x0000
     - TPS bits s17 to s32 of the last valid block, s17 in bit 15
   * - 0x19
     - TPS_FIELDS1
     - R
     - 0x0000
     - TPS bits s33 to s48, s33 in bit 15
   * - 0x1A
     - TPS_FIELDS2
     - R
     - 0x0000
     - [15:11] TPS bits s49 to s53, s49 in bit 15; [1:0] frame number of the last valid block
   * - 0x1B
     - TPS_ERRORS
     - R
     - 0x0000
     - [1:0] bits corrected in the last block, [15:8] uncorrectable blocks since reset, saturating
   * - 0x1C
     - SAMPLE_COUNT
     - R
     - 0x0000
     - samples handed to the core clock since reset, modulo 2^16, when the read reached the core clock
   * - 0x1D
     - WAKE_CTRL
     - W
     - 0x0000
     - [0] write 1 to release wake_n
   * - 0x1E
     - SCRATCH
     - RW
     - 0x0000
     - no function
