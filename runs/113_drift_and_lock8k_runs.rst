113 Drift and 8K acquisition runs
=================================

The bench gained the drift cases drift2k and drift8k in the lockloss run and the 8K acquisition run lock8k (commit 1733d4d), and ``tb/run_test.sh`` builds and starts the runs that sign-off's bench does not hold. They were run on the RTL and on the routed netlist of this layout (commit 4ca1e75, ``final.v``), with the bench of commit 59b18f9 unless another is named.

Before commit 59b18f9 the lockloss run failed from random start 3 on the RTL and from random start 2 on the routed netlist. The first three windows after the drift2k warm start were not transformed, FFT_COUNT read 12 for 15, and the held window lay one sample off the model's. The simulator takes an asynchronous reset only on its edge. From a random start, a reset synchronizer whose output started at 0 passed no edge on, and the flip-flops of the gated branches behind it kept their start values. Commit 59b18f9 gives the reset twice from time 0 in ``power_up``, with both synchronizers released in between. The same starts then pass, so the failure came from the simulation of the reset and not from the design.

The bench had also grown too large to build. Verilator inlines a task at every call and cannot split the coroutine that runs the tests. With the loops of the noise source unrolled at every cue, the generated C++ came to 34 MB, with one function of 400,000 lines whose compile at -O1 had not ended after four minutes. Commit cc866a1 drove the cues from one process, which cut the C++ to 8 MB but changed the order of pin and clock updates and failed the pass-through check on the routed netlist. Commit 3c65aea drives a cue from its caller again and holds the noise loop bounds in variables, and the SPI frames are sent by one process in ``spi_master``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - lockloss from random start 2, routed netlist
     - fail, FFT_COUNT 12 for 15, held window one sample off (bench of commit 3c65aea)
     - pass (bench of commit 59b18f9)
   * - generated C++ of the bench
     - 34 MB, compile at -O1 not ended after four minutes
     - 10 MB, built in 35 to 50 s on the RTL and in about 100 s around the routed netlist, with four jobs

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Result
   * - sign-off bench, ``--only lock,design,bench``
     - RTL
     - pass, twelve runs in 21.9 s against the limit of 40 s, lockloss 8.1 s of them
   * - lock8k
     - RTL
     - pass in 58 s, tracking after 76,170 samples, first decoded block at line 1,328,834
   * - lockloss from random starts 1, 2 and 3 and all ones
     - routed netlist
     - pass from every start in 63 to 74 s, coherence 1.000 at offset 0 in drift2k and drift8k
   * - lock8k from random starts 2 and 3 and all ones
     - routed netlist
     - pass from every start in 477 to 487 s, the same lock line, figures and block as on the RTL
   * - lock8k from random start 1, bench of commit 3c65aea
     - routed netlist
     - pass in 533 s, as above
   * - lockloss from random starts 1 to 3, bench of commit 3c65aea
     - routed netlist
     - pass from starts 1 and 3, fail from start 2 (the reset simulation above)
   * - sign-off mutants, ``--only lock,design,bench,mutants``, bench of commit db3e6b4
     - RTL
     - pass, 28 of 30 caught over all modules and 19 of 20 in control logic, in 558 s with four cores
   * - sign-off coverage, ``--only lock,design,bench,coverage``, bench of commit db3e6b4
     - RTL
     - pass, 98.6% of lines and 97.9% of branches, in 54 s

lock8k is not among sign-off's twelve runs, so no mutant, coverage or gate-level run of sign-off includes it.
