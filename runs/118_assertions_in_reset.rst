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

From starts 6, 7 and all ones the reset synchronizers start released, so the assertions saw a state that no reset had made. The assertions state rules for states reached from a reset, so the testbench holds the chip's assertions off in the resets run until its first rst_n pulse has ended (commit 5f74364). Every start then passes with 11,695 checks. CI runs the resets run from starts 1 to 8 and all ones (doc/checks.rst). The runs that start through the testbench's power-up sequence stopped at 5 ns from starts 6, 7 and all ones for the same reason, and the spi run, which gave a single reset at time 0 that the simulator does not take, failed from starts 3 to 7 and all ones with BIST_STATUS, BIST_FAIL and SAMPLE_COUNT at random values. The power-up sequence now holds the assertions off until its second reset has ended (commit 9344542), and the spi run gives its first reset twice with adc_clk running between (commit 8734d15). Every one of the twelve sign-off runs then passed on the RTL from starts 1 to 8 and all ones, and CI runs resets, spi, bist_fault and lockloss from those nine starts (doc/checks.rst). Sign-off never runs the RTL from a random start, and its gate-level runs have no assertions.
