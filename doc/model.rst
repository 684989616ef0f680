Reference model
===============

The reference model is written in Python 3 with numpy and lives in ``model/``. It generates DVB-T baseband signals as the tuner's ADC delivers them, holds the bit-exact model of every signal-processing unit, composes those models into a chip-level model and writes the test cases in ``tests/cases/`` that the testbench reads. The DVB-T figures come from ETSI EN 300 744, Digital Video Broadcasting (DVB); Framing structure, channel coding and modulation for digital terrestrial television, clauses 4.4 to 4.6.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``model.dvbt_tables``
     - carrier counts, continual pilot and TPS carrier positions, the reference sequence w_k, the TPS bit allocation and sync words, and the BCH(67,53) encoder, syndromes and a bounded-distance decoder
   * - ``model.dvbt_signal``
     - the signal generator and the sample file reader and writer
   * - ``model.rotator``, ``model.guard_correlator``, ``model.fft_engine``, ``model.pilot_engine``, ``model.tps_decoder``, ``model.control``
     - the bit-exact unit models, each described with its unit
   * - ``model.chip``
     - the chip-level composition of the unit models
   * - ``model/make_cases.py``
     - writes the test cases
   * - ``model/check_model.py``
     - self-checks of the tables and the generator, and a check that the committed cases are reproduced

DVB-T figures
-------------

Carrier k runs from 0 to Kmax (1704 in 2K, 6816 in 8K) and is placed in FFT bin (k - Kmax/2) mod N, so that the centre carrier falls on bin 0. The 8K continual pilot and TPS lists are typed in whole and checked against the 2K lists repeated every 1704 carriers. Scattered pilots of symbol l of a frame are on k = 3 (l mod 4) + 12 p.

The reference sequence w_k comes from x^11 + x^2 + 1 started with all ones, clocked once per carrier from k = 0. It starts with eleven ones and nine zeros. Pilots are 4/3 (1 - 2 w_k) and real. The first symbol of every TPS block carries 1 - 2 w_k on each TPS carrier, and symbol l of the block carries the previous symbol's value, negated when s_l is 1.

The TPS block holds s0 to s67. The bit allocation used by the model is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - s0
     - initialization (the differential bit into symbol 0, not defined)
   * - s1 to s16
     - sync word, 0011010111101110 in frames 1 and 3 (frame number 0 and 2), its inverse in frames 2 and 4
   * - s17 to s22
     - length indicator, 010111 (011111 with cell identification)
   * - s23, s24
     - frame number 0 to 3
   * - s25, s26
     - constellation
   * - s27 to s29
     - hierarchy
   * - s30 to s32, s33 to s35
     - code rates of the HP and LP streams
   * - s36, s37
     - guard interval, coded as in MODE_SET
   * - s38, s39
     - transmission mode
   * - s40 to s47
     - cell identifier byte
   * - s48 to s53
     - DVB-H signalling and reserved bits, sent as 0
   * - s54 to s67
     - BCH parity

The BCH code is BCH(127,113) with g(x) = x^14 + x^9 + x^8 + x^6 + x^5 + x^4 + x^2 + x + 1 (0x4377), shortened to (67,53). s1 is the coefficient of x^66 and s67 that of x^0. The parity s54 to s67 is the remainder of the information s1 to s53 times x^14, highest power first. The self-check confirms that g(x) is the product of the minimal polynomials of alpha and alpha^3 over GF(2^7) with p(x) = x^7 + x^3 + 1.

Signal generator
----------------

``dvbt_signal.generate`` builds the symbols from their cells, with data cells drawn from a seeded generator (QPSK, 16-QAM or 64-QAM, normalized to unit power), continual and scattered pilots, and TPS carriers from full TPS blocks. The caller chooses the TPS fields, and the generator fills in the sync word, frame number and parity and counts frames across the superframe. Its parameters are:

.. list-table::
   :header-rows: 1

   * - Parameter
     - Meaning
   * - mode, guard
     - ``"2k"`` or ``"8k"``, guard code 0 to 3 (1/32 to 1/4)
   * - symbols, first_symbol
     - number of symbols, and the position of the first one in the superframe (0 to 271)
   * - frequency_offset
     - offset in carriers, integer and fraction. Sample n of the output is multiplied by exp(j 2 pi f n / N), so a positive offset is a signal above its nominal frequency, as in FREQ_SET and INT_SET.
   * - start
     - samples dropped from the start of the first symbol (timing offset)
   * - clock_error_ppm
     - sample clock error. The output is the exact sum of carriers at the times n (1 + e), evaluated carrier by carrier.
   * - snr_db
     - ratio of signal power to complex white Gaussian noise power over the whole sample band, or none
   * - rms, seed
     - ADC level and random seed

