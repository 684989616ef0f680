132 Whole sign-off of releases 1.0.1 and 1.1 with the doubled time-out
=======================================================================

A clean clone of main at commit 12738ee (the doubled time-out of b68929f and the compact level's locked limits) with an empty build folder ran ``python3 flow/peak_mem.py ... -- make signoff SIGNOFF_ARGS=--record`` from 22:05 on a machine where other work went on beside it (the compact level's first layouts and checks, two bad-input and hand-off jobs of three threads, and CI once). make signoff of that commit runs the two levels one after the other, eight threads each.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - both layouts from synthesis to GDS
     - 22:05 to 22:22
     - final DEFs 13a5766cf4b9 (release 1.0.1) and 53d451056ef8 (release 1.1), equal to run 129's
   * - release 1.0.1, sign-off
     - 83 minutes
     - ``SIGNOFF PASS tpsmon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
   * - release 1.0.1, project checks
     - about 13 minutes
     - all eleven pass (routed netlist sha256 fd65bca3b710)
   * - release 1.1, sign-off
     - 85 minutes
     - ``SIGNOFF PASS tpsmon_eco1: 30 passed; not applicable: rebuilt, levels, faults, record``
   * - release 1.1, project checks
     - about 15 minutes
     - all eleven pass (routed netlist sha256 9c5724c5666b)
   * - whole run
     - 216 minutes, exit 0
     - peak of make's processes 32.4 GiB (00:48, during release 1.1's DRC and IR); peak of the machine's memory in use 33.4 GiB

Both record checks wrote their 16 figures, and runs/signoff.csv came out unchanged: setup +1.094 ns, hold +0.082 ns, 47.40 mW at acquisition, the same cell and wire figures as run 129. Every figure of both levels equals run 129's but the run times. The mutants check took 68 and 79 minutes, and kept survivors 31 and 108 with 29 of 30 and 19 of 20 caught. The gate-level runs of both levels are tabled against their 40-minute time-out in run 134: the longest, release 1.1's final lockloss, took 1,251 to 1,275 s here, more than the old time-out of 20 minutes.

The peak of 32.4 GiB is the sum of the resident memory of make's process tree, which counts pages shared between processes more than once, so the machine's own figure is the one to plan with. It is above the 17 to 21 GB that earlier records gave for a sign-off run alone, because the DRC decks and the IR analysis run beside the rest of the run.
