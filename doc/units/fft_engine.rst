FFT engine
~~~~~~~~~~

The FFT engine (``fft_engine``) holds two symbol buffers of four 1024x64 RAMs each. While one buffer collects the useful part of the next symbol from the rotator, the other is transformed in place by a radix-2 decimation-in-frequency transform and is then read by the pilot engine, bin by bin, until the pilot engine releases it. The engine runs on the fft branch of clk_sys and owns the RAMs fft 0 to 7.

Ports
^^^^^

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1, 1
     - fft branch of clk_sys and its reset
   * - run
     - in
     - 1
     - the fft branch is on. While run is low the engine is cleared as described under Run, restart and reset.
   * - restart
     - in
     - 1
     - strobe: drop the symbol being collected and wait for a new timing_load
   * - prune
     - in
     - 1
     - a transform that starts while prune is high is pruned to the bins read in tracking, as described under Pruning
   * - sym_mode_8k, sym_guard
     - in
     - 1, 2
     - mode and guard, sampled with timing_load
   * - rot_valid, rot_i, rot_q, rot_count
     - in
     - 1, 12, 12, 16
     - rotated samples
   * - received_count
     - in
     - 16
     - smp_count of the sample handoff, the count of the last sample that the chip received
   * - timing_load, timing_start
     - in
     - 1, 16
     - strobe and rot_count of the first useful sample of a coming symbol
   * - timing_move, timing_delta
     - in
     - 1, 4 signed
     - strobe and window move in samples
   * - fft_start
     - out
     - 1
     - strobe in the first cycle of a transform
   * - fft_done
     - out
     - 1
     - strobe in the first cycle in which a transformed buffer can be read
   * - fft_buf_mode_8k, fft_buf_move
     - out
     - 1, 4 signed
     - mode and window move of that buffer, set with fft_done and held until the next fft_done
   * - fft_cycles
     - out
     - 16
     - length of the last transform in cycles
   * - rd_en, rd_bin
     - in
     - 1, 13
     - read of one bin of the ready buffer
   * - rd_valid, rd_re, rd_im
     - out
     - 1, 16 signed, 16 signed
     - the bin, four cycles after rd_en
   * - rd_release
     - in
     - 1
     - strobe that frees the ready buffer
   * - hold
     - in
     - 1
     - FFT_HOLD of the CONTROL register
   * - held
     - out
     - 1
     - a buffer is held for debug reads
   * - dbg_rd, dbg_bin
     - in
     - 1, 13
     - read of one bin of the held buffer
   * - dbg_valid, dbg_re, dbg_im
     - out
     - 1, 16 signed, 16 signed
     - the bin, four cycles after dbg_rd
   * - bist_run, bist_clear, bist_op_valid, bist_op_write, bist_op_read, bist_op_data, bist_op_addr
     - in
     - 1, 1, 1, 1, 1, 1, 10
     - BIST bus
   * - bist_fail
     - out
     - 8
     - one bit per RAM, bit i for fft i

The parameter ``FFT_BUTTERFLIES`` sets the number of butterfly units. It is 1 in the chip, which halves the arithmetic of two units and doubles the transform time, and every other rule of this chapter holds for it unchanged except where stated.

Buffers and words
^^^^^^^^^^^^^^^^^

Buffer A is made of the RAMs fft 0 to 3 and buffer B of fft 4 to 7. A buffer holds N complex samples in N/2 words of 64 bits. Word w (0 to N/2-1) holds sample x[w] in its low half and x[w+N/2] in its high half, and a sample is a pair of 16-bit signed numbers with the real part above the imaginary part:

.. list-table::
   :header-rows: 1

   * - Bits
     - 63:48
     - 47:32
     - 31:16
     - 15:0
   * - Content
     - Re x[w+N/2]
     - Im x[w+N/2]
     - Re x[w]
     - Im x[w]

