SPI slave, register file and mode control
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Three units give the chip its control. ``spi_slave`` runs on spi_sclk and turns frames into requests. ``register_file`` and ``mode_control`` sit on the always-on branch of clk_sys, reset by rst_sys_n. The register file holds every register of the interface manual (Interface, Registers), and mode control runs the chip state machine and drives the five branch clock enables. The frame format and the register map are also given as Python data in the model ``model/control.py``, which a testbench can use to build frames and predict register contents.

SPI slave
^^^^^^^^^

The slave counts rising edges of spi_sclk in a five-bit counter that stops at 31. At rising edge 8 the command byte is stored, and a read flips rd_toggle with the address in req_addr. At rising edge 24 a write flips wr_toggle with the address in req_addr and the data in req_wdata. Both toggles need frame_valid, which is set at the first rising edge of a frame when rst_n is high and frame_stale is clear, and is cleared by rst_n low or spi_cs_n high. frame_stale is set at once by rst_n low while spi_cs_n is low, and cleared by the next rising edge or by spi_cs_n high. A reset between the fall of spi_cs_n and the first edge therefore leaves frame_stale set at that edge, and a reset after the first edge clears frame_valid. The counter is cleared by spi_cs_n alone and does not wrap, so a frame that outlives a chip reset never meets its first edge again. A frame that overlaps a chip reset therefore never makes a request.

frame_stale needs a flip-flop with both an asynchronous set and an asynchronous clear, which only the kit's scan flip-flop sg13g2_sdfbbp_1 has and synthesis does not infer, so the wrapper ``async_flag`` places that cell. Its set needs spi_cs_n low and its clear spi_cs_n high, so the two are never asserted together.

For a read, the shift register takes rd_data at rising edge 16 if the synchronized ack_toggle equals rd_toggle, and 0 otherwise. It then shifts left with 0 coming in. spi_miso is bit 15 of the shift register from rising edge 16 on in read frames and 0 otherwise, so it is launched by the rising edge and the master samples it one edge later. This leaves 57 ns of the 100 ns period for the clock tree, the register, the output pad and the board, where a launch on the falling edge would leave 7 ns. The pad enable ``miso_enable`` is a rising-edge register set at every edge of a frame.

.. list-table::
   :header-rows: 1

   * - Registers
     - Bits
     - Edge
     - Cleared by
   * - bit_count, command, shift, miso_enable
     - 5, 8, 16, 1
     - rising
     - spi_cs_n high
   * - frame_valid
     - 1
     - rising
     - spi_cs_n high or rst_n low
   * - frame_stale (in u_stale)
     - 1
     - rising, to 0
     - spi_cs_n high; set by rst_n low with spi_cs_n low
   * - wr_toggle_q, rd_toggle_q, req_addr_q, req_wdata_q
     - 1, 1, 7, 16
     - rising
     - rst_n low
   * - u_sync_ack (two stages)
     - 2
     - rising
     - rst_n low

Every register of the spi_sclk domain is on the rising edge, so the domain forms one scan chain. The resets of the frame registers come from spi_cs_n and the set of frame_stale from rst_n and spi_cs_n, so spi_cs_n must be held low and rst_n high while the chain shifts.

rst_n comes raw from the pad, both in assertion and release. Its release needs no synchronizer here because every register that it clears holds its value at the next edge unless frame_valid is set, and frame_valid can be set only at the first edge of a frame, which the interface places at least 100 ns after rst_n rises (Interface, SPI frames). The release of frame_stale's set leaves it at 1, so it cannot upset that flip-flop either.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - spi_sclk, spi_cs_n, spi_mosi
     - in
     - 1, 1, 1
     - SPI pins
   * - rst_n
     - in
     - 1
     - chip reset from the pad
   * - spi_miso, spi_miso_oe
     - out
     - 1, 1
     - read data and the pad enable, which is low while spi_cs_n is high
   * - wr_toggle, rd_toggle
     - out
     - 1, 1
     - request toggles
   * - req_addr, req_wdata
     - out
     - 7, 16
     - held address and write data, changed only on the edge that flips a toggle
   * - ack_toggle
     - in
     - 1
     - answer toggle from clk_sys
   * - rd_data
     - in
     - 16
     - read data, held in clk_sys from before ack_toggle flips

SPI crossing
^^^^^^^^^^^^

