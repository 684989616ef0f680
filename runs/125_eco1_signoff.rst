125 Sign-off of the ECO level, run again
========================================

The ECO level's sign-off run of run 124 was killed for lack of memory, so the same clean checkout of commit 8f89369, with both layouts as run 124 built them, ran ``signoff run signoff/tpsmon_eco1.toml -j 8 --record --out build/signoff/tpsmon_eco1`` alone, starting at 08:10.

When the work was landed, 89 minutes in, the run had passed these checks and was still running gatesim (the gate-level runs of lockloss took over 17 minutes each on the routed netlist), mutants and the DRC of the kit's extra rules, with goals and record to follow::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  bench        17 of 17 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        42 of 42 items passed
    PASS  grid         11 of 11 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  clocks       19 of 19 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  frozen       7 of 7 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          26 of 26 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed

The run therefore gave no verdict and wrote no figures to runs/signoff.csv, and the level's release run, which compares its figures with that file, was not made. On the same layout, drc (every deck, the extra rules included) and the ECO's goals passed in run 123, and mutants (29 of 30 and 19 of 20) and coverage passed on the same patched RTL and testbench in run 122. The figures of this run are printed only at its end, so the README quotes those of run 123, whose layout and parasitics extraction are the same.

Not run: gatesim, mutants, drc, goals and record of this run to their end, and the release run of the level. The gate-level runs are the longest part left: the testbench of release 1.1 simulates 2.28 million clk_sys cycles in lockloss where release 1.0.1's simulated 1.87 million.
