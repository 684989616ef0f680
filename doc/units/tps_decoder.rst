TPS decoder
~~~~~~~~~~~

The TPS decoder turns the TPS products of each symbol into one bit, frames the 68-bit TPS block on its sync word, corrects the block with the BCH(67,53) code and compares the signalled fields with the last confirmed ones, so that the register file can wake the host on a change. It runs on the pilot branch of clk_sys. The bit-exact reference is the model ``tps_decoder.py``.

Bits
^^^^

The TPS carriers are DBPSK modulated: a carrier keeps the real part of the previous symbol for a bit 0 and inverts it for a bit 1 (ETSI EN 300 744, clause 4.6). The decoder adds tps_re of every carrier of a symbol into a 31-bit sum, and at tps_last the bit of the symbol is 1 when the sum including that carrier is negative and 0 otherwise. The sum is then cleared.

While test_enable is high the decoder ignores tps_valid, and each test_valid strobe gives one bit, test_bit, instead. Both sources feed the same framing, which runs only while run is high. Bits must arrive at least 160 cycles apart, because the block correction takes 140 cycles. A TPS symbol lasts at least 23,000 cycles, and a TEST_TPS write over SPI takes at least 240.

Block and fields
^^^^^^^^^^^^^^^^

A block is s0 to s67, one bit per symbol. s0 is the initialization bit and is not used. s1 to s16 are the sync word, 0011010111101110 in frames 1 and 3 and its inverse in frames 2 and 4. s17 to s53 are the information bits and s54 to s67 the BCH parity.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - WAKE_MASK bit
   * - s17 to s22
     - length indicator
     - 0
   * - s23, s24
     - frame number (frame 1 is 00)
     - never compared
   * - s25, s26
     - constellation
     - 1
   * - s27 to s29
     - hierarchy
     - 2
   * - s30 to s32
     - code rate HP
     - 3
   * - s33 to s35
     - code rate LP
     - 4
   * - s36, s37
     - guard interval
     - 5
   * - s38, s39
     - transmission mode
     - 6
   * - s40 to s47
     - cell identifier, its high byte in frames 1 and 3 and its low byte in frames 2 and 4
     - 7
   * - s48 to s53
     - other signalling
     - never compared

block_fields carries s17 to s53 with s17 in bit 36, and block_frame carries {s23, s24}.

Framing
^^^^^^^

.. list-table::
   :header-rows: 1

   * - State
     - Action on each bit
   * - hunt
     - when the last 16 bits equal either sync word exactly, go to check and take that bit as s16
   * - check
     - at the next s16, 68 bits later, go to sync when the last 16 bits equal the other sync word exactly. Otherwise stay in check with a new candidate when they equal a sync word, or go back to hunt
   * - sync
     - at every s16 the sync word expected is the inverse of the one before, and it is found when at most 2 of its 16 bits differ. A word that is not found is a miss, a found word clears the miss count, and lock_limit misses in a row (1 when lock_limit is 0) give sync_lost and return to hunt

tps_sync is high in the sync state. In the sync state every block is corrected after its s67, so the first block decoded is the one whose sync word confirmed the lock. When run is low the decoder stays in hunt and clears the bit sum, with no sync_lost.

Correction
^^^^^^^^^^

The code is the BCH(127,113) code with two-error correction and generator x^14 + x^9 + x^8 + x^6 + x^5 + x^4 + x^2 + x + 1, shortened to 67 bits by 60 leading zeros (ETSI EN 300 744, clause 4.6.2). Bit s_i is the coefficient of x^(67-i). GF(2^7) is built on x^7 + x^3 + 1 with alpha as its root. The decoder holds the block in a 67-bit register and takes it through the steps below, one bit a cycle.

