141 Compact die, first whole sign-off run (no verdict)
======================================================

``make signoff_tpsmon_compact`` started at 02:44 in the main checkout at commit e8c9884, on the layout of runs 136 and 138 (final DEF 2cb710a1d0fa, GDS rebuilt with the level's final settings), eight threads, after release 1.1's release run (run 133) had ended. CI ran beside it on about four threads.

At 03:36, 52 minutes in, 25 checks had passed and none had failed::

    PASS  lock, design, size, structure, placement, bench, antenna, crossings, equiv, grid, parasitics,
          electrical, corners, slack, constrained, clocks, exceptions, sdc, coverage, macros, routing,
          rtl, power, lvs, ir

LVS passed 26 of 26 items, static IR drop read 0.33% on VDD and 0.50% on VSS (limit 1.6%), and the rtl check left 217 of 25,484 compare points to random cycles, as on release 1.1. DRC, the gate-level runs, the mutants and the goals (die area) were still running when work stopped for the session, and the stop ends every run, so this run has no verdict and the level is not signed off. The project checks that make runs after it did not start.

The gate-level check had already passed 24 of 24 items on both netlists of this layout in a partial run (``--only gatesim,equiv,crossings,size -j 3``, beside run 132): its longest run, lockloss on the final netlist, took 1,268 s from seed2, 52.8% of the 2,400 s time-out. The same run alone on one core, beside release 1.1's release run, took 1,169 s (48.7%).