Word w is kept in bank b = 2·w[0] + parity(w) of its buffer at address w[11:2], where parity(w) is the XOR of all bits of w. Bank b of buffer A is RAM fft b and bank b of buffer B is RAM fft 4+b. In 2K mode the word index has 10 bits, so only the addresses 0 to 255 are used. The same word stays in the same place through all stages of the transform.

Symbol windows
^^^^^^^^^^^^^^

The engine counts rotated samples in windows of N useful samples, one per symbol. N is 2048 (sym_mode_8k low) or 8192, and the guard G is N/32, N/16, N/8 or N/4 for sym_guard 0 to 3. Mode and guard are sampled in the cycle of timing_load and hold for the windows that start after it. A window that is being collected keeps its own mode.

timing_load sets the grid of windows. The first window after it starts at the first later sample whose rot_count is timing_start plus a whole number of periods N+G, modulo 2^16. The engine takes the count c of the last sample that the chip received, which the sample handoff gives as received_count whether or not the branch ran, and adds N+G to timing_start, one period per cycle, while (timing_start - c) mod 2^16 lies between 32768 and 65535. That sample may still be in the rotator, so a timing_start equal to c waits for it, and moves on by a period with the next sample if it has already passed. A timing_start that the correlator reports half a period after the symbol end therefore names the next symbol of the same grid, and one up to nine periods behind is moved on before the next sample arrives. A sample in the cycle of timing_load itself is not compared. From the first window on a window starts every N+G samples. Sample n of a window (n = 0 to N-1) is x[n] of that symbol.

A window that is being collected when timing_load comes is completed on the old grid. If the new grid starts a window before that one is complete, the incomplete window is dropped and the new one is collected if a buffer is free.

A timing_move moves the start of the next window, the first one that has not begun, by timing_delta samples. A move in the cycle of a window's first sample belongs to the following window. Moves within one period add up, and the sum is limited to -8 to +7. A negative move that would place the next start on a sample already passed starts the next window with the next sample instead, and the move is counted as the one made. Moves received between timing_load and the first window are ignored.

A window is collected only if a buffer is free when it starts and the engine is not holding. Otherwise it is skipped. fft_buf_move of a buffer is the number of samples by which its window started later than the window of the buffer collected before it, minus a whole number of periods N+G, limited to -8 to +7. It counts from the first window after timing_load, so a buffer of that window reports 0. Note that the number of skipped windows is not reported.

Samples are written into the buffer as they arrive, as half-word writes (A_BM selects the half). The sample is stored as rot_i·8 and rot_q·8, so a 12-bit input uses 15 of the 16 bits.

Buffer cycle
^^^^^^^^^^^^

Each buffer is in one of the following states. The engine transforms one buffer at a time, and at most one buffer is ready.

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Left when
   * - free
     - no content
     - a window starts and this is the free buffer (A if both are free): collect
   * - collect
     - samples of a window are written
     - sample N-1 is written: full. restart, the start of another window or a hold that takes effect: free
   * - full
     - complete symbol
     - no transform runs: transform, with fft_start. A hold that takes effect: free
   * - transform
     - the transform runs
     - the last write: ready, with fft_done, unless the other buffer is ready, in which case done
   * - done
     - transformed, not yet announced
     - the other buffer is no longer ready: ready, with fft_done
   * - ready
     - read by the pilot engine
     - rd_release: free, or held if the buffer is marked for hold
   * - held
     - kept for debug reads
     - hold falls: free

A window whose last sample has arrived is complete, so a restart in the next cycle keeps it. With normal timing a buffer is transformed and released well within the time the other buffer takes to collect its window, so no window is skipped. A window is skipped when the pilot engine has not released the ready buffer by the time the next window starts and the other buffer is busy.

Transform
^^^^^^^^^

From the N samples of a window (rot_i + j·rot_q) the transform forms, up to rounding,

   X[k] = 2^(3-S) · sum over n of x[n] · exp(-j 2 pi k n / N)

