Interface
=========

The TPS monitor is seen from outside through its pads alone: the sample pass-through on the west and east edges, the SPI slave and wake_n on the north edge, and the test pins. This manual gives what each port does and every register that the SPI reaches, fully enough to verify the chip from its pins.

Two revisions share the pads, the pinout and the port timing. Release 1.0.1 is the first part. Release 1.1 adds a lock-lost event, which can also wake the host, and a new identification. Where the revisions differ, this manual names both, and Revisions lists every difference.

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
     - ADC samples, two's complement, sampled on the rising edge of adc_clk. Acquisition is specified for an input rms of 45 to 200 LSB in each of I and Q.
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
     - SPI read data, launched on the rising edge of spi_sclk and sampled by the master on the next one, driven only while spi_cs_n is low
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

A frame starts when spi_cs_n falls and ends when it rises. Bits are sent most significant first, and rising edges of spi_sclk are counted from 1 at the start of each frame. The first byte is the command: bit 7 is 1 for a read and 0 for a write, and bits 6 to 0 are the register address.

.. list-table::
   :header-rows: 1

   * - Rising edges
     - Write frame, spi_mosi
     - Read frame, spi_mosi
     - Read frame, spi_miso as sampled by the master
   * - 1
     - 0
     - 1
     - 0
   * - 2 to 8
     - address, bit 6 first
     - address, bit 6 first
     - 0
   * - 9 to 16
     - data bits 15 to 8
     - dummy byte, ignored
     - 0
   * - 17 to 24
     - data bits 7 to 0
     - ignored
     - data bits 15 to 8
   * - 25 to 32
     - ignored
     - ignored
     - data bits 7 to 0
   * - 33 and later
     - ignored
     - ignored
     - 0

A write is handed to the core clock at rising edge 24 and takes effect within 10 clk_sys cycles of that edge. A frame that ends before rising edge 24 writes nothing, and bits after it are ignored. A read is requested at rising edge 8. The register is read, and EVENTS cleared, once, when the request reaches the core clock, whether or not the master clocks out all 16 bits or completes the frame. spi_miso changes after rising edges. Data bit 15 is launched at rising edge 16 and sampled by the master at rising edge 17, and bit 0 is launched at rising edge 31.

The answer must reach the SPI logic before rising edge 14, which leaves 600 ns at 10 MHz. The core answers within 39 clk_sys cycles (379 ns) of rising edge 8, including an FFT_BIN read that waits for its time-out. A read whose answer comes late returns 0, and this cannot happen with spi_sclk at 10 MHz or slower.

The chip drives spi_miso from the first rising edge of a frame until spi_cs_n rises, and leaves it in high impedance otherwise. It is low whenever no data bit is due, in write frames too.

.. list-table::
   :header-rows: 1

   * - Timing at the pins
     - Value
   * - spi_sclk frequency
     - 10 MHz at most, high and low phases at least 45 ns
   * - spi_cs_n falling to the first rising edge
     - at least 50 ns
   * - spi_mosi and spi_cs_n, latest change after the rising edge of spi_sclk
     - 40 ns
   * - spi_mosi and spi_cs_n, hold after a rising edge
     - 0 ns
   * - spi_miso, setup time that the master needs before the next rising edge
     - 40 ns at most
   * - spi_miso, load on the board and on the tester in scan shift
     - 8 pF at most
   * - spi_cs_n high between frames
     - at least 100 ns
   * - first frame after rst_n rises
     - at least 100 ns later

spi_cs_n may rise at any time after the hold of the last rising edge, with or without a final falling edge of spi_sclk. Frames may follow each other with the gap above, because a frame takes at least 800 ns to issue its first request and the core has finished the previous one by then.

Operation
---------

CONTROL.RUN selects the state of the chip. The state is read in STATUS[1:0].