Requests cross with toggles and qualified data. The register file passes wr_toggle and rd_toggle through ``sync_2ff`` and compares each with the last value it took. On a difference it takes req_addr and req_wdata, which have been stable for at least one clk_sys cycle by then, and handles the request. A write and a read pending together are taken write first, and nothing new is taken while a request is in progress. The held words change on the same spi_sclk edge as the toggle, so their paths need the set_max_delay of one clk_sys period that covers the crossings.

A write takes at most five clk_sys cycles from rising edge 24: up to two cycles until the first synchronizer stage takes the toggle, one for the second stage, one to take the words and one to write. The limit in the interface manual is 10.

A read is answered by loading rd_data and flipping ack_toggle one cycle later, so rd_data is stable before the toggle moves. The slave passes ack_toggle through ``sync_2ff`` on spi_sclk, which only runs within frames. The answer must therefore reach the first stage before rising edge 14, so that the second stage holds it at rising edge 16.

.. list-table::
   :header-rows: 1

   * - Step of a read
     - clk_sys cycles
   * - rd_toggle through the synchronizer
     - 3
   * - take the address
     - 1
   * - register read, or FFT_BIN launch and wait (time-out)
     - 1, or 1 + 32
   * - load rd_data
     - 1
   * - flip ack_toggle
     - 1
   * - total, worst case
     - 39 (379 ns)

With two crossings of at most 9.7 ns each, the answer arrives at most 398 ns after rising edge 8, against 600 ns to rising edge 14 at 10 MHz. The toggles on the two sides are reset by rst_n and rst_sys_n to the same value, so a reset leaves no request pending. A toggle that flips while rst_sys_n is still low is taken when it is released.

Register file
^^^^^^^^^^^^^

Every writable register is a register with an enable decoded from the address, so synthesis builds its clock gates from the write enables. The read data is a multiplexer of every readable register, taken into rd_data. Reserved bits and unlisted addresses read 0.

EVENTS takes new events in every cycle and is cleared in the cycle whose value goes into rd_data. The new value is the old one with the read's bits cleared, ORed with the events of that cycle, so an event in the read cycle is kept for the next read. EVENTS[0] is set by block_valid, [1] by block_failed, [2] by sync_lost, [3] by restart, [4] by wake_event and [5] by fft_start. Strobes from gated branches are taken only while STATUS shows acquisition or tracking, because a strobe register stops at its last value when its branch clock stops.

wake_n is a register, high after reset. wake_event sets it low, and a write of WAKE_CTRL with bit 0 set sets it high unless wake_event comes in the same cycle.

In release 1.1 the register file takes lock_loss from mode control. CONTROL gains bit 6, WAKE_ON_LOSS, and EVENTS gains bit 6, set by lock_loss. The wake set term becomes wake_event (while STATUS shows acquisition or tracking) or lock_loss with WAKE_ON_LOSS, and it sets EVENTS[4] and wake_n as before. lock_loss needs no qualification by state, because mode control raises it only in tracking. CHIP_ID reads 0x5451.

The TPS registers take block_fields and block_frame at block_valid. block_fields holds s17 in bit 36 and s53 in bit 0, so TPS_FIELDS0 is block_fields[36:21], TPS_FIELDS1 is block_fields[20:5] and TPS_FIELDS2[15:11] is block_fields[4:0]. block_failed leaves the fields as they are, clears STATUS[5] and the corrected count, and increments the failure count up to 255.

A read of FFT_BIN_RE or FFT_BIN_IM in acquisition or tracking raises dbg_rd for one cycle with dbg_bin from FFT_BIN_ADDR and answers with dbg_re or dbg_im when dbg_valid comes, or with 0 after 32 cycles. The FFT engine answers in four cycles. In idle and BIST no dbg_rd is raised and the read returns 0.

