Guard correlator
----------------

The guard correlator finds the symbol timing, the mode, the guard length and the coarse frequency offset from the rotated samples. Every sample is cut to 8+8 bits and kept for one 8K symbol, and its products with the samples 2048 and 8192 before it are summed over each of the eight guard lengths that DVB-T allows. The squared magnitude of every sum is set against its energy term in every sample, a peak search per hypothesis finds the symbol ends, and a decision picks the hypothesis that is reported. The unit sits on the correlator clock branch, which runs in acquisition only, and holds three 1024x64 RAMs.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1, 1
     - correlator branch clock and its reset
   * - run
     - in
     - 1
     - the correlator searches; while low it takes no sample and makes no RAM access
   * - restart
     - in
     - 1
     - strobe that clears the search
   * - rot_valid, rot_i, rot_q, rot_count
     - in
     - 1, 12, 12, 16
     - rotated samples (Rotator)
   * - corr_valid
     - out
     - 1
     - strobe, once per detected symbol
   * - corr_end
     - out
     - 16
     - rot_count of the last sample of the detected symbol
   * - corr_mode_8k, corr_guard
     - out
     - 1, 2
     - hypothesis of that symbol, guard coded as in MODE_SET
   * - corr_freq
     - out
     - 16 signed
     - frequency offset left in the rotated samples, 2^-24 cycles per sample
   * - corr_lock
     - out
     - 1
     - four detected symbols in a row at the hypothesis' period
   * - bist_run, bist_clear, bist_op_valid, bist_op_write, bist_op_read, bist_op_data, bist_op_addr
     - in
     - 1, 1, 1, 1, 1, 1, 10
     - BIST bus (Unit interfaces, BIST bus)
   * - bist_fail
     - out
     - 3
     - collar fail flags: delay 0, delay 1, window

corr_end, corr_mode_8k, corr_guard, corr_freq and corr_lock change only in the corr_valid cycle and hold until the next one, except that corr_lock is also cleared by a clear.

Hypotheses
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Hypothesis
     - Lag N
     - Guard G
     - corr_guard
     - Period N+G
     - Confirm delay C
     - Shift s
   * - 2K, 1/32
     - 2048
     - 64
     - 0
     - 2112
     - 1056
     - 0
   * - 2K, 1/16
     - 2048
     - 128
     - 1
     - 2176
     - 1088
     - 1
   * - 2K, 1/8
     - 2048
     - 256
     - 2
     - 2304
     - 1152
     - 2
   * - 2K, 1/4
     - 2048
     - 512
     - 3
     - 2560
     - 1280
     - 3
   * - 8K, 1/32
     - 8192
     - 256
     - 0
     - 8448
     - 4224
     - 2
   * - 8K, 1/16
     - 8192
     - 512
     - 1
     - 8704
     - 4352
     - 3
   * - 8K, 1/8
     - 8192
     - 1024
     - 2
     - 9216
     - 4608
     - 4
   * - 8K, 1/4
     - 8192
     - 2048
     - 3
     - 10240
     - 5120
     - 5

The shift s is log2(G) - 6 and the confirm delay C is half the period.

Samples and products
~~~~~~~~~~~~~~~~~~~~

Sample n is counted from 0 at the last clear. Each sample is rounded to 8 bits per component, s(n) = sat((rot + 4) >> 3), where >> is an arithmetic shift and sat limits to [-127, 127]. The samples s(n-2048) and s(n-8192) come from the delay RAMs and are taken as 0 while n is below 2048 or 8192. The lag products are

   c2(n) = s(n) conj(s(n-2048)), c8(n) = s(n) conj(s(n-8192))

computed exactly (17 bits per component) and rounded to 8 bits per component in the same way, q = sat((p + 32) >> 6). Only these rounded products enter the sums, and they are what the window RAM keeps, so the moving sums never drift.

Moving sums and metric
~~~~~~~~~~~~~~~~~~~~~~

Each hypothesis h keeps over the last G products of its lag (c2 or c8):

   P(n) = sum of c(k), M(n) = sum of m(k), for k = n-G+1 to n

where m(k) = max(\|Re c(k)\|, \|Im c(k)\|) + (min(\|Re c(k)\|, \|Im c(k)\|) >> 1) estimates the magnitude of the product. Both sums are updated once per sample by adding the new product and subtracting c(n-G) from the window RAM. Products of samples before the last clear count as 0. P holds 8 + log2(G) bits per component (signed) and M the same number of bits (unsigned), which the sums can never exceed because m is at most 190.