with S = 4 in 2K and S = 5 in 8K, so a bin is half the DFT of the rotator samples in 2K and a quarter of it in 8K. A carrier of a given input level therefore has the same size in both modes. It is computed in L stages (L = 11 in 2K and 13 in 8K) on the stored samples (rot·8). Stage s combines the samples i and i+h, where h = N/2^(s+1) and (i mod 2h) < h, by the butterfly

   x[i] ← sat((a + b + k) >> k),   x[i+h] ← sat(((a - b) · W + 2^(14+k)) >> (15+k))

with a = x[i], b = x[i+h], k the shift of the stage and W the twiddle W^e of exponent e = (i mod h) · 2^s · 8192/N. Both parts of a complex number are rounded alike. The product (a - b) · W is formed exactly, with Re = Re(a-b)·Re(W) - Im(a-b)·Im(W) and Im = Re(a-b)·Im(W) + Im(a-b)·Re(W), before the rounding constant is added. The shift >> is arithmetic, so the rounding is half up. sat() limits a result to -32768 to 32767. After the last stage bin k lies at position bitrev(k) of L bits, that is in half k[0] of word bitrev(k >> 1) of L-1 bits.

The shift k of stage s is 1 when s is even and s ≤ L-5, and 0 otherwise:

.. list-table::
   :header-rows: 1

   * - Mode
     - Stages with k = 1
     - S
   * - 2K
     - 0, 2, 4, 6
     - 4
   * - 8K
     - 0, 2, 4, 6, 8
     - 5

The schedule was chosen with ``python3 model/fft_levels.py``, which transforms DVB-T-like symbols (64-QAM carriers, every twelfth a BPSK pilot at 4/3, 1705 or 6817 carriers) quantized to 12 bits at a given rms, and prints the largest real or imaginary part after each stage and the error of the active carriers against an exact DFT. Its output with the default of four symbols:

.. list-table::
   :header-rows: 1

   * - Mode
     - Input rms
     - Largest value, stages 0 to L-1
     - SNR of the carriers
   * - 2K
     - 2^8
     - 4703 6746 5080 6664 4043 5516 3882 5332 6997 7429 8225
     - 63.9 dB
   * - 2K
     - 2^9
     - 9402 13481 10162 13332 8088 11038 7765 10669 13979 14847 16415
     - 69.9 dB
   * - 2K
     - 2^9.5
     - 13298 19064 14370 18852 11435 15608 10983 15086 19782 21000 23205
     - 72.7 dB
   * - 8K
     - 2^8
     - 4236 6516 5099 6520 4185 6840 4608 6365 4312 5663 7409 7424 8213
     - 62.5 dB
   * - 8K
     - 2^9
     - 8472 13036 10199 13051 8365 13679 9212 12740 8617 11331 14817 14835 16405
     - 68.5 dB
   * - 8K
     - 2^9.5
     - 11980 18440 14424 18462 11832 19344 13030 18024 12191 16023 20964 20976 23191
     - 71.4 dB

At the upper input level the bins reach half of the 16-bit range, and a signal 3 dB stronger still passes every stage without saturation.

Twiddles
^^^^^^^^

W^e = cos(2 pi e/8192) - j sin(2 pi e/8192) for 0 ≤ e < 4096. Its parts come from one table of 1025 entries, C[i] = round(32768 cos(2 pi i/8192)) and S[i] = round(32768 sin(2 pi i/8192)) for i = 0 to 1024, where round takes halves up and C[0] is limited to 32767. With e = 2048q + 1024o + i (q and o single bits, 0 ≤ i < 1024), the table gives c = C[i] and s = S[i] for o = 0, and c = S[1024-i] and s = C[1024-i] for o = 1. For q = 1 the pair becomes c' = -s and s' = c. Then Re(W) = c' and Im(W) = -s'. The table is rtl/fft_twiddle_rom.v, written by model/fft_twiddle_rom.py from the same function that the model uses.