test_valid is raised for one cycle by a write of TEST_TPS while TPS_TEST is 1 and the state is acquisition or tracking, with test_bit from bit 0 of the written word. bist_start is raised for one cycle by a write of BIST_CTRL with bit 0 set, and mode control decides whether it is taken. cfg_soft_reset is CONTROL.SOFT_RESET held low during BIST, so a soft reset cannot clear the collars in the middle of a test. BIST_STATUS takes busy from the state and done, pass and BIST_FAIL from the sequencer, with done and pass masked while busy.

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
   * - wr_toggle, rd_toggle, req_addr, req_wdata
     - in
     - 1, 1, 7, 16
     - requests from spi_slave
   * - ack_toggle, rd_data
     - out
     - 1, 16
     - answers to spi_slave
   * - cfg_run, cfg_soft_reset, cfg_tps_test, cfg_auto_reacquire, cfg_fft_hold
     - out
     - 2, 1, 1, 1, 1
     - CONTROL fields (cfg_soft_reset low during BIST)
   * - cfg_mode_8k, cfg_guard, cfg_timing, cfg_freq, cfg_int
     - out
     - 1, 2, 16, 16, 8
     - MODE_SET, TIMING_SET, FREQ_SET, INT_SET
   * - cfg_wake_mask, cfg_lock_limit
     - out
     - 8, 4
     - WAKE_MASK, LOCK_CFG
   * - bist_start
     - out
     - 1
     - strobe, BIST_CTRL written with bit 0 set
   * - test_valid, test_bit
     - out
     - 1, 1
     - TEST_TPS push
   * - dbg_rd, dbg_bin
     - out
     - 1, 13
     - FFT debug read
   * - dbg_valid, dbg_re, dbg_im
     - in
     - 1, 16, 16
     - FFT debug answer
   * - state, peak_lock, restart
     - in
     - 2, 1, 1
     - from mode control
   * - sym_mode_8k, sym_guard, timing_start, coarse_freq
     - in
     - 1, 2, 16, 16
     - from mode control, for DET_MODE, DET_TIMING and DET_FREQ
   * - smp_count
     - in
     - 16
     - from sample_sync
   * - int_offset, int_found, fine_freq
     - in
     - 8, 1, 16
     - from the pilot engine
   * - fft_start, fft_cycles, fft_held
     - in
     - 1, 16, 1
     - from the FFT engine (fft_held is its port held)
   * - tps_sync, block_valid, block_fields, block_frame, block_corrected, block_failed, wake_event, wake_pending, sync_lost
     - in
     - 1, 1, 37, 2, 2, 1, 1, 1, 1
     - from the TPS decoder
   * - bist_done, bist_pass, bist_fail_mask
     - in
     - 1, 1, 12
     - the sequencer's done, pass and fail_mask
   * - wake_n
     - out
     - 1
     - to the wake_n pad

Mode control
^^^^^^^^^^^^

Mode control is a state machine with three start states beside the four that STATUS reports. Its outputs are registers loaded from the next state, so they change in the cycle in which the state does. The one exception is lock_loss of release 1.1, which is combinational.

.. list-table::
   :header-rows: 1

   * - State
     - Code
     - STATUS
     - Clocks on
     - Run levels high
   * - idle
     - 000
     - 0
     - none
     - none
   * - start acquisition
     - 101
     - 1
     - front, correlator, fft, pilot
     - run_front
   * - acquisition
     - 001
     - 1
     - front, correlator, fft, pilot
     - run_front, run_corr, run_fft, run_pilot, acquire
   * - start tracking
     - 110
     - 2
     - front, fft, pilot
     - run_front
   * - tracking
     - 010
     - 2
     - front, fft, pilot
     - run_front, run_fft, run_pilot
   * - start BIST
     - 111
     - 3
     - correlator, fft, pilot, bist
     - none
   * - BIST
     - 011
     - 3
     - correlator, fft, pilot, bist
     - none (bist_launch in the first cycle)

.. list-table::
   :header-rows: 1

   * - From
     - Condition, in order of priority
     - To
   * - idle
     - SOFT_RESET stays. bist_start with RUN 0 or 3, start BIST. RUN 1, start acquisition. RUN 2, start tracking.
     - as given
   * - start acquisition
     - SOFT_RESET or RUN 0 or 3, idle. RUN changed to 2, start tracking. Four cycles in the state, acquisition.
     - as given
   * - start tracking
     - SOFT_RESET or RUN 0 or 3, idle. RUN 1, start acquisition. Four cycles in the state, tracking.
     - as given
   * - acquisition
     - SOFT_RESET or RUN 0 or 3, idle. RUN changed to 2, start tracking. corr_lock and int_found with a peak since entry, tracking.
     - as given
   * - tracking
     - SOFT_RESET or RUN 0 or 3, idle. RUN changed to 2, start tracking. RUN changed to 1, or loss of lock with AUTO_REACQUIRE, start acquisition.
     - as given
   * - start BIST
     - four cycles in the state
     - BIST
   * - BIST
     - bist_done, outside the first cycle
     - idle

