Assertions held off in reset
============================

The testbench's resets run starts the chip from a random state (``+verilator+rand+reset+2``) with rst_n high and traffic on every port for about 1.5 us before its first rst_n pulse. From random start 4 the RTL stopped at the first clk_sys edge, 5 ns into the run::

    [5000000] %Error: guard_correlator.v:86: Assertion failed in tpsmon_tb.dut.u_core.u_guard_correlator: 'assert' failed.

At that edge the datapath reset from the clock and reset unit was still asserted, and the correlator's resource token held its random start value, which the reset clears in the same edge. Three unguarded assertions had that hazard: the guard correlator's resource check, the rotator's strobe check and mode control's clock-enable checks. Commit 839bb8b makes each check only with its domain's reset released, as the FFT transform's assertions already did. The synthesized netlist is unchanged (``make synth`` writes the same file), so the layout stays as it was.

Runs of ``tb/run_test.sh -s START resets`` on the RTL:

.. list-table::
   :header-rows: 1

   * - Start
     - RTL of commit 788bcba
     - Commit 839bb8b
     - Commit 5f74364 (bench)
   * - 1, 2, 3, 5, 8
     - not run
     - pass
     - pass
   * - 4
     - stops, guard_correlator.v:86
     - pass
     - pass
   * - 6
     - stops, mode_control.v:381
     - stops, mode_control.v:382
     - pass
   * - 7
     - not run
     - stops, mode_control.v:383
     - pass
   * - all ones
     - not run
     - stops, rotator.v:69
     - pass

From starts 6, 7 and all ones the reset synchronizers start released, so the assertions saw a state that no reset had made. The assertions state rules for states reached from a reset, so the testbench holds the chip's assertions off in the resets run until its first rst_n pulse has ended (commit 5f74364). Every start then passes with 11,695 checks. CI runs the resets run from starts 1 to 8 and all ones (Project checks, Bench runs beyond sign-off). The runs that start through the testbench's power-up sequence stopped at 5 ns from starts 6, 7 and all ones for the same reason, and the spi run, which gave a single reset at time 0 that the simulator does not take, failed from starts 3 to 7 and all ones with BIST_STATUS, BIST_FAIL and SAMPLE_COUNT at random values. The power-up sequence now holds the assertions off until its second reset has ended (commit 9344542), and the spi run gives its first reset twice with adc_clk running between (commit 8734d15). Every one of the twelve sign-off runs then passed on the RTL from starts 1 to 8 and all ones, and CI runs resets, spi, bist_fault and lockloss from those nine starts (Project checks, Random start states). Sign-off never runs the RTL from a random start, and its gate-level runs have no assertions.

Runs with the bench of commit 5f74364
-------------------------------------

These runs were made on the RTL of commit 839bb8b. The bist_fault runs of the same bench are given in run 117 (BIST fault run).

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - resets from random starts 1 to 8 and all ones
     - pass from every start, 11,695 checks each. With the bench of commit 839bb8b starts 6, 7 and all ones stopped at 5 ns
   * - lockloss from random starts 4, 6 and 7 and all ones
     - pass from start 4. Starts 6, 7 and all ones stop at 5 ns on mode_control.v (lines 382, 383) and rotator.v (line 69)
   * - sign-off, ``--only lock,design,bench,mutants``
     - pass. The twelve runs took 39.1 s of simulation together (lockloss 12.0 s, acquisition 8.7 s), against the limit of 40 s. 28 of 30 and 19 of 20 mutants caught, the same verdicts as run 115, with mutant 7 a survivor, in 346 s
   * - sign-off, ``--only lock,design,bench,mutants,coverage`` (step signoff_sources), on four cores
     - pass. The twelve runs took 20.9 s together, 98.6% of lines and 97.9% of branches covered, mutants as above, in 532 s
   * - the steps bench_bist_fault, bench_resets_starts and bench_lock8k of ``make test``, by hand
     - pass in 3, 10 and 56 s with the bench built

With that bench every run that starts with ``power_up`` gave its first reset at time 0, which the simulator does not take, so from random starts 6, 7 and all ones the RTL stopped at the first clk_sys edge on the same assertions as the resets test had. The twelve sign-off runs took 39.1 s and 20.9 s together in the two sign-off runs above and 36.3 s in run 115, against the limit of 40 s, because the sum moves with the load of the machine.

Not run with this bench: sign-off's gate-level group. The netlists have no assertions, so the change to the resets test does not reach them, and bist_fault was not yet among its runs.

Runs with the bench of commit 8734d15
-------------------------------------

These runs were made on the RTL of main at commit f877f8f, which is the RTL of release 1.0 but for the assertions, and on the routed netlist of release 1.0, after the merge of the TPS and lock8k changes. From commit 9344542 on, ``power_up`` holds the assertions off until its second reset has ended. The spi test keeps adc_clk off and did not start through ``power_up``, and it gave one reset at time 0 until commit 8734d15. From start 4 its adc_clk reset synchronizer started at 0 and was never clocked, so it passed no reset on and SAMPLE_COUNT read 1. The spi test now gives two resets with the assertions held off, and runs adc_clk for four periods between them.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Result
   * - lockloss from random starts 6, 7 and all ones, bench of commit 243eb60
     - RTL
     - fail at 5 ns on mode_control.v (lines 382 and 383) and rotator.v (line 69). bist_fault from start 6 fails the same way
   * - lockloss, bist and bist_fault from random starts 1 to 8 and all ones
     - RTL
     - pass from every start, lockloss in 8 to 9 s with coherence 1.000 at offset 0 in drift2k and drift8k from each
   * - acquisition, tracking, idle, fft8k, tps, passthrough and modes from random starts 1 to 8 and all ones
     - RTL
     - pass from every start
   * - spi from random starts 1 to 8 and all ones, bench of commit 9344542
     - RTL
     - pass from starts 1, 2 and 8. Starts 6, 7 and all ones stop at 5 ns as above. Starts 3 and 4 fail on BIST_STATUS and BIST_FAIL after reset (0x0006 and a start value), start 4 also on SAMPLE_COUNT 1, and start 5 with 2 failed checks whose log was not kept
   * - spi from the default start, random starts 1 to 8 and all ones
     - RTL
     - pass from every start
   * - resets from random starts 1 to 8 and all ones
     - RTL
     - pass from every start
   * - the step bench_random_starts of ``make test`` (resets, spi, bist_fault and lockloss from nine starts), by hand
     - RTL
     - pass in 126 s with the bench built
   * - bist_fault from random start 2, spi from random starts 3 and 4 and all ones (``tb/run_test.sh -n``)
     - routed netlist
     - pass in 3 s and 1 to 2 s each, after a build of 113 s
   * - sign-off, ``--only lock,design,bench,mutants,coverage``, on four cores
     - RTL
     - pass. The twelve runs took 28.6 s of simulation together against the limit of 40 s (lockloss 9.7 s, modes 6.9 s, acquisition 4.6 s, tps 3.0 s, fft8k 1.0 s, bist_fault 0.73 s, the rest under 1 s each). 29 of 30 and 19 of 20 mutants caught, mutant 7 by bist_fault, survivors 31 and 108. 98.6% of lines and 97.9% of branches covered. 101 s for the bench, 576 s for the mutants

Not run: the spi test from random starts on the routed netlist with the bench before commit 8734d15, so whether the netlist showed the same faults there is not known, and sign-off's gate-level group as a whole.