Order of the butterflies
^^^^^^^^^^^^^^^^^^^^^^^^

Every cycle the engine reads two words, forms two butterflies with one twiddle and writes two words back, seven cycles after the read. Stage 0 reads words w and w+N/4 (0 ≤ w < N/4). Each word holds one butterfly, with the twiddles W^e and -j·W^e. Stage s ≥ 1 reads words w and w+h, which hold the butterflies (w, w+h) and (w+N/2, w+N/2+h) with the same twiddle. With the span bit b = L-2 in stage 0 and b = L-1-s from stage 1 on, slot m of a stage (m = 0 to N/4-1) takes the pair j(m) and reads the lower word w, which is j with a 0 inserted at bit b, and the upper word w + 2^b.

The two words of a slot differ in bit b only, so their parities differ and they lie in two different banks. In every stage but the last, bit 0 of both words is bit 0 of j, which alternates from slot to slot, so the reads of one slot use banks 0 and 1 and those of the next use banks 2 and 3. In the last stage (b = 0) the two words differ in bit 0, and the order j(m) is chosen so that the parity of the lower word alternates. Since the write-back comes an odd number of cycles later, it always uses the two banks that are not being read. The pair order is

.. list-table::
   :header-rows: 1

   * - Stages
     - FFT_BUTTERFLIES = 2
     - FFT_BUTTERFLIES = 1
   * - all but the last
     - j = m
     - j = m with bits 0 and 2 exchanged
   * - the last
     - j = m with bit 0 replaced by parity(m)
     - j = m with bit 2 replaced by parity(m)

With one butterfly a slot lasts two cycles. Both words are read in its first cycle, which also starts the butterfly of the low halves (in stage 0 that of the lower word), and the second cycle starts the other butterfly. Their results are written in cycles 7 and 8 of the slot, as half words in stages s ≥ 1 and as whole words in stage 0. Cycle 8 meets the read of slot m+4, which has the other value of the alternating bit.

A stage begins only after the last write of the stage before it, so each stage takes N/4 slots and seven cycles more. The tables below, written by model/fft_bank_table.py, give for every stage the span 2^b, the shift, the lower words of the first four slots and all accesses of the cycles 7 to 10 after the stage's first read, as word/bank. The same script checks every cycle of both modes for both values of FFT_BUTTERFLIES, and an assertion in the RTL flags any RAM that gets two accesses in one cycle.

.. include:: fft_engine_banks.rst

Timing of a transform
^^^^^^^^^^^^^^^^^^^^^

The first read of a transform reaches the RAMs three cycles after fft_start. fft_cycles is the number of cycles from the cycle of fft_start to the cycle in which the last write is at the RAM pins, L · (P·N/4 + 7) + 2 with P = 2/FFT_BUTTERFLIES. fft_done comes in that same cycle when no other buffer is ready.

.. list-table::
   :header-rows: 1

   * - Mode
     - FFT_BUTTERFLIES = 2
     - FFT_BUTTERFLIES = 1
   * - 2K
     - 5,711
     - 11,343
   * - 8K
     - 26,717
     - 53,341

Both 8K figures are well below the 95,172 cycles of the shortest 8K symbol. A pruned transform has the same length.

Pruning
^^^^^^^

In tracking the pilot engine reads only the continual pilots and the TPS carriers, 62 bins in 2K and 245 in 8K, where carrier c lies at bin (c - 852) mod 2048 or (c - 3408) mod 8192. A transform whose fft_start comes while prune is high is pruned: in its last five stages it computes only the slots whose results reach one of these bins. prune is taken in the cycle of fft_start and holds for the whole transform, so a change during a transform takes effect with the next one. tpsmon_core drives prune high while the chip is in tracking and FFT_HOLD is low.