1. Syndromes S1 = r(alpha) and S3 = r(alpha^3), by Horner's rule from s1 to s67 (67 cycles).
2. S1 = S3 = 0 gives no error. S1 = 0 with S3 not 0 gives a failed block. Otherwise the error locator, scaled by S1, is L(z) = S1 + S1^2 z + (S3 + S1^3) z^2, of degree 1 when S3 = S1^3 and 2 otherwise.
3. A search over the 67 positions (67 cycles) flips bit s_i where L(alpha^-(67-i)) = 0.
4. The block is corrected when the number of roots found equals the degree of L, and failed otherwise. block_corrected gives the number of bits flipped.

A corrected block gives block_valid and updates block_fields, block_frame and block_corrected. A failed block gives block_failed, leaves them as they were, and is never compared.

Field compare and wake
^^^^^^^^^^^^^^^^^^^^^^

The fields of WAKE_MASK bits 0 to 7 make a 29-bit compare word. Blocks of frames 1 and 3 and blocks of frames 2 and 4 are compared in two separate channels, chosen by s24, because the cell identifier bits carry a different byte in each. Each channel holds a reference word, a pending word and two flags. For a corrected block in channel c, with wake_mask selecting the compared groups:

.. list-table::
   :header-rows: 1

   * - Condition
     - Action
   * - channel c has no reference
     - the block becomes the reference, no wake
   * - the block equals the reference in every selected group
     - the pending word of channel c is dropped
   * - it differs from the reference and equals the pending word in every selected group
     - wake_event is given, the block becomes the reference of channel c, the groups other than the cell identifier are copied into the reference of the other channel if it has one, and both pending words are dropped
   * - it differs from the reference and from the pending word, or no word is pending
     - the block becomes the pending word of channel c

After every compared block, the groups that wake_mask does not select are copied from the block into the reference, so that a later change of the mask does not compare against stale fields. wake_pending is high while either channel holds a pending word. A change therefore wakes the host at the second block of the same frame parity that shows it, two frames after it first appears.

A sync loss (and run low) drops both pending words but keeps both references, block_fields and block_frame. The registers go on showing the last confirmed fields through the outage, and a change of the signaling during the outage wakes the host once the blocks after reacquisition confirm it. Only a reset of the datapath clears the references, so the first corrected block of each parity after a reset sets the reference without a wake.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - clk, rst_n
     - in
     - 1, 1
     - pilot branch clock, reset
   * - run
     - in
     - 1
     - the decoder is active
   * - sym_mode_8k
     - in
     - 1
     - mode in use (not needed by the decoder's function, kept for the interface)
   * - tps_valid, tps_re, tps_last
     - in
     - 1, 24 signed, 1
     - TPS products from the pilot engine
   * - test_enable, test_valid, test_bit
     - in
     - 1, 1, 1
     - CONTROL.TPS_TEST, and a bit written to TEST_TPS
   * - wake_mask, lock_limit
     - in
     - 8, 4
     - WAKE_MASK and LOCK_CFG
   * - tps_sync
     - out
     - 1
     - framing is in the sync state
   * - block_valid
     - out
     - 1
     - strobe for a corrected block
   * - block_fields, block_frame, block_corrected
     - out
     - 37, 2, 2
     - the last corrected block
   * - block_failed
     - out
     - 1
     - strobe for an uncorrectable block
   * - wake_event
     - out
     - 1
     - strobe for a confirmed change of a selected field
   * - wake_pending
     - out
     - 1
     - a change waits for confirmation
   * - sync_lost
     - out
     - 1
     - strobe when lock_limit sync words in a row were missed

Verification
^^^^^^^^^^^^

The unit testbench in tests/unit/tps_decoder drives bit streams from the model through both inputs (TPS products and test bits) and compares every output strobe and value with the model. Its cases cover hunting from a random phase, blocks with 0, 1, 2 and 3 bit errors, missed sync words up to the loss of sync, a field change confirmed, a change that reverts before confirmation, a cell identifier change in one frame parity, a masked field change followed by a change of the mask, reacquisition after a loss, a reset in the middle of a block, and run low.
