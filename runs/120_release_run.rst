120 Release run of release 1.0.1
================================

A second clean checkout of commit aea1a3f ran ``make gds`` in 583 s, which gave the same final DEF as run 119 byte for byte, and then ``signoff run signoff/tpsmon.toml --release -j 6``. A release admits nothing open, and signoff/pending holds no row. The run took 82 minutes, at the same time as run 119 and CI on the same machine, and ended::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  bench        17 of 17 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  grid         11 of 11 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      12 of 12 items passed
    PASS  coverage     3 of 3 items passed
    PASS  clocks       19 of 19 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  routing      4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          26 of 26 items passed
    PASS  drc          3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        2 of 2 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS tpsmon: 30 passed; not applicable: frozen, rebuilt, levels, faults

The electrical check, which failed release 1.0 on spi_miso's pad capacitance in shift mode (run 116), passed its 19 items with spi_miso at its 8 pF load in both modes. The figures equal those of run 119: setup +1.094 ns, hold +0.082 ns, IR drop 0.47% on VSS, 58,485 placed cells, no DRC marker counted in the 591 rules of the main deck and density (the release run leaves out the kit's extra rules for a design of over 10,000 cells, which run 119 ran with 863 rules; 887 Pad.fR markers where the bond pads meet their I/O cells are not counted), LVS 26 of 26, coverage 98.6% of lines and 97.9% of branches, and mutants 29 of 30 and 19 of 20. The record check found the run's main figures within 2% of runs/signoff.csv as run 115 had recorded it.