A skipped slot keeps its cycles but makes no RAM access, computes no twiddle and starts no butterfly, so its two words keep the values of the stage before. The length of a pruned transform, fft_cycles and the cycle of fft_done are those of a full transform (11,343 cycles in 2K and 53,341 in 8K with one butterfly), and its last write can come earlier. The tracking bins are bit-exact with those of a full transform. Every other bin holds an intermediate value, which the model gives but which is of no use.

Bin k lies in the last stage in pair j = (bitrev(k) mod N/2) >> 1, since that pair combines the positions 2j and 2j+1 of both halves. A flag is set for each pair that holds a tracking bin. In a stage with span bit b ≤ 4 (stages 6 to 10 in 2K and 8 to 12 in 8K) the slot of pair j is computed when a flag is set for any pair j' with j' >> b = j >> b, because the later stages combine its two words only with words that agree with them above bit b. The earlier stages are never pruned, since every slot there feeds a tracking bin. The flags are a table in fft_address of 16 flags a word, addressed by the mode and slot >> 4, which holds for both values of FFT_BUTTERFLIES because the pair order changes only bits 0 to 2 of the slot.

.. list-table:: Slots computed in the pruned stages
   :header-rows: 1

   * - Mode
     - Slots a stage
     - Stages
     - Computed, last five stages
     - Share of the whole transform
   * - 2K
     - 512
     - 6 to 10
     - 432, 328, 200, 116, 60
     - 4,208 of 5,632 (74.7%)
   * - 8K
     - 2,048
     - 8 to 12
     - 1,664, 1,216, 772, 436, 230
     - 20,702 of 26,624 (77.8%)

A pruned transform is never marked for hold, because the debug port may read any bin of a held buffer.

Read ports
^^^^^^^^^^

rd_bin is the bin number k in natural order, where bin k is the frequency k/N of the sample rate and a negative frequency -k is found at N-k. In 2K the bits 12 and 11 of rd_bin are ignored. If rd_en is high in cycle t, rd_valid is high in cycle t+4 with rd_re and rd_im of that bin, which then hold until the next rd_valid. One read can be started in every cycle. A read when no buffer is ready returns 0 with rd_valid. A read in the cycle of rd_release still returns the released buffer's bin.

dbg_rd and dbg_bin read the held buffer in the same way and with the same latency on dbg_valid, dbg_re and dbg_im. A debug read while held is low returns 0. A buffer is ready or held, never both, so the two ports never meet on a RAM, and a request on each in the same cycle is served on each.

Hold
^^^^

While hold is high, the first transform to finish that is not pruned marks its buffer for hold. From that moment the engine collects no symbols: a window being collected and a full buffer are dropped, and later windows are skipped. The marked buffer is announced and read as usual. When the pilot engine releases it, the buffer is held and held rises. When hold falls, the held buffer is freed, held falls, and collection resumes with the next window. The mark is cleared if hold falls before the release.

Run, restart and reset
^^^^^^^^^^^^^^^^^^^^^^

rst_n clears every register of the engine asynchronously, so one cycle of reset is enough. The RAM contents are kept. After reset every buffer is free and the engine waits for timing_load. The outputs are low during reset and no input is taken.

While run is low the engine makes no RAM access. A_MEN of every RAM is low from the cycle after run is first sampled low. The buffers, the hold mark, the transform and the windows are cleared, so after run rises the engine waits for timing_load. While bist_run is high the functional A_MEN of every RAM is low as well, without clearing anything.

restart drops the window being collected and clears the window timing, so the engine waits for timing_load. A full, transformed, ready or held buffer is kept. If restart and timing_load come in the same cycle, restart wins.

Pipeline
^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Cycle
     - Registers
   * - -2
     - stage and slot counters
   * - -1
     - word addresses, banks, twiddle exponent
   * - 0
     - RAM inputs (address, data, mask, enables) in the bank's channel
   * - 2
     - read data, one register on each RAM output, loaded in the cycle after a read
   * - 0 to 3
     - twiddle: table index, table value, octant, quadrant and -j
   * - 3
     - sum and difference (17 bits)
   * - 4
     - eight partial products, the difference times the twiddle's upper and lower byte
   * - 5
     - products added, rounded and shifted (19 bits), sum shifted (17 bits)
   * - 6
     - saturated results arranged as the two words
   * - 7
     - RAM inputs of the write