.. list-table::
   :header-rows: 1

   * - RUN
     - State
     - Running
   * - 0 or 3
     - idle
     - pass-through, SPI and register file only
   * - 1
     - acquisition
     - every unit. The correlator searches the guard peak, each peak sets the symbol window, mode, guard and coarse frequency (DET_MODE, DET_TIMING, DET_FREQ), and the pilot engine searches the integer carrier offset. Acquisition finds frequency offsets of up to 7.5 carriers either way. With a larger offset it can reach tracking on a wrong integer offset.
   * - 1, after lock
     - tracking
     - every unit but the correlator. Acquisition passes into tracking once STATUS shows peak lock and integer offset found.
   * - 2
     - tracking after a warm start
     - every unit but the correlator. The warm start takes mode and guard from MODE_SET, the coarse frequency from FREQ_SET, the integer offset from INT_SET and the first useful sample of a symbol from TIMING_SET, which must lie ahead of SAMPLE_COUNT.

A write of RUN takes effect at once, in the middle of a symbol too. The units stop without finishing the symbol, and their clocks are started again four clk_sys cycles before they run. Entering acquisition drops the symbol being collected and clears the correlator, and sets EVENTS[3]. A warm start drops the symbol being collected and opens the window at TIMING_SET. MODE_SET, TIMING_SET, FREQ_SET and INT_SET are used only at the moment RUN becomes 2, so writing them has no effect in any state. Writing RUN with its present value has no effect. To run a second warm start, RUN is written 0 and then 2.

In tracking with AUTO_REACQUIRE set, the chip returns to acquisition (and sets EVENTS[3]) when the TPS decoder loses sync (LOCK_CFG sync words in a row missed) or when the pilots have been incoherent at 8 transform starts in a row. In acquisition, a new peak with another mode or guard takes effect at once and restarts the window at that peak.

Release 1.1 reports either loss in EVENTS[6], with or without AUTO_REACQUIRE (Loss of lock).

While FFT_HOLD is 1 the FFT engine keeps the next transformed buffer, and FFT_BIN_RE and FFT_BIN_IM read bin FFT_BIN_ADDR of it. Both read 0 while no buffer is held, and in idle and BIST.

A write of 1 to BIST_CTRL runs the memory BIST if the chip is idle, RUN is 0 or 3 and SOFT_RESET is 0, and is ignored otherwise. STATUS shows state 3 and BIST_STATUS busy until the test ends, after which the chip is idle and follows RUN again. The test takes about 10,250 clk_sys cycles (100 us).

Registers
---------

