Rotator
-------

The rotator removes the frequency offset from the sample stream before the correlator and the FFT engine see it. A phase accumulator advances once per sample by the sum of the coarse, integer and fine corrections, and an iterative CORDIC turns each sample by the negative of that phase. The unit sits on the front clock branch, which runs in acquisition and tracking.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Function
   * - clk, rst_n
     - in
     - 1, 1
     - front branch clock and its reset
   * - run
     - in
     - 1
     - from mode control, high in acquisition, tracking and their start states
   * - smp_valid
     - in
     - 1
     - sample strobe
   * - smp_i, smp_q
     - in
     - 10, 10 signed
     - sample, read in the strobe cycle
   * - smp_count
     - in
     - 16
     - sample count, carried to rot_count
   * - coarse_freq
     - in
     - 16 signed
     - coarse correction, 2^-24 cycles per sample
   * - int_offset
     - in
     - 8 signed
     - integer correction in carriers
   * - fine_freq
     - in
     - 16 signed
     - fine correction, 2^-24 cycles per sample
   * - sym_mode_8k
     - in
     - 1
     - carrier spacing of int_offset
   * - rot_valid
     - out
     - 1
     - one-cycle strobe per rotated sample
   * - rot_i, rot_q
     - out
     - 12, 12 signed
     - rotated sample, held until the next strobe
   * - rot_count
     - out
     - 16
     - smp_count of the sample

Phase
~~~~~

The phase is a 24-bit unsigned count of 2^-24 cycles and is 0 after reset. In the strobe cycle of sample n the unit takes the phase p(n) for that sample and forms the increment

   d(n) = coarse_freq + int_offset * C + fine_freq (modulo 2^24)

where C is 8192 in 2K mode and 2048 in 8K mode (sym_mode_8k), which is 2^24/N, one carrier spacing. The frequency inputs are sign-extended to 24 bits and read in the strobe cycle only. The phase of the next sample is p(n+1) = p(n) + d(n) modulo 2^24, so the first sample after reset is not turned, and a constant increment d turns sample n by exactly n d.

Rotation
~~~~~~~~

The sample is multiplied by exp(-j 2 pi p(n) / 2^24), so a positive frequency offset in the input is removed by an equal positive correction. The angle a = -p(n) modulo 2^24 is cut to 18 bits (a div 64, in units of 2^-18 cycles). Its two top bits, after adding one eighth of a turn, give the quadrant q, and the sample is first turned exactly by q times 90 degrees, (I, Q) becoming (I, Q), (-Q, I), (-I, -Q) or (Q, -I). The remainder r = a div 64 - q 2^16 lies in [-2^15, 2^15), within 45 degrees.

The CORDIC then makes 12 micro-rotations, i = 0 to 11, on x and y held as 16-bit signed values with 4 fraction bits (x = 16 I after the quadrant turn). Each step with z >= 0 sets x to x - (y >> i), y to y + (x >> i) and z to z - A(i), and with z < 0 the signs of the three updates are reversed. The shifts are arithmetic (rounding towards minus infinity). The angle table A(i) = round(2^18 atan(2^-i) / (2 pi)) is:

.. list-table::
   :header-rows: 1

   * - i
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - A(i)
     - 32768
     - 19344
     - 10221
     - 5188
     - 2604
     - 1303
     - 652
     - 326
     - 163
     - 81
     - 41
     - 20

The output is rounded half up, rot_i = (x + 8) >> 4 and rot_q = (y + 8) >> 4. The CORDIC gain K is 1.6468, so rot_i and rot_q carry the input times K at the input's own LSB. The longest input vector is 724 long, so an output component stays within K times that plus the CORDIC error, about 1194, far inside the 12-bit range, and no clipping logic is present. At zero phase each output component differs from K times the input component, rounded to an integer, by at most 1. The unit test checks this bound on the model over all 2^20 inputs.

Timing
~~~~~~

rot_valid is asserted exactly 8 cycles after smp_valid, and rot_i, rot_q and rot_count change in that cycle. The CORDIC takes two micro-rotations a cycle and is busy for 8 cycles after each strobe. A strobe may therefore follow the previous one after 8 cycles or more, which covers the shortest sample spacing of 10 cycles. An immediate assertion in the RTL flags a strobe that arrives while the CORDIC is busy. The phase update takes place in the cycle after the strobe, so frequency inputs that change between strobes take effect from the next sample on.

With run low the unit takes no strobe, clears the CORDIC's step count and holds rot_valid low. Mode control keeps the front clock running for two edges after run falls, so a stop at any point of the CORDIC's 8 cycles empties it, no sample from before the stop leaves the rotator after it, and a start finds the rotator empty.

Results
~~~~~~~

The unit test (``tests/unit/rotator/run.sh``) drives 6,000 samples with strobes 8 to 14 cycles apart, first at zero frequency, then at a constant increment, then with random corrections in both modes, and compares every output and its latency with the model. It passed. Against the exact rotation the model's output is within 1.23 LSB on these samples.

.. list-table::
   :header-rows: 1

   * - Synthesis of the unit alone, slow corner (1.08 V, 125 C), clock 9.7087 ns with 0.29 ns uncertainty
     - Figure
   * - standard cells
     - 1,634
   * - flip-flops
     - 155
   * - area
     - 22,464 um2
   * - setup slack, by the synthesis estimate of the layout
     - 0.12 ns (the two micro-rotations of one cycle)

These figures come from a synthesis of the unit alone, outside the project flow. The slack is an estimate before placement.

The bit-exact reference model is the function ``rotate`` in the reference model package (``model.rotator``). It takes the per-sample values of the inputs as they are in the strobe cycles and returns rot_i, rot_q and rot_count per sample.