The sum of signal and noise is scaled so that I and Q each have an rms of 128 LSB, a quarter of full scale, then rounded and clipped to -512 to 511. At this level about one sample in 10,000 clips (1.2 in 10,000 over 40 symbols of 2K at 20 dB with seed 3, 1.0 in 10,000 over 6 clean 8K symbols). The useful-part start of every symbol (its first useful sample, as a file index) is returned with the samples, and the cases below take their timing from it.

Chip model
----------

``model.chip`` runs the units' bit-exact models in the order of the signal path. Where a unit's model is missing, the step is computed in floating point and the chip model prints the units that stand in on standard error. An expected word that depends on a floating-point step is given with a tolerance, and the case's exact flag says which kind it is.

.. list-table::
   :header-rows: 1

   * - Step
     - Units
     - Result
   * - transform of one window
     - rotator, FFT engine
     - bit-exact bins (fft8k)
   * - acquisition figures
     - rotator, correlator, pilot engine, mode control
     - mode, guard and integer offset exactly, frequency and timing figures with tolerances (acq2k)
   * - TPS stream
     - TPS decoder
     - block results, checked against the injected errors and the bounded-distance decoder of ``model.dvbt_tables``

Test cases
----------

The cases are regenerated by ``python3 model/make_cases.py`` from the repository root, which writes every case into ``tests/cases/`` (``--out DIR`` writes elsewhere, and names of cases select some). The first line of every file is a comment that names this command. ``python3 model/check_model.py`` regenerates them into a scratch folder and fails if a committed file differs.

.. list-table::
   :header-rows: 1

   * - Case
     - Files
     - Contents
   * - tps
     - tps.bits.hex (1,653 bits), tps.expect.hex (192 words)
     - 21 random bits, then 24 TPS blocks for TEST_TPS
   * - fft8k
     - fft8k.samples.hex (16,896 samples), fft8k.expect.hex (141 words)
     - two 8K symbols at guard 1/32, no offset, no noise, seed 8192
   * - acq2k
     - acq2k.samples.hex (30,980 samples), acq2k.expect.hex (12 words)
     - fifteen 2K symbols at guard 1/32, offset 2.3 carriers, start 700, SNR 20 dB, seed 2112
   * - track2k
     - track2k.samples.hex (30,980 samples), track2k.expect.hex (8 words)
     - as acq2k with seed 2113, for a warm start
   * - tone2k
     - tone2k.samples.hex (4,760 samples), tone2k.expect.hex (48 words)
     - a complex tone on bin 700 at full scale, no noise
   * - quarter2k
     - quarter2k.samples.hex (25,300 samples), quarter2k.expect.hex (12 words)
     - ten 2K symbols at guard 1/4, offset -1.35 carriers, start 300, SNR 20 dB, seed 2560
   * - sixteenth2k
     - sixteenth2k.samples.hex (20,260 samples), sixteenth2k.expect.hex (12 words)
     - ten 2K symbols at guard 1/16, offset 3.15 carriers, start 1500, SNR 20 dB, seed 2176
   * - acq8k
     - acq8k.samples.hex (21,600 samples), acq8k.expect.hex (7 words)
     - three 8K symbols at guard 1/32 cut to 21,600 samples, offset -2.2 carriers, start 147, SNR 20 dB, seed 8448
   * - drift2k
     - drift2k.samples.hex (35,604 samples), drift2k.expect.hex (108 words)
     - seventeen 2K symbols at guard 1/32 from symbol 20 of frame 0, sample clock error -150 ppm, start 300, SNR 25 dB, seed 2200
   * - drift8k
     - drift8k.samples.hex (92,628 samples), drift8k.expect.hex (108 words)
     - eleven 8K symbols at guard 1/32 from symbol 20 of frame 0, sample clock error -43 ppm, start 300, SNR 25 dB, seed 8800
   * - lock8k
     - lock8k.samples.hex (1,342,232 samples), lock8k.expect.hex (14 words)
     - 159 8K symbols at guard 1/32 from symbol 48 of frame 0, offset 1.85 carriers, start 1000, SNR 20 dB, cell identifier 0x2B, seed 8500

File formats
~~~~~~~~~~~~