A start state turns the branch clocks on four cycles before the run levels of the correlator, the FFT engine and the pilot engine rise, so those units get at least three clock edges with run low, and the datapath reset, which clock_reset releases one cycle after SOFT_RESET falls, is already released. Entering acquisition raises restart for one cycle with the run levels. Leaving a state lowers the run levels at once, and a branch enable stays high for two more cycles, so each unit sees run low on two clock edges before its clock stops and can park its RAM enables or, in the rotator, empty the CORDIC. Enables and run levels are registers, and an assertion in the RTL checks that no run level is high without its enable.

In acquisition every corr_valid loads the window. timing_load is raised one cycle later with timing_start = corr_end + 1 + G, where G is the guard length of the peak's hypothesis (N/32 to N/4 with N = 2048 or 8192). sym_mode_8k and sym_guard take the peak's hypothesis. A peak with a new hypothesis therefore moves the window at once. Peaks in other states are ignored, and coarse_freq holds in tracking.

corr_freq is the offset still left in the rotated samples, so a peak adds it to coarse_freq (modulo 2^16), but only when the estimate is fresh and int_found is low:

- The lag products of a peak's window reach N + G samples back from corr_end, and the rotator turns up to two samples after a change with the old increment. The estimate span S of a hypothesis is therefore N + G + 4 samples: 2116, 2180, 2308 and 2564 in 2K and 8452, 8708, 9220 and 10244 in 8K, for guards 1/32 to 1/4.
- The mark is rot_count in the cycle of the last change of the rotator's increment in this acquisition: an update of coarse_freq, a step of int_offset by the pilot engine's search, or a peak whose mode differs from sym_mode_8k, because the mode scales the integer step.
- An estimate is fresh when no mark has been set since acquisition was entered, or when corr_end - mark, taken modulo 2^16 as a signed number, is S or more. A report of a shorter guard confirms sooner than that of a longer one, so later reports of the same symbol can end ahead of the mark and read negative.
- Once int_found is set the pilot engine's fine loop owns the frequency, and coarse_freq holds.