M is the energy term. The window RAM holds products only, so the energy is taken as the summed magnitude of the same products. m lies between 1 and 1.118 times the true magnitude, so \|P\| can never exceed M, and inside the guard copy, where every product has the phase of the offset, \|P\| is at least M / 1.118 without noise.

The timing metric is

   a = Re P >> s, b = Im P >> s, e = (3 (M >> s)) >> 2, L(n) = a^2 + b^2 - e^2

with 14-bit operands and a 28-bit signed result. L is positive where \|P\| exceeds about three quarters of M. By these bounds a window that lies wholly in the guard copy passes at a signal-to-noise ratio of about 7 dB or more, while for Gaussian-like OFDM samples a window that is half outside (a guess of twice the true guard) reaches only about 0.56 M and stays negative. Both figures are derived, not measured. The shift by s makes L of every hypothesis read on the scale of a 64-product window.

Peak search
~~~~~~~~~~~

Each hypothesis searches its own metric from sample N+G-1 on, the first whose window holds no product of a missing sample. A sample becomes the candidate peak when the search is empty or L is larger than the stored peak (strictly larger, so the first of equal values stays). Otherwise the age of the candidate counts up, and when C samples have followed it without a larger value the peak is confirmed. The confirmed value is kept as the hypothesis' result R(h), and the next sample starts an empty search. A peak is therefore the largest metric from the previous restart of the search to C samples after it, and because C is half a period, every hypothesis of the right mode confirms once per symbol.

The moving sum over the guard copy is largest at the last sample of the symbol, so the peak's rot_count is corr_end. It is found as the rot_count of the confirming sample minus C, modulo 2^16.

Decision
~~~~~~~~

After the metric of sample n has reached all eight searches, the results R(h) are compared:

1. The mode is 8K if the largest R of the 8K hypotheses is larger than that of the 2K hypotheses, else 2K. Let B be the largest R of that mode.
2. If B is 0 or less, nothing is reported.
3. Else the chosen hypothesis is the one with the longest guard in that mode whose R is positive.
4. If the chosen hypothesis confirmed its peak in sample n, corr_valid is asserted with its timing, mode, guard and frequency.

Hypotheses with a guard shorter than the true one also have positive results, and those with a longer guard stay negative, so step 3 finds the true guard. R(h) is set to -2^27 by a clear, so a hypothesis that has not confirmed a peak yet never wins. Until every hypothesis has confirmed once after a clear, a shorter guard can be reported for the first symbol.

Frequency
~~~~~~~~~

The angle of (a, b) at the reported peak is measured by a CORDIC in vectoring mode. A vector with a < 0 is first negated and the angle starts at half a turn. Fourteen steps, i = 0 to 13, on 18-bit x and y with 2 fraction bits turn the vector onto the x axis. A step with y >= 0 sets x to x + (y >> i), y to y - (x >> i) and z to z + A(i), and with y < 0 the signs are reversed. A(i) is the table of the Rotator, section Rotation, continued with A(12) = 10 and A(13) = 5. z is an 18-bit signed angle in 2^-18 cycles, modulo one cycle.

The residual offset is f = angle / (2 pi N) cycles per sample, so

   corr_freq = (z + 16) >> 5 in 2K, corr_freq = (z + 64) >> 7 in 8K

which covers half a carrier spacing either way. A positive corr_freq means that the rotated samples still carry a positive offset, so adding it to coarse_freq removes it.

Lock
~~~~

A report continues a run when it has the same hypothesis as the previous report and its corr_end lies within 4 samples of the previous corr_end plus the period. corr_lock is set by the report that makes a run of four, so the peak has been seen in four consecutive symbols, and it falls with the first report that breaks the run. A run is counted from the first report after a clear.

Memories
~~~~~~~~

All three RAMs are RM_IHPSG13_1P_1024x64_c2_bm_bist behind the ``sram_1024x64`` wrapper, each with its own ``mbist_collar``.

.. list-table::
   :header-rows: 1

   * - RAM
     - Word
     - Position of an entry
     - Per sample
   * - delay 0, delay 1
     - four samples, slot j in bits 16j+15 to 16j (I in the upper byte, Q in the lower)
     - position n modulo 8192, RAM by bit 12, word by bits 11 to 2, slot by bits 1 and 0
     - reads at positions n (the sample 8192 earlier) and n-2048, then a quarter-word write of s(n) at position n
   * - window
     - two product pairs, slot j in bits 32j+31 to 32j (Re c2, Im c2, Re c8, Im c8 from the top byte down)
     - position n modulo 2048, word by bits 10 to 1, slot by bit 0
     - reads at n-2048, n-1024, n-512, n-256, n-128 and n-64, then a half-word write at n