Every file is read with ``$readmemh``, which skips the comment in the first line. A sample file holds one ADC sample per line as five hex digits, {adc_i[9:0], adc_q[9:0]} in two's complement, to be driven on adc_i and adc_q one line per adc_clk cycle from the first line on. An expect file holds one 16-bit word per line as four hex digits. Signed words are two's complement. A bits file holds one TPS bit (0 or 1) per line, to be written to TEST_TPS in order with TPS_TEST set.

File indices count from 0 at the first sample line. The bench relates them to the chip's sample count c0 of line 0, that is the SAMPLE_COUNT value at which line 0 is taken. The first sample handed to the core after reset has the count 1.

TPS case
~~~~~~~~

The stream starts with 21 random bits that contain no sync word, then carries 24 blocks of 68 bits (s0 to s67) each. The blocks are, in order: frames 0 to 3 clean, frame 0 with one error (s31), frame 1 with two errors (s40, s60), frame 2 with three errors (s26, s39, s61), frame 3 clean, frame 0 with three errors (s25, s42, s62), frame 1 clean, frame 2 with four errors (s26, s37, s49, s63), frame 3 clean, frame 0 with a broken sync word (s3, s8 and s14 inverted), frames 1 to 3 clean, then eight clean blocks, frames 0 to 3 twice, with changed fields (16-QAM and HP code rate 3/4 in place of 64-QAM and 2/3). The three-error pattern and the broken sync word both have a syndrome that no pattern of one or two errors gives over the whole length of 127, so every bounded-distance decoder reports them as uncorrectable. The other two patterns are uncorrectable in the shortened code only, and they exercise the root count of the Chien search against the degree of the locator. The syndrome of s25, s42 and s62 is that of two errors in the full code of 127, one of them among the 60 positions that the shortening removes, so the locator has degree two and the search finds one root in the block. The syndrome of s26, s37, s49 and s63 is that of one error among the removed positions, so the locator has degree one and the search finds no root. The generator checks both against a table of every pattern of one and two errors over the full length. The length indicator is 010111 and the cell identifier 0. WAKE_MASK and LOCK_CFG keep their reset values.

The expected results come from ``model.tps_decoder`` and are checked by the generator against the injected errors. The framing takes the sync word of block 0 as its candidate and confirms it with block 1, so block 0 is not decoded. The broken sync word is one miss and keeps the sync, and that block is decoded and fails. The change of fields is confirmed by the second block of the same frame parity, so wake_event is expected at block 18 only.

The expect file holds 8 words per block:

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - block number, from 0
   * - 1
     - [1:0] frame number sent, [4:2] bit errors injected, [5] sync word broken, [6] changed fields
   * - 2, 3, 4
     - TPS_FIELDS0, TPS_FIELDS1 and TPS_FIELDS2 after the block
   * - 5
     - TPS_ERRORS after the block
   * - 6
     - decoder outputs at the block's s67: [0] block_valid, [1] block_failed, [2] wake_event, [3] sync_lost, [4] tps_sync after the block, [5] wake_pending after the block
   * - 7
     - stream index of the block's last bit (s67)

A failed block leaves TPS_FIELDS0 to TPS_FIELDS2 at the previous block's values and sets the corrected count in TPS_ERRORS to 0. In the register file block_valid, block_failed, sync_lost and wake_event appear as EVENTS bits 0, 1, 2 and 4, tps_sync as STATUS bit 4 and wake_pending as STATUS bit 6. STATUS bit 5 is 1 after a corrected block and 0 after a failed one.

fft8k case
~~~~~~~~~~

The target symbol is the second one in the file. Its first useful sample is line 8704, and its 8192 useful samples follow. The bench loads a warm start (MODE_SET 0x0001, FREQ_SET 0, INT_SET 0, TIMING_SET c0 + 8704) and sets FFT_HOLD before line 8704 is driven, so the first transform after the warm start is the held one. The fine frequency is still 0 for that symbol, because the pilot engine changes it only after comparing two transforms. The bins are then read through FFT_BIN_ADDR, FFT_BIN_RE and FFT_BIN_IM.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - file index of the first useful sample of the target symbol (8704)
   * - 1
     - number of listed bins B (46)
   * - 2
     - 1 when the bins are bit-exact from ``model.rotator`` and ``model.fft_engine``
   * - 3 + 3 i, 4 + 3 i, 5 + 3 i
     - bin index, FFT_BIN_RE and FFT_BIN_IM of listed bin i, for i from 0 to B - 1

