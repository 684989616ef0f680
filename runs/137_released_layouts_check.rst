137 Released layouts rebuilt at every commit
============================================

The compact level shares the release's stage scripts, so a change made for it could move a released layout. ``tests/released_layouts.sh`` rebuilds both released final DEFs with ``make final eco1_final`` and compares their SHA-256 with ``tests/released_layouts.sha256``, which holds the hashes of run 129 (13a5766cf4b9 for release 1.0.1 and 53d451056ef8 for release 1.1). CI runs it as step released_layouts after the flow through detailed placement. It takes about 1.7 minutes from a built synthesis.

The layout scripts gained their report and picture folders from the settings, and a hook that reads a level's own settings after the release's (commit 72cca9a). In the main checkout every stage from synthesis on ran again, since the hash of flow/settings.tcl changed, and both final DEFs came out equal to run 129's::

    build/tpsmon/final.def: OK
    build/tpsmon_eco1/final.def: OK
    released_layouts: both final DEFs equal the signed-off ones

The step was then run twice in a scratch clone of that commit with one release setting changed in flow/settings.tcl, each from an empty build folder.

.. list-table::
   :header-rows: 1

   * - Setting changed
     - Result
   * - none (main checkout)
     - pass, both DEFs equal
   * - place_density 0.62 to 0.63
     - fail: release 1.0.1 routed, and the ECO edit then found no clock leaf with room for its new registers (``released_layouts: the layouts did not build``)
   * - tm2_pitch 75.6 to 79.38
     - fail: both layouts built, and both DEFs differ (``build/tpsmon/final.def: FAILED``, ``build/tpsmon_eco1/final.def: FAILED``)

The step does not compare the GDS, which is not built in CI.