Delay 0 sees both reads of a sample in half the cases. The read at the position about to be written is always issued before the write. Read data is registered in the cycle after the read with no logic in front of the register, and every RAM input comes from a register. Products at n-G that were never written since the last clear (n < G) are taken as 0.

Schedule
~~~~~~~~

Every action is fixed relative to the cycle of the accepted rot_valid strobe, cycle 0. A RAM access is listed in the cycle at whose end the RAM samples it.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Action
   * - 0
     - s(n) is formed and the first delay read is set up
   * - 1, 2, 3
     - delay RAMs: read n, read n-2048, write n
   * - 3 to 5
     - c8(n): two multiplier stages and the rounding
   * - 4 to 6
     - c2(n): two multiplier stages and the rounding
   * - 6 to 11
     - window RAM reads at the delays 2048, 1024, 512, 256, 128, 64
   * - 12
     - window RAM write of c2(n) and c8(n)
   * - 8 to 13
     - moving sums: 8K/2048, 8K/1024, then 2K/512 with 8K/512, 2K/256 with 8K/256, 2K/128, 2K/64
   * - 9 to 16
     - metric operands, one hypothesis a cycle in the order 8K/2048, 8K/1024, 2K/512, 8K/512, 2K/256, 8K/256, 2K/128, 2K/64
   * - 10 to 19
     - two squarer stages and the metric for each hypothesis
   * - 13 to 20
     - peak searches in the same order
   * - 21, 22
     - decision
   * - 23 to 31
     - vectoring CORDIC
   * - 32
     - corr_valid

No resource is used by one sample for more than 10 consecutive cycles, so strobes 10 cycles apart never meet, and up to four samples are in flight. An immediate assertion in the RTL flags a strobe that arrives within 9 cycles of the previous one. Every multiplier has two pipeline stages. The lag products share four 8x8 multipliers, and the metric uses three 14x14 squarers for the eight hypotheses.

Clear, run and BIST
~~~~~~~~~~~~~~~~~~~

A clear is restart, or run low, in any cycle. It empties the schedule (samples in flight are dropped), sets n and the RAM positions to 0, sets every sum to 0, empties the peak searches, sets every R(h) to -2^27 and clears the lock run and corr_lock. A rot_valid strobe in a clear cycle is not taken. The RAM contents are kept but never read before they are written again. While run is low, A_MEN of all three RAMs is low from the first cycle after run was sampled low.

While bist_run is high the functional A_MEN of every RAM is held low from the next cycle on, and the collars own the RAMs. BIST is run in idle, when run is low.

Arithmetic
~~~~~~~~~~

Per sample the correlator makes eight RAM reads and two partial writes (two reads and a quarter-word write on the delay RAMs, six reads and a half-word write on the window RAM), 8 real 8x8 products, 24 accumulator updates and 24 squares of 14 bits. In a 2K symbol at guard 1/32 (2112 samples) that is 50,688 squares and 16,896 products, which is of the order of the 45,000 16-bit products of a 2K transform. No power figure has been measured for the unit yet.

Results
~~~~~~~

The unit test (``tests/unit/guard_correlator/run.sh``) runs three segments of guard-interval signals made of random complex samples (2K with guard 512 at 20 dB, 8K with guard 256 at 15 dB after a restart, 2K with guard 64 at 10 dB after run was low) through the RTL with strobes 10 to 13 cycles apart, and compares every report and its cycle with the model. It passed with 104,536 samples and 25 reports, locking on all three segments, with no RAM access while run was low. The BIST path was not exercised by it.

.. list-table::
   :header-rows: 1

   * - Synthesis of the unit alone, slow corner (1.08 V, 125 C), clock 9.7087 ns with 0.29 ns uncertainty
     - Figure
   * - standard cells (without the three RAMs)
     - 18,414
   * - flip-flops
     - 2,496
   * - standard-cell area
     - about 270,000 um2
   * - setup slack, by the synthesis estimate of the layout
     - 0.004 ns (the vectoring CORDIC)

These figures come from a synthesis of the unit alone with its three collars, outside the project flow. The slack is an estimate before placement and rests on the RAM's Liberty model.

The bit-exact reference model is the function ``correlate`` in the reference model package (``model.guard_correlator``). It takes the rotated samples with the clears and returns each report with the sample at which it is confirmed.