The listed bins include every eleventh continual pilot, every seventh TPS carrier, data carriers, bin 0, the edges of the used band and the empty bins around N/2. The rotator turns every sample by a zero phase, so the bins do not depend on c0.

acq2k case
~~~~~~~~~~

The signal starts 700 samples into a symbol, so the first useful sample in the file is at index 1476 and then every 2112 samples. The bench starts acquisition (RUN 1) before line 0 and reads the figures after the last line. Twelve symbols cover the warm-up to the first transform (about two symbols), the 40,000-cycle window (about 1.7 symbols at 11.27 cycles a sample) and lock with margin. The correlator model reports lock at line 10,914, its fourth peak.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
     - Check
   * - 0
     - DET_MODE
     - exact
   * - 1
     - DET_INT (signed)
     - exact
   * - 2, 3
     - DET_FREQ (signed) and its tolerance
     - within the tolerance
   * - 4, 5, 6
     - useful-start phase u (file index mod period), period L, tolerance
     - (DET_TIMING - c0 - u) mod L, taken in -L/2 to L/2, within the tolerance
   * - 7, 8
     - true fractional offset F (signed) and a tolerance
     - DET_FREQ + FINE_FREQ within the tolerance of F
   * - 9, 10
     - number of samples, low and high word
     -
   * - 11
     - 1 when the figures are bit-exact, 0 when tolerances apply
     -

DET_FREQ is the frequency offset left after the integer part, in 2^-24 cycles per sample. Its expected value is corr_freq of the first locked report of ``model.guard_correlator`` on the samples, with the rotator at zero correction and c0 = 1. The truth F for acq2k is 0.3 carriers, 2458 units.

track2k case
~~~~~~~~~~~~

The bench writes the warm start over SPI and then sets RUN to 2.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - MODE_SET
   * - 1
     - FREQ_SET (signed)
   * - 2
     - INT_SET (signed)
   * - 3, 4
     - file index u0 of the first useful sample of the first whole symbol, and the period L
   * - 5, 6
     - number of samples, low and high word
   * - 7
     - FINE_FREQ tolerance

TIMING_SET must name a symbol that starts after the write takes effect. The bench picks the first u = u0 + m L that lies at least 300 samples after the line it is driving when it starts the SPI frame, and writes TIMING_SET = (c0 + u) mod 2^16. An error of one or two samples in c0 leaves the window inside the guard interval, which the timing loop then corrects. For the loss-of-lock run the bench adds 409 units (0.05 carrier, the DET_FREQ tolerance of acq2k) to FREQ_SET, and FREQ_SET + FINE_FREQ must come within word 7 of word 1 after seven symbols.

tone2k case
~~~~~~~~~~~

The samples are 511 cos(2 pi 700 n / 2048 + 0.3) on adc_i and 511 sin of the same angle on adc_q, so the transform saturates in its last stages. The bench runs a warm start in 2K at guard 1/32 (MODE_SET 0, FREQ_SET 0, INT_SET 0, TIMING_SET c0 + 400) and sets FFT_HOLD once FFT_CYCLES shows that the first transform has ended. The second window, lines 2512 to 4559, is then held. It lies in the second of the two transform buffers, which the fft8k case never reaches.

The expect file has the format of fft8k, with word 0 the first line of the held window (2512) and 15 listed bins: the eight bins 700 + 256 m (mod 2048), whose values come through saturated products, and the bins 0, 1, 699, 701, 1023, 1024 and 2047.

quarter2k and sixteenth2k cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The files have the acq2k format. The bench starts acquisition before line 0 with DET_FREQ at 0 and runs each case to its last line. The correlator model reports lock at line 13,778 of quarter2k and line 10,466 of sixteenth2k. At these guards the first symbol also gives a report for each shorter guard, and every report adds its estimate to DET_FREQ, so the bench checks DET_MODE, DET_INT, DET_TIMING and the lock and leaves words 2, 3, 7 and 8 unchecked.

acq8k case
~~~~~~~~~~

The first symbol ends at line 8300, before the 8K guard 1/32 hypothesis searches (sample 8447 of the acquisition), so the first report comes from the end of the second symbol. The bench starts acquisition before line 0, reads DET_TIMING every 4000 clk_sys cycles until it changes, and then reads DET_MODE and DET_FREQ. The rotator is still at zero correction for that report, so the words are exact.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - DET_MODE
   * - 1
     - DET_FREQ (signed)
   * - 2
     - file index u of the first useful sample after the reported peak, so that DET_TIMING is (c0 + u) mod 2^16
   * - 3
     - file index of the sample that confirms the report
   * - 4, 5
     - number of samples, low and high word
   * - 6
     - 1 when the words are bit-exact from ``model.rotator`` and ``model.guard_correlator``

