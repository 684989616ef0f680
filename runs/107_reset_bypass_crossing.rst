Reset bypass and the crossing check
===================================

With every crossing listed by scheme, sign-off's crossing check still failed on the reset of the adc_clk domain::

    fail reset/rst_n: rst_n to u_core.u_adc_capture.cap_i_q[0]: stage 1 of 2 (u_core.u_adc_capture.cap_i_q[0])
         must feed one flip-flop of its own clock and nothing else, and feeds u_core.u_demod_launch.demod_i_q[0],
         u_core.u_sample_sync.smp_i_q[0]

The netlist showed why. Synthesis had built the test-mode choice ``test_mode ? rst_n : adc_released`` in front of the clears as three NAND gates, with the consensus term ``rst_n & adc_released`` that keeps the output from glitching. That term does not depend on test_mode, so the case analysis that holds test_mode low in mode func does not cut the raw rst_n from the clears, and the check took every adc_clk register for the first stage of a synchronizer of rst_n. Logically the term changes nothing, but the structure was not the one that the plan states.

Each of the three reset choices in clock_reset is now one sg13g2_mux2_1 instance, whose select is cut by the case analysis. The unit test of the I/O logic passes with a behavioural stand-in of the mux, and the crossing check passes all 8 items: 7,301 reset crossings behind the synchronizers, 4 synchroniser crossings, the three qualified words and the raw reset of the spi_sclk frame logic (listed as other, with its reason).