Without the rule, every report in the first symbol of a long guard (one for each shorter guard, as the Guard correlator's Decision section says) would add the same offset, and a window that straddles an integer step would add an angle that is not a frequency. A report whose corr_end lies 32,768 to 65,535 samples after the mark (modulo 2^16) also reads as not fresh. In acquisition a fresh report comes every two symbols or so and sets a new mark, so this needs a gap of over 3.5 ms without a fresh report, and then costs the frequency of the reports in up to 3.6 ms more. Their timing and hypothesis still load.

RUN 2 is taken as a request when it is written, so a warm-started chip that loses lock with AUTO_REACQUIRE set searches in acquisition like any other, and finds its way back to tracking by lock.

A warm start loads sym_mode_8k, sym_guard, coarse_freq and timing_start from the registers when start tracking is entered, and raises timing_load and int_load (with int_set, which is cfg_int) in the first cycle of tracking. The window therefore opens at TIMING_SET, which must lie ahead of the sample count that is reached five cycles after the write of RUN lands.

Loss of lock in tracking is a sync_lost strobe, or pilot_ok low at 8 fft_start strobes in a row (PILOT_LOST_SYMBOLS). pilot_ok high at an fft_start clears the count. Both act only with AUTO_REACQUIRE set. In release 1.1 mode control also raises lock_loss for one cycle in the tracking state (not start tracking) at a sync_lost strobe, or at the fft_start that takes the count from 7 to 8, with or without AUTO_REACQUIRE. The count stays at 8 until a coherent fft_start or the exit from tracking clears it, so the pilot route raises lock_loss once for each run of incoherent symbols. Eight symbols take 1.9 ms in 2K at guard 1/32, far less than the 205 to 272 symbols after which the TPS decoder declares sync lost at the default LOCK_CFG. A warm start to a wrong window is not certain to be caught by either count, because the continual pilots repeat in every symbol and can stay coherent in a window that is off by a fixed amount, so the host checks TPS sync after a warm start (Interface, Loss of lock). lock_loss is combinational, from state_q, sync_lost, fft_start, pilot_ok and the count, so the register file sees it in the cycle of the loss, one cycle before lock_lost takes the pilot route.

bist_start is taken only in idle, with RUN 0 or 3 and SOFT_RESET 0. bist_launch goes to the sequencer's start in the first cycle of BIST, when the bist branch has run for three cycles. The sequencer's done can still be high from the last test in that cycle, so it is ignored there. BIST always runs to its end, and the register file holds off a soft reset until then.

SOFT_RESET does not reset mode control. It sends the state to idle, so timing_start, coarse_freq and the mode keep their values and can be read. When it is cleared the chip starts again as RUN says.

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
   * - cfg_run, cfg_soft_reset, cfg_auto_reacquire
     - in
     - 2, 1, 1
     - from the register file
   * - cfg_mode_8k, cfg_guard, cfg_timing, cfg_freq, cfg_int
     - in
     - 1, 2, 16, 16, 8
     - warm start values from the register file
   * - bist_start
     - in
     - 1
     - from the register file
   * - bist_done
     - in
     - 1
     - the sequencer's done
   * - corr_valid, corr_end, corr_mode_8k, corr_guard, corr_freq, corr_lock
     - in
     - 1, 16, 1, 2, 16, 1
     - from the guard correlator
   * - rot_count
     - in
     - 16
     - from the rotator, the count of the last rotated sample
   * - int_offset, int_found, pilot_ok
     - in
     - 8, 1, 1
     - from the pilot engine
   * - sync_lost
     - in
     - 1
     - from the TPS decoder
   * - fft_start
     - in
     - 1
     - from the FFT engine, one per symbol
   * - en_front, en_corr, en_fft, en_pilot, en_bist
     - out
     - 1 each
     - branch clock enables to clock_reset
   * - run_front, run_corr, run_fft, run_pilot
     - out
     - 1 each
     - run inputs of the rotator, the correlator, the FFT engine, and the pilot engine and TPS decoder
   * - bist_launch
     - out
     - 1
     - strobe to the sequencer's start
   * - acquire, restart
     - out
     - 1, 1
     - acquire to the pilot engine, restart to the correlator and FFT engine and to EVENTS[3]
   * - timing_load, timing_start
     - out
     - 1, 16
     - window load of the FFT engine
   * - coarse_freq
     - out
     - 16
     - to the rotator
   * - sym_mode_8k, sym_guard
     - out
     - 1, 2
     - mode and guard in use
   * - int_load, int_set
     - out
     - 1, 8
     - warm start of the integer offset
   * - state, peak_lock
     - out
     - 2, 1
     - to STATUS

Resets
^^^^^^

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - rst_n (pad)
     - in spi_slave the toggles, held words, acknowledge synchronizer and frame_valid
     - 20 ns
   * - rst_sys_n
     - the register file (registers to their reset values, wake_n high, toggles seen and ack_toggle to 0) and mode control (idle, every enable and run level low)
     - as rst_n, since it asserts with it
   * - spi_cs_n high
     - in spi_slave the bit counter, command, shift register, miso_enable and frame_valid
     - 100 ns
   * - CONTROL.SOFT_RESET
     - nothing in these units; mode control goes to idle
     - 2.4 us, two SPI writes

Every register of these units is cleared asynchronously, so no reset needs a clock edge to take effect. The 20 ns of rst_n covers the pulse width of the reset pins through both trees and the asynchronous clear of the clk_sys reset synchronizer, as in Clock and reset control. A handshake in flight is cleared on both sides at once, because both toggles and both synchronizers return to 0. The 100 ns of spi_cs_n is the gap between frames of the interface manual.

Verification
^^^^^^^^^^^^

``tests/unit/control/run.sh`` checks the model and then builds two testbenches with Verilator, each run from zeros and from two random start states. It exits non-zero if any run fails.

``spi_registers_tb`` joins spi_slave and the register file as on the chip, with a 10 MHz SPI master and clk_sys asynchronous to it. It checks every reset value against the model's table, writes and reads back every register, frames that end 0 to 40 ns after the final falling edge or 1 to 5 ns after the last rising edge with no bogus write and EVENTS cleared once, the write latency, frames of 23 and 32 bits and an aborted read, an event in the read cycle of EVENTS, wake_n against a release in the same cycle, FFT_BIN reads with answers after 0 to 24 cycles and a time-out, the strobes, the TPS registers, the soft reset bit during BIST, and a 20 ns rst_n at 22 points of a read handshake and inside write frames, each followed by a first access.

``mode_control_tb`` drives mode control alone. It checks the reset state, acquisition entry with the start delay and one restart, the window for all eight hypotheses, that lock waits for a peak, tracking with the correlator stopped and peaks ignored, reacquisition by sync_lost and by eight symbols without pilots, the warm start values and strobes, RUN changes in acquisition and tracking, idle, BIST with a stale done and a refused start, soft reset, and 4000 cycles of random inputs. A monitor checks in every cycle that no run level is high without its enable, that each enable outlasts its run level by two edges, and that the datapath is off in BIST.
