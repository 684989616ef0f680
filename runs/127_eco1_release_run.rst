127 Release run of release 1.1
==============================

The second clean checkout (the clone of run 124's commit 8f89369 in which both layouts had been built again, build/ linked to its own folder) was brought to commit 06c17ba with ``git pull --ff-only`` and no local change. ``make build/tpsmon/final.gds build/tpsmon_eco1/final.gds`` then found every stage's inputs unchanged by content and redid nothing (9 s): commits after 8f89369 touch no flow, patch or source file. The layouts it holds are those of run 124:

.. list-table::
   :header-rows: 1

   * - File
     - sha256
   * - build/tpsmon/final.def (release 1.0.1)
     - 13a5766cf4b9..., the release's rebuild (runs 120 and 124)
   * - build/tpsmon_eco1/final.def (release 1.1)
     - 53d451056ef8..., as runs 123 to 125
   * - build/tpsmon_eco1/final.gds (release 1.1)
     - 667bd525edb5... (a GDS stream holds its write time, so this hash differs from run 124's)

The release run, ``signoff run signoff/tpsmon_eco1.toml --release -j 8 --out build/signoff/release_eco1``, started at 09:58 with the machine otherwise idle, and ended after 60 minutes (exit 0)::

    PASS  lock         3 of 3 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  placement    3 of 3 items passed
    PASS  crossings    8 of 8 items passed
    PASS  grid         11 of 11 items passed
    PASS  bench        17 of 17 items passed
    PASS  antenna      1 of 1 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   19 of 19 items passed
    PASS  corners      12 of 12 items passed
    PASS  slack        42 of 42 items passed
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
    PASS  drc          3 of 3 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS tpsmon_eco1: 31 passed; not applicable: rebuilt, levels, faults

tb/pending held only the project's own rows (the open items of both releases, each with its figure and cause), which name no check; the lock check passed with them.

Figures of the run, from its report.json: setup +1.094 ns (func, slow) and +3.111 ns (shift, slow); hold +0.082 ns (func, fast); 58,506 placed cells, 46,084 synthesized by sign-off's count; 4,290,805 um of signal wire; 47.40 mW at acquisition; IR drop 0.47% (5.69 mV); clock skew 0.474 ns and port skew 0.209 ns; clock slew 72 ps; coverage 98.6% of lines and 97.9% of branches; mutants 29 of 30 and 19 of 20 (survivors 31 and 108, as in release 1.0.1); the frozen check 21 cells added, 0 removed, 0 moved, 0 resized, 63 nets routed again; bench runs 33.2 s together on the RTL. The record check found the main figures within 2% of runs/signoff.csv as run 125 recorded it.

What the release run leaves out, by its notes: the kit's extra DRC rules (a release of over 10,000 cells; runs 124 and 125 ran them), 887 Pad.fR markers inside the pads where a bond pad meets its I/O cell (not counted), the inside of the kit's black boxes (RAMs, pads, fillers) for DRC and LVS, and the antenna check of pad inputs, whose LEF has no gate area. Sign-off's rtl check left 514 of its 25,484 compare points (release 1.0.1: 498 of 25,478), the butterfly's complex-multiplier registers from im_im_high[10] on, to 20,000 random cycles.

runs/signoff.csv was not changed by this run: a release run does not record.
