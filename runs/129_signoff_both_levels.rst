129 Whole sign-off of both levels, one after the other
=======================================================

The clean clone of run 128 was brought to commit 3fe6d4a with ``git pull --ff-only`` and no local change, and ran ``make signoff SIGNOFF_ARGS=--record`` at 12:48, with the machine otherwise idle. make signoff now runs the two levels one after the other, eight threads each. Both levels' layouts had been built from synthesis to GDS by make in this checkout in run 128, from an empty build folder, and every stage's inputs were unchanged by content, so make redid only the ECO copy's patch and synthesis (9 s, with the same netlist, since no later stage ran again). make signoff ended after 170 minutes with exit 0.

What was compared
-----------------

.. list-table::
   :header-rows: 1

   * - File
     - This run
     - Compared with
   * - build/tpsmon/final.def (release 1.0.1)
     - sha256 13a5766cf4b9
     - the same as the release's rebuild (runs 120 and 124)
   * - build/tpsmon_eco1/final.def (release 1.1)
     - sha256 53d451056ef8
     - the same as runs 123 to 128
   * - build/tpsmon_eco1/final.gds (release 1.1)
     - 92ca5a5ef4c2 by ``flow/gds_hash.py``
     - the same as the GDS of the release run's checkout (run 127), whose plain sha256 differs only through the dates in the stream's 344 BGNLIB and BGNSTR records. The script gives release 1.0.1's GDS another hash (97262985e42f) and stops on a stream cut short
   * - inputs of the ECO level's sign-off (report.json)
     - 49 files
     - the same 49 files as run 127, each with the same hash but final.gds; every figure equal to run 127's but the bench's run time (29.9 s against 33.2 s)

Release 1.0.1
-------------

The sign-off run took 73 minutes and ended::

    SIGNOFF PASS tpsmon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check wrote the level's 16 figures, and runs/signoff.csv came out unchanged: setup +1.094 ns (func, slow), hold +0.082 ns (func, fast), 58,485 placed cells, 4,288,518 um of signal wire, 47.40 mW at acquisition, IR drop 0.47%. Coverage 98.6% of lines and 97.9% of branches, mutants 29 of 30 and 19 of 20, the bench 31.8 s together, DRC with the kit's extra rules. The rtl check left 498 of 25,478 compare points to random cycles. Every project check then passed (``make checks``, 25 minutes): floorplan, power, scan_shift, reset_x, adc_skew, utilization, tm2, bist_netlist, clock_slew, layers and equivalence_routed (routed netlist sha256 fd65bca3b710).

Release 1.1
-----------

The sign-off run took 66 minutes and ended::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  placement    3 of 3 items passed
    PASS  antenna      1 of 1 items passed
    PASS  bench        17 of 17 items passed
    PASS  grid         11 of 11 items passed
    PASS  crossings    8 of 8 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      12 of 12 items passed
    PASS  clocks       19 of 19 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  frozen       7 of 7 items passed
    PASS  coverage     3 of 3 items passed
    PASS  routing      4 of 4 items passed
    PASS  rtl          7 of 7 items passed
    PASS  lvs          26 of 26 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        6 of 6 items passed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS tpsmon_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

The record check wrote the figures that run 125 had recorded, so runs/signoff.csv did not change: setup +1.094 ns, hold +0.082 ns, 58,506 placed cells, 46,084 synthesized by sign-off's count, 4,290,805 um of signal wire, 47.40 mW at acquisition, IR drop 0.47%. The frozen check gave 21 cells added, none removed, moved or resized, and 63 nets routed again; the goals passed 6 of 6. DRC ran with the kit's extra rules. The rtl check left 514 of 25,484 compare points to random cycles, the butterfly registers of release 1.0.1's 498. Every project check then passed (``make checks_eco1``): floorplan (7,386 scan flip-flops on 20 chains, clk_sys chains of 404 to 407), power (tracking 56.9% and idle 4.5% of acquisition), scan_shift (every chain, adc_i[6] to demod_i[6] with 407 flip-flops), reset_x, adc_skew (0.461 ns slow, 2 sample clocks), utilization, tm2, bist_netlist, clock_slew, layers and equivalence_routed (routed netlist sha256 9c5724c5666b).
