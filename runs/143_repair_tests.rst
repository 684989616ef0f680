143 The tests of the repair on the released and the repaired sources
====================================================================

The chip bench gained three tests, one for each defect (doc/checks.rst, Tests of the repair), written from the interface manual and the descriptions of the defects. Each ran with the bench's own script on the RTL and on the routed final netlist of releases 1.0.1 and 1.1 as released (their layouts rebuilt by make at commit 9730d73, final DEFs 13a5766cf4b9 and 53d451056ef8) and of releases 1.0.2 and 1.1.1 (final DEFs c70852e19095 and 8275bc8365b2, from commits 6015831 and fca99c6 onward). The released sources took the new tests through a copy of the bench beside them.

.. list-table::
   :header-rows: 1

   * - Test
     - 1.0.1 RTL, netlist
     - 1.1 RTL, netlist
     - 1.0.2 RTL, netlist
     - 1.1.1 RTL, netlist
   * - spi_reset_frame
     - FAIL, FAIL (5 checks)
     - FAIL, FAIL (5 checks)
     - PASS, PASS
     - PASS, PASS
   * - stop_restart
     - FAIL, FAIL (5 checks)
     - FAIL, FAIL (5 checks)
     - PASS, PASS
     - PASS, PASS
   * - warm_after_idle
     - FAIL, FAIL (1 check)
     - FAIL, FAIL (1 check)
     - PASS, PASS
     - PASS, PASS

The released RTL and netlists print the same lines, release 1.0.1's netlist for instance::

    check failed: write frame begun before rst_n, first edge 100 ns after the release: SCRATCH reads 4000, expected 0000
    check failed: write of RUN begun before rst_n: CONTROL reads 0001, expected 0010 (mask ffff)
    check failed: write of RUN begun before rst_n: STATUS state 1, expected 0 (STATUS 0001)
    check failed: restart 7: the rotated sample 10 cycles after the start carries count 592, where the sample that
                  entered 8 cycles before has 616 (last count before the stop 591)
    check failed: restart 8: rot_count changed to 676 without rot_valid, 9 cycles after the start
    check failed: restart 10: a rotated sample (count 845) left the rotator 7 cycles after the start, not 8 cycles
                  after a new sample (last count before the stop 844)
    check failed: warm start after idle, after the end of the window at TIMING_SET: FFT_COUNT reads 0000, expected 0001

On the released chips the first window after the warm start at SAMPLE_COUNT 34,008 opened five periods late. Of the twelve restarts of stop_restart, seven (the first and restarts 1 to 6 and 9) pass on the released chips too, since the stop then lands outside the CORDIC's busy cycles or the stale sample is overtaken; restarts 7, 8, 10, 11 and 12 fail.

Times on one core: spi_reset_frame 0.05 s on the RTL and 0.16 s on a netlist, stop_restart 0.09 s and 0.42 s, warm_after_idle 2.1 to 2.7 s and 9.4 to 10 s, with bench builds of 90 to 100 s on the RTL and 120 to 160 s on a netlist. Sign-off allows at most twelve bench runs, so spi_reset_frame and warm_after_idle run inside the spi and modes runs of sign-off's bench (whose limits grow by 200 us and 4.5 ms). stop_restart reads three flip-flops of the rotator by name, which sign-off's bench builds cannot do, so it runs through ``tests/repair_tests.sh`` alone: in CI on the RTL of both levels, and here on the netlists (``tests/repair_tests.sh -n LEVEL``).

The unit tests of the rotator and the FFT engine in each level's copy gained cases of the repair (stops at every phase of the CORDIC's 8 cycles, and loads after the engine's clock stopped while 40,000 samples arrived). Both fail on the released RTL with the new ports added: the rotator on its assertion at the first stop (and with assertions off on 32 checks, samples leaving after a stop), the FFT engine on case received_2k, where the released writer moved the target on by 12 periods. Both pass on the repaired RTL.
