Memory BIST
~~~~~~~~~~~

The twelve RAMs are tested through their BIST ports by a March C- test. The sequencer ``mbist_sequencer`` on the bist branch generates one operation a cycle and sends it on the BIST bus to every RAM. Beside each RAM, on that RAM's own clock branch, an ``mbist_collar`` turns the operation into an access on the RAM's BIST port and compares the read data with the expected word. Each collar keeps a sticky fail flag, and the sequencer collects the twelve flags into BIST_FAIL at the end.

Algorithm
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Element
     - Address order
     - Operations
   * - 0
     - up
     - w0
   * - 1
     - up
     - r0, w1
   * - 2
     - up
     - r1, w0
   * - 3
     - down
     - r0, w1
   * - 4
     - down
     - r1, w0
   * - 5
     - up
     - r0

The 0 and 1 are the background bit on bist_op_data. The word written or expected at address a has every bit equal to the background bit XOR a[0], so neighbouring words hold complementary data. The two operations of an element are applied to one address in consecutive cycles before the next address. Every element covers the 1024 addresses 0 to 1023, and the collar of the 256-word pilot RAM skips the addresses from 256 up, which leaves a complete March C- over its own 256 words in the same order. The test therefore finds stuck-at, transition and address decoder faults and unlinked coupling faults between words. Because every bit of a word holds the same value, coupling between bits of one word is not covered.

The reference model ``model/bist.py`` holds the same elements as data and derives the operations, the expected data by address and the BIST time.

Sequencer
^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk, rst_n
     - in
     - 1, 1
     - clk_bist, rst_sys_n
   * - start
     - in
     - 1
     - strobe from the register file through mode control, which passes it in idle only
   * - bist_fail
     - in
     - 12
     - the collars' flags, in the order fft 0 to 7, correlator delay 0 and 1, correlator window, pilot
   * - bist_run, bist_clear, bist_op_valid, bist_op_write, bist_op_read, bist_op_data, bist_op_addr
     - out
     - 1, 1, 1, 1, 1, 1, 10
     - the BIST bus
   * - busy
     - out
     - 1
     - from the cycle after start is taken until done rises
   * - done
     - out
     - 1
     - high from the end of a run until the next start
   * - pass
     - out
     - 1
     - the last run found no fault, valid while done is high
   * - fail_mask
     - out
     - 12
     - bist_fail as taken at the end of the last run

Every bus signal comes straight from a register, because the bus crosses the die. A start that comes while busy is high is ignored. Mode control turns on clk_bist and every RAM's branch in the cycle in which it passes start, and keeps them on while busy is high.

With the start strobe taken at edge 0, the sequencer runs as follows:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Bus
   * - 0
     - bist_run and bist_clear high, no operation
   * - 1 to 10,240
     - one operation a cycle, bist_run high
   * - 10,241 to 10,244
     - no operation, bist_run high while the last reads are compared
   * - 10,245
     - bist_run low, BIST_FAIL taken from bist_fail
   * - 10,246
     - busy low, done high, pass set

A BIST run takes 10,246 clk_sys cycles from the edge at which the sequencer takes start to the edge at which done rises, 99.5 us at 103 MHz. This is 10 operations for each of 1024 addresses, one cycle before the first operation, five from the last operation until the flags are taken and one to report. ``python3 model/bist.py --cycles`` prints the same figure, and the unit test compares it with the RTL.

Collar
^^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk, rst_n
     - in
     - 1, 1
     - the RAM's clock branch and its reset
   * - bist_run, bist_clear, bist_op_valid, bist_op_write, bist_op_read, bist_op_data, bist_op_addr
     - in
     - 1, 1, 1, 1, 1, 1, 10
     - the BIST bus
   * - ram_bist_en, ram_bist_men, ram_bist_wen, ram_bist_ren
     - out
     - 1, 1, 1, 1
     - to A_BIST_EN, A_BIST_MEN, A_BIST_WEN and A_BIST_REN
   * - ram_bist_addr
     - out
     - ADDR_BITS
     - to A_BIST_ADDR
   * - ram_bist_din, ram_bist_bm
     - out
     - DATA_BITS, DATA_BITS
     - to A_BIST_DIN and A_BIST_BM
   * - ram_dout
     - in
     - DATA_BITS
     - A_DOUT
   * - fail
     - out
     - 1
     - sticky mismatch flag

ADDR_BITS and DATA_BITS are 10 and 64 for a 1024x64 RAM and 8 and 32 for the 256x32 RAM. The collar registers the bus once, and its register drives the RAM's BIST pins: A_BIST_EN follows bist_run, A_BIST_BM is all ones and A_BIST_MEN is high only in a cycle with an operation on an address that the RAM has. An operation on the bus in cycle n goes through the collar as follows:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Collar
   * - n
     - operation on the bus
   * - n+1
     - access on the RAM's BIST pins, taken by the RAM at the end of the cycle
   * - n+2
     - read data on A_DOUT
   * - n+3
     - read data in the collar's read register, compared with the expected bit
   * - n+4
     - fail flag set on a mismatch

The read register takes A_DOUT with no logic in front of it, because the RAM's clock-to-output leaves little of the cycle. It loads only on BIST reads, so it stays still during functional reads, and synthesis must build this enable as a clock gate rather than a multiplexer. In a trial synthesis of the collar alone with clock-gate inference, the 64-bit register got 11 clock gates and no multiplexer. A bist_clear that arrives in cycle n clears the flag at the end of cycle n+1.

The unit that owns a RAM holds its functional A_MEN low while bist_run is high. A_BIST_EN rises one cycle after bist_run and falls one cycle after it, so the RAM ignores the functional port for one cycle after bist_run falls. Mode control returns to idle after BIST, so no unit accesses its RAM in that cycle.

Unit tests
^^^^^^^^^^

``tests/unit/bist/run.sh`` runs the sequencer with eleven 1024x64 RAMs and one 256x32 RAM, each behind its wrapper and collar, in Icarus Verilog with the kit's RAM models. Each run checks every operation on the bus against the reference model's list, the BIST time against the model, that the 256x32 RAM sees exactly 2560 accesses and 1280 reads, BIST_FAIL and pass, and functional reads after the test. A second start during the run is ignored, and each case runs BIST twice. The faulty cases use a copy of the kit's RAM model, made under the build folder, with one bit stuck in every RAM of one size. The last case holds the sequencer to its drain time, because a shorter drain would take BIST_FAIL before the flags are set.

.. list-table::
   :header-rows: 1

   * - Case
     - Cycles
     - fail_mask
     - pass
     - Result
   * - good RAMs
     - 10,246
     - 0x000
     - 1
     - pass
   * - 1024x64, bit 63 of address 1023 stuck at 0
     - 10,246
     - 0x7FF
     - 0
     - pass
   * - 256x32, bit 17 of address 200 stuck at 1
     - 10,246
     - 0x800
     - 0
     - pass
   * - 1024x64, bit 0 of address 1023 stuck at 0 from 95 us, which only the last read of the first run sees
     - 10,246
     - 0x7FF
     - 0
     - pass

The tests run on RTL without cell delays. The BIST run on the final netlist is not covered here.
