117 lock8k margin and TPS locator blocks
========================================

lock8k's case of 157 symbols ended at line 1,325,335, and the run saw the first decoded TPS block at line 1,322,435, only 2,900 lines before the last line. A decode one symbol later would still have passed, on the zero samples that follow the case. Commit 52e63a5 gives the case two more symbols and polls EVENTS ten times a symbol, and the run now fails unless the block is seen at least one symbol (8,448 lines) before the last line. The new bench failed on the old case, as it must.

The uncorrectable blocks of the tps case all left the BCH decoder's locator without a root. Commit 93be172 adds two whose locator points outside the shortened block: three errors for which the search finds one root of a degree-two locator, and four errors for which it finds none of a degree-one locator. A scratch copy of the decoder that fails a block only when no root is found fails the new tps run at block 8 with 29 failed checks. The bench of commit 52e63a5 saw that copy only at the sync-loss blocks that the run builds after the case, with 2 failed checks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - last line of the lock8k case
     - 1,325,335 (157 symbols)
     - 1,342,231
   * - lines between the first decoded block and the last line
     - 2,900
     - 19,796 (2.3 symbols, 2,165 us)
   * - tps run on a decoder that fails a block only without a root
     - 2 failed checks, at the sync-loss blocks
     - 29 failed checks, from block 8

The runs below were made on the RTL and on the routed netlist of release 1.0 (commit 9eb648a, runs 115 and 117).

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Result
   * - lock8k, bench of commit 52e63a5
     - RTL
     - pass in 63 s, tracking after 76,170 samples, first decoded block seen at line 1,322,435, 19,796 lines before the last line
   * - lock8k, bench of commit 52e63a5 with the earlier case of 157 symbols
     - RTL
     - fail, the block seen at line 1,322,435, only 2,900 lines before the last line
   * - lock8k, bench of commit 52e63a5
     - routed netlist
     - pass in 482 s after a build of 99 s, the same lock line, block line and figures as on the RTL
   * - tps, bench of commit 93be172
     - RTL
     - pass, 303 checks, 655,386 clk_sys cycles (6.4 ms of chip time against the watchdog's 8 ms)
   * - tps, bench of commit 93be172
     - routed netlist
     - pass in 14 s after a build of 102 s, 303 checks
   * - lock8k from random start 2, bench of commit 93be172
     - routed netlist
     - pass in 442 s, the same lock line, block line and figures as on the RTL
   * - sign-off bench and mutants, ``--only lock,design,bench,mutants``, bench of commit 93be172
     - RTL
     - pass, twelve runs in 30 s (tps 2.9 s and lockloss 8.9 s of them), 28 of 30 caught over all modules and 19 of 20 in control logic, in 366 s with four cores, survivors 7, 31 and 108

Not run: sign-off's own gate-level group, because the routed chip was being rebuilt. Each mutant repeats the twelve runs, and lockloss now takes about 8 s of their 22 s instead of 3 s. Sign-off's gate-level model ran at about 18 us of chip time a second on the earlier bench, where the lockloss run took 224 s for 4 ms, so its 18 ms now take an estimated 1,000 s a start, eight times over the two netlists. On the routed netlist lock8k and tps ran from the default start and lock8k also from random start 2. The other starts and the synthesized netlist were not run.
