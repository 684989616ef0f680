133 Release run of release 1.1 at commit 12738ee
================================================

A second clean clone of main at commit 12738ee, with an empty build folder of its own, built both layouts with ``make gds eco1_gds`` (final DEFs 13a5766cf4b9 and 53d451056ef8, as in run 132) and then ran ``signoff run signoff/tpsmon_eco1.toml --release -j 8`` under ``flow/peak_mem.py`` from 01:34, after run 132's sign-off runs had ended and while its last project checks and a gate-level run of the compact level on one core went on. It ended::

    SIGNOFF PASS tpsmon_eco1: 31 passed; not applicable: rebuilt, levels, faults

in 67 minutes, with a peak of 24.7 GiB of its processes and 25.1 GiB of the machine's memory in use. The record check found every figure within its tolerance of runs/signoff.csv. The run read 49 files, as run 131 did, and the GDS equals run 132's by ``flow/gds_hash.py`` (92ca5a5ef4c2). DRC ran without the kit's extra rules, as sign-off does in a release run of over 10,000 cells.

The gate-level runs had the doubled time-out. The longest, lockloss on the final netlist, took 1,217 s from seed2, 50.7% of its 2,400 s.
