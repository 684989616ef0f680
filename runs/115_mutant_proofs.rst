115 Proofs of survivors 31 and 108
==================================

Two survivors of the mutant set of run 115 change no output of their module: mutant 31, bit 10 of timing_clamped stuck at 1 in the late compare of loop_filter.v (line 30), and mutant 108, the LOCATOR case match stuck at 1 in the logic of degree_two in bch_decoder.v (line 109). No bench run can catch them, and sign-off's own proof of each did not end within its limit on the whole chip. Commit 3518f1a proves both on their module from reset in the unit test ``tests/unit/mutant_proofs``, with a bad copy of each that must fail, so that CI runs the proofs on copies mutated from the current ``rtl/`` (Project checks, mutant_proofs).

The test was run by itself at commit 3518f1a, as ``tests/run_all.sh`` calls it, and passed in 11.0 s. The last five rows check the test itself. Four were run on scratch copies of the test or of the RTL, which were not committed, and one with yosys off the PATH.

.. list-table::
   :header-rows: 1

   * - Task or copy
     - Result
   * - loop_filter, mutant 31
     - proved by pdr in 0.24 s (0.7 s with SBY)
   * - loop_filter, bit 16 in place of bit 10
     - counterexample in frame 2 (0.7 s), as required
   * - bch_decoder, mutant 108
     - proved by k-induction at depth 4 in 1.6 s
   * - bch_decoder, degree_two never loaded
     - induction fails on the two degree_two assertions (0.8 s), as required
   * - bch_decoder, degree_two never loaded, fixed block
     - failed differs at step 142 (6.3 s), as required
   * - mutant 31 as an unsigned compare (``{...} >= ONE_SAMPLE``)
     - counterexample in frame 2, test fails
   * - miter without the two degree_two assertions
     - induction fails at depth 4 on the failed output, test fails
   * - bch_decoder.v with the load of degree_two reworded
     - text found 0 times, test fails
   * - PATH without /usr/local/bin
     - yosys not found, test fails
   * - fixed-block task with a time-out of 2 s
     - TIMEOUT, test fails

On scratch copies of the RTL at commit 93be172, lockloss passes with mutant 31 and tps passes with mutant 108, as in the sign-off run.

Not proved: that the copies follow the changes of sign-off's mutated netlist, which they were written from. Sign-off still counts both as survivors (run 119).