Cycle 0 is the cycle in which the read is at the RAM pins. Every RAM input comes from a register, and every RAM output goes into a register with no logic in front of it. The enable of that register is a registered copy of the RAM's read strobe and must be turned into a clock gate by synthesis. The flag of a pruned slot is formed at cycle -1 with the word addresses and travels with the read. The multiplication takes two stages after the register of the difference.

BIST
^^^^

Every RAM has an ``mbist_collar`` beside it on the same clock, wired to the RAM's BIST port. bist_fail[i] is the fail flag of the collar of RAM fft i.

Reference model and unit test
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

model/fft_engine.py gives the transform bit-exactly: ``transform(samples_i, samples_q, mode_8k, pruned)`` takes the N samples of a window as rot_i and rot_q, and returns the bins 0 to N-1 as rd_re and rd_im give them, of a full or a pruned transform. ``check_prune`` asserts that the tracking bins (``tracking_bins``) of both agree, and ``prune_table`` gives the flags of fft_address. It also gives the windows that a sample stream with loads, moves and stops yields (``windows``), the placement of words (``bank``, ``address``, ``read_location``, ``write_location``), every RAM access of a full or pruned transform (``schedule``) and the transform length (``transform_cycles``).

tests/unit/fft_engine/run.sh builds the testbench in Verilator with the kit's RAM model for both values of FFT_BUTTERFLIES, generates the cases below from the model, checks the flags in fft_address against ``prune_table`` and fails on the first mismatch. In every run the testbench reads each announced buffer in full through the read port and compares every bin, checks fft_buf_mode_8k, fft_buf_move and fft_cycles, checks that rd_valid follows every rd_en by exactly four cycles, measures the cycles from fft_start to the last write at the RAM pins (at most fft_cycles for a pruned transform, exactly fft_cycles otherwise), checks that fft_done comes fft_cycles after fft_start, and at the end checks that no A_MEN is high after run falls. A pruned buffer is compared in every bin with the pruned model, so a slot that is computed when it should be skipped fails as well.

.. list-table::
   :header-rows: 1

   * - Case
     - FFT_BUTTERFLIES
     - Content
   * - short_2k
     - 2
     - seven 2K windows at guard 1/16, rot_count wrapping, symbols at rms 2^8 to 2^10.5 and a full-scale tone (saturation), moves of every kind: ignored before the first window, in a gap, in a sample's cycle, in a window's first cycle, summed beyond +7 and too late
   * - long_8k
     - 2 and 1
     - one 8K window at guard 1/32
   * - hold_2k
     - 2
     - hold raised after a transform, the held buffer read through the debug port, a read of the read port while held, collection resuming after hold falls
   * - late_2k
     - 2
     - a buffer read late, so the next one waits transformed and a window is skipped, with the moves of the skipped window added to the next buffer's
   * - restart_2k
     - 2
     - restart during a window, a load whose grid cuts a window short, run falling during a window, and loads whose timing_start lies 1,200 samples and two periods plus 1,000 samples behind the last sample
   * - single_2k
     - 1
     - two 2K windows at guard 1/4 with a move
   * - prune_2k
     - 2 and 1
     - six 2K windows, a full-scale tone among them, with prune changing during transforms, so that full and pruned transforms alternate
   * - prune_8k
     - 1
     - one pruned 8K window at guard 1/32
   * - prune_hold_2k
     - 1
     - hold raised while prune falls during a pruned transform, which is read and freed, so the next transform is held

Not covered by the unit test: a change of mode during a collection, run falling during a transform, a hold that falls before the release, the BIST port, and the drive of prune in tpsmon_core.