All registers are 16 bits wide. Reserved bits read as 0 and ignore writes, and software must write them as 0, because a later revision can give them a function (CONTROL[6] in release 1.1). Addresses not listed read as 0 and ignore writes. Write-only registers read as 0.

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
     - 0x5450, 0x5451
     - identification: 0x5450 in release 1.0.1 and 0x5451 in release 1.1
   * - 0x01
     - CONTROL
     - RW
     - 0x0010
     - [1:0] RUN: 0 idle, 1 acquire, 2 warm start into tracking, 3 idle. [2] SOFT_RESET: while 1, the datapath is held in reset and the chip is idle (a write during BIST takes effect when the test ends). [3] TPS_TEST: the decoder takes its bits from TEST_TPS. [4] AUTO_REACQUIRE: loss of lock in tracking restarts acquisition. [5] FFT_HOLD: the engine stops after the next completed transform and keeps that buffer for FFT_BIN reads. [6] WAKE_ON_LOSS, release 1.1 only: a loss of lock in tracking is also a wake event (Loss of lock). In release 1.0.1 bit 6 is reserved.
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
     - [0] write 1 to start the memory BIST. Accepted in idle only (see Operation).
   * - 0x09
     - BIST_STATUS
     - R
     - 0x0000
     - [0] busy, [1] done, [2] pass. done and pass describe the last completed test and read 0 while busy.
   * - 0x0A
     - BIST_FAIL
     - R
     - 0x0000
     - [11:0] one bit per RAM that failed the last BIST
   * - 0x0B
     - TEST_TPS
     - W
     - 0x0000
     - [0] one demodulated TPS bit, pushed into the decoder when TPS_TEST is 1 in acquisition or tracking, and dropped otherwise
   * - 0x0C
     - FFT_BIN_ADDR
     - RW
     - 0x0000
     - [12:0] bin of the held transform to read
   * - 0x0D
     - FFT_BIN_RE
     - R
     - 0x0000
     - real part of the held bin, signed. 0 when no buffer is held, in idle and BIST.
   * - 0x0E
     - FFT_BIN_IM
     - R
     - 0x0000
     - imaginary part of the held bin, signed, as FFT_BIN_RE
   * - 0x0F
     - FFT_CYCLES
     - R
     - 0x0000
     - clk_sys cycles of the last transform, from its start to its last write
   * - 0x10
     - STATUS
     - R
     - 0x0000
     - [1:0] state (0 idle, 1 acquisition, 2 tracking, 3 BIST), [2] peak lock, [3] integer offset found, [4] TPS sync, [5] TPS block valid, [6] wake change pending, [7] transform held. Peak lock follows the correlator in acquisition, and in tracking stays 1 if tracking was reached by lock and 0 after a warm start. TPS block valid is 1 when the last block was corrected and 0 after an uncorrectable one. Wake change pending means that the decoder waits to confirm a field change.
   * - 0x11
     - EVENTS
     - RC
     - 0x0000
     - sticky, cleared when read: [0] block decoded, [1] block uncorrectable, [2] sync lost, [3] acquisition restarted, [4] wake asserted, [5] transform started, [6] lock lost (release 1.1 only, reserved in release 1.0.1). [3] is set at every entry into acquisition, [6] only in tracking (Loss of lock), the others only by events in acquisition or tracking.
   * - 0x12
     - DET_MODE
     - R
     - 0x0000
     - [0] 8K, [2:1] guard, in use: from the correlator's last peak in acquisition, from MODE_SET after a warm start
   * - 0x13
     - DET_TIMING
     - R
     - 0x0000
     - sample count of the first useful sample of a symbol, as last set by a peak (the peak's last sample plus 1 plus the guard length) or by a warm start. Window moves of the timing loop are not included.
   * - 0x14
     - DET_FREQ
     - R
     - 0x0000
     - coarse frequency in use, as FREQ_SET: FREQ_SET after a warm start, plus the fresh estimates that the correlator has given since in acquisition, up to the finding of the integer offset (see the specification, Mode control)
   * - 0x15
     - DET_INT
     - R
     - 0x0000
     - [7:0] integer carrier offset in use, 0 in idle and at every entry into acquisition
   * - 0x16
     - FINE_FREQ
     - R
     - 0x0000
     - fine frequency correction, signed, in units of 2^-24 cycles per sample
   * - 0x17
     - FFT_COUNT
     - R
     - 0x0000
     - transforms started in acquisition and tracking since reset, modulo 2^16
   * - 0x18
     - TPS_FIELDS0
     - R
     - 0x0000
     - TPS bits s17 to s32 of the last valid block, s17 in bit 15. TPS_FIELDS0 to TPS_FIELDS2 change together at EVENTS[0], at most once a TPS block (68 symbols, at least 15.7 ms). There is no snapshot, so a host that sees EVENTS[0] between its reads reads them again.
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
     - [1:0] bits corrected in the last block (0 after an uncorrectable one), [15:8] uncorrectable blocks since reset, saturating at 255
   * - 0x1C
     - SAMPLE_COUNT
     - R
     - 0x0000
     - samples handed to the core clock since reset, modulo 2^16, when the read reached the core clock
   * - 0x1D
     - WAKE_CTRL
     - W
     - 0x0000
     - [0] write 1 to release wake_n (set high)
   * - 0x1E
     - SCRATCH
     - RW
     - 0x0000
     - no function

wake_n is a register output. It goes low at the first wake event (EVENTS[4]) and stays low until WAKE_CTRL is written with bit 0 set. A wake event is a confirmed change of a TPS field that WAKE_MASK selects, and in release 1.1 also a loss of lock while WAKE_ON_LOSS is 1.

Loss of lock
------------

Release 1.1 sets EVENTS[6] when tracking loses lock by either route that Operation names, whether AUTO_REACQUIRE is set or not. Cycle W below is the clk_sys cycle in which the register file carries out an SPI write, so the register holds the new value from cycle W+1 on.

- Sync route: the TPS decoder loses sync. Without AUTO_REACQUIRE the chip stays in tracking and the decoder hunts again, so every later sync loss in tracking sets EVENTS[6] again.
- Pilot route: the pilots are incoherent at the 8th transform start in a row. A transform start judges the buffer of the transform before it, and incoherent means the ratio of Pilot engine, Loops below 0.607 (pilot_ok low). The first three transform starts after tracking is entered by a warm start always count as incoherent, because the pilot engine has no compared buffer yet. The count stops at 8 and is cleared by a transform start with coherent pilots and by every exit from tracking. Without AUTO_REACQUIRE, pilots that stay incoherent therefore set EVENTS[6] once, and again only after a coherent transform start and 8 more incoherent ones.

EVENTS[6] is set at the end of the cycle in which the loss is seen, and both routes in one cycle set it once. It is set only in the tracking state itself, so never in idle, acquisition or BIST, nor in the four cycles in which tracking or acquisition starts, even though STATUS shows 2 in the start of tracking. A sync loss that the decoder reports in the first cycle of a start (after a write of RUN 2 in tracking, for example) sets EVENTS[2] alone, as in release 1.0.1.

A write of RUN or SOFT_RESET in cycle W ends tracking at the end of cycle W+1, so a loss in cycle W+1 is still recorded and one in W+2 is not. With AUTO_REACQUIRE set the chip enters acquisition after a loss, and EVENTS[3] is set 5 cycles after EVENTS[6] by the sync route and 6 cycles after it by the pilot route, so a read in between returns EVENTS[6] without EVENTS[3]. AUTO_REACQUIRE is taken in the cycle of a sync loss, and in the cycle after the 8th incoherent start for the pilot route. Because the pilot count stays at 8, a write of AUTO_REACQUIRE 1 while it is there starts acquisition at once (EVENTS[3] is set) and sets no new EVENTS[6].

Without AUTO_REACQUIRE one outage of the signal can be reported twice: by the pilot route after 8 transform starts (1.9 ms in 2K at guard 1/32), and by the sync route when the decoder has missed LOCK_CFG sync words in a row, which takes from 3 x 68 + 1 to 4 x 68 symbols at the reset value of LOCK_CFG.

While WAKE_ON_LOSS is 1, a cycle that sets EVENTS[6] is also a wake event: wake_n goes low, or stays low, and EVENTS[4] is set, under the same rules as a field-change wake. WAKE_ON_LOSS is taken as it stands in the cycle of the loss, so a write of CONTROL in cycle W applies to losses from W+1 on. With WAKE_ON_LOSS at 0, release 1.1 behaves in function mode at its ports exactly as release 1.0.1, apart from CHIP_ID and EVENTS[6]. In scan shift the two releases differ, because the two new flip-flops lengthen the scan chain they join (Integration, Scan and test mode).

Neither route is certain to report a warm start into a wrong window. The continual pilots repeat in every symbol, so a window that is off by a fixed number of samples can keep them coherent, and the TPS decoder then may never reach sync. After a warm start the host must therefore read STATUS[4] (TPS sync) after 4 x 68 transform starts and write RUN again if it is still 0.

Some operations in tracking make the decoder lose its framing, and a sync loss follows within LOCK_CFG x 68 symbols: an FFT_HOLD, during which TPS bits are not taken, and turning TPS_TEST on or off. With WAKE_ON_LOSS set such a loss wakes the host like a loss of the signal, so the host should clear WAKE_ON_LOSS around them.

Concurrent requests
-------------------

Only the SPI writes registers, so a write never meets a hardware update of the same bit except in the cases below. Each outcome is fixed, not left to chance.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - a hardware event and the read of EVENTS that clears it, in one clk_sys cycle
     - the read returns the bits as they were before that cycle. An event of that cycle is not in the read data and stays set, so the next read returns it.
   * - a wake event and a WAKE_CTRL release, in one clk_sys cycle
     - the event wins and wake_n stays low. In release 1.1 this holds for a loss of lock with WAKE_ON_LOSS at 1 as well.
   * - a loss of lock and a field-change wake, in one clk_sys cycle (release 1.1)
     - one wake: wake_n goes low once, and EVENTS[4] and EVENTS[6] are both set
   * - a loss of lock and a write of CONTROL, in one clk_sys cycle (release 1.1)
     - EVENTS[6] is set. The loss wakes the host only if WAKE_ON_LOSS was already 1 before the write
   * - a loss of lock while wake_n is already low (release 1.1)
     - EVENTS[6] is set again if it was read in between. With WAKE_ON_LOSS at 1, wake_n stays low and EVENTS[4] is set again too. With it at 0, neither changes.
   * - a loss of lock and a write of AUTO_REACQUIRE, in one clk_sys cycle (release 1.1)
     - EVENTS[6] is set. The sync route acts on the value before the write, the pilot route on the value after it (Loss of lock).
   * - a write of RUN and a state change of the chip (lock, loss of lock, end of BIST), in one cycle
     - the written RUN decides the next state, except during BIST, which always runs to its end
   * - a BIST start and a functional access
     - a start outside idle is dropped. During BIST every register can be read and written. FFT_BIN reads return 0, TEST_TPS pushes are dropped, and RUN and SOFT_RESET take effect when the test ends.
   * - SOFT_RESET and an SPI transfer
     - the transfer completes. Registers are kept, and the fields that come from the datapath (FFT_CYCLES, DET_INT, FINE_FREQ, STATUS[3], STATUS[4], STATUS[6], STATUS[7]) read their reset values while it lasts.
   * - a mode change (RUN, or a new peak in acquisition) in the middle of a symbol
     - takes effect at once, see Operation
   * - a second frame while the first is still being answered
     - cannot happen with the frame timing above

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Ports
     - Registers
     - Minimum length
   * - rst_n low
     - wake_n high. spi_miso keeps its enable while spi_cs_n is low, and a frame that overlaps rst_n low is never executed, even in part.
     - every register to its reset value, state idle
     - 20 ns, as the specification gives it (Clock and reset control)
   * - spi_cs_n high
     - spi_miso in high impedance
     - none. The frame in progress is dropped. A request already handed to the core at rising edge 8 or 24 is carried out.
     - 100 ns
   * - CONTROL.SOFT_RESET = 1
     - none
     - none written. The chip is idle while it is 1 and starts again after it is written 0, as RUN says.
     - set and cleared by SPI writes, so at least 2.4 us

Revisions
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0.1
     - Release 1.1
   * - CHIP_ID
     - 0x5450
     - 0x5451
   * - CONTROL[6]
     - reserved, reads 0
     - WAKE_ON_LOSS, read and write, reset 0
   * - EVENTS[6]
     - reserved, reads 0
     - lock lost, sticky and cleared when read
   * - wake events
     - confirmed TPS field changes that WAKE_MASK selects
     - the same, and each loss of lock while WAKE_ON_LOSS is 1
   * - scan chains
     - as Integration, Scan and test mode gives them
     - the chain that passes the register file two flip-flops longer
   * - ports, pinout, port timing, every other register
     - as this manual gives them
     - the same

Releases 1.0.2 and 1.1.1 are releases 1.0.1 and 1.1 with a repair that makes the chip behave as this manual gives it in three places: a frame that overlaps rst_n low is never executed (Resets), a stop during a sample leaves nothing for the next start, and a warm start opens its first window at TIMING_SET after any time in idle (Operation). They keep the registers, CHIP_ID, ports and port timing of releases 1.0.1 and 1.1. Releases 1.0.1 and 1.1 do not behave as this manual gives it in these three places.