drift2k and drift8k cases
~~~~~~~~~~~~~~~~~~~~~~~~~

The sample clock error moves the symbol start by 0.32 samples every 2K symbol and by 0.36 samples every 8K symbol, so the timing loop must move the window in tracking. The bench warms up with the first window at word 3, four samples ahead of the useful part of the second symbol, with FREQ_SET and INT_SET at 0, and holds window H (word 8, counted from 0) with FFT_HOLD.

The expected bins come from the model's own windows. ``model.rotator`` and ``model.fft_engine`` transform each window bit-exactly, with the rotator at a zero phase, and ``model.pilot_engine`` runs the timing loop over them. A move that the engine gives for one buffer lands while the next window is collected, so it shifts the window after that one. The generator checks that the moves fall on both buffers and that the timing accumulator never comes within 2,000 units of 2^-16 sample of the step that decides a move, so that rounding in the chip cannot shift a move to another window.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0, 1, 2
     - MODE_SET, FREQ_SET (0) and INT_SET (0) of the warm start
   * - 3, 4
     - file index of the first window's start, and the period L
   * - 5, 6
     - number of samples, low and high word
   * - 7
     - FINE_FREQ tolerance, 0.02 carrier
   * - 8
     - number H of the held window
   * - 9
     - start of the held window less word 3 and H L (signed), the sum of the model's moves
   * - 10
     - number of moves in the model up to the held window
   * - 11
     - number of listed bins B (32)
   * - 12 + 3 i, 13 + 3 i, 14 + 3 i
     - bin index, real and imaginary part of listed bin i of the held window

The listed bins are every second continual pilot and TPS carrier in 2K and every eighth in 8K, 23 pilots and 9 TPS carriers in ascending carrier order. In the committed files the held window is window 14 of drift2k, moved 3 samples by 3 moves, and window 9 of drift8k, moved 2 samples by 2 moves.

lock8k case
~~~~~~~~~~~

The file starts 1000 samples into symbol 48 of frame 0, so frame 1 starts 20 symbols in, after lock, and frame 2 ends with the 156th symbol of the file, three symbols before its end. The chip decodes that block once the symbol that follows it has been transformed, and the bench requires the block to be seen at least one symbol (8,448 lines) before the last line, so that the decode never rests on the zero samples that follow the case. Frame 1 gives the sync candidate and frame 2 confirms it, so frame 2 is the first decoded block. The bench starts acquisition before line 0 and checks the first decoded block and the acquisition figures.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0 to 8
     - as words 0 to 8 of acq2k: DET_MODE, DET_INT, DET_FREQ with its tolerance, useful-start phase, period and timing tolerance, and F with its tolerance
   * - 9, 10, 11
     - TPS_FIELDS0, TPS_FIELDS1 and TPS_FIELDS2 after the block of frame 2
   * - 12, 13
     - number of samples, low and high word

The acquisition figures are computed as for acq2k from the first 14 symbols. The TPS words come from ``model.tps_decoder`` fed with s10 to s67 of frame 0 and the whole of frames 1 and 2, with s0 of frames 1 and 2 set to the parity of s1 to s67 of the previous block. The chip starts decoding only after lock, near symbol 57 of frame 0, and the generator checks that neither frame 0 nor frame 1 gives a decoded block, so the earlier start of the model does not change the first decoded block.

Exactness and tolerances
------------------------

The fft8k and tone2k bins are bit-exact whenever word 2 of their expect files is 1, and the acq8k words whenever its word 6 is 1, which holds for the committed files. The drift2k and drift8k bins are always bit-exact, because the generator stops without the bit-exact models, and the lock8k figures carry the tolerances of acq2k while its TPS words are exact. The tps results are exact. The acq2k figures rest on the bit-exact rotator and correlator models, but the pilot engine and the mode control sequence (when coarse_freq, the window and int_offset are loaded) have no model yet, so the integer offset and the fine frequency come from floating point and every frequency and timing figure carries a tolerance: 0.05 carrier (409 units) for DET_FREQ, 0.02 carrier (163 units) for DET_FREQ + FINE_FREQ and 8 samples for the timing. The generator checks that its floating-point estimates fall within these tolerances of the truth before it writes the case. The track2k words are the generator's truth.
