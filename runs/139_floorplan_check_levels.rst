139 Floorplan check on each level's own settings
=================================================

The floorplan check held every layout to the plan of release 1.0.1: 53% +- 3 starting utilization, eleven 1024x64 RAMs rotated into strips and the pilot RAM unrotated. The compact level (tpsmon_compact, release 1.2) departs from both by design (Design review, C1 and C5), so its placed DEF failed the check on two items::

    FAIL  utilization 70.5%, planned 53% +- 3
    FAIL  1024x64 RAMs rotated into strips, 256x32 unrotated: u_core.u_guard_correlator.u_window_ram.u_ram orientation N

The starting utilization with its tolerance and the macro places and orientations are now settings of the level, beside the keep-out (``macro_halo``). The check sources ``flow/settings.tcl`` with FLOW_LEVEL_SETTINGS naming the level's file, as the layout scripts do. ``flow/compact/settings.tcl`` sets ``start_utilization`` 67.6, ``start_utilization_tolerance`` 3.8 and ``macro_places``. ``flow/settings.tcl`` is unchanged and sets none of them, so releases 1.0.1 and 1.1 keep the statement of work's 53% +- 3 and the release's macro plan. The report gives the statement of work's 53% beside the level's figure on every level. ``make compact_check_floorplan`` runs the check on the compact level.

The tolerance of 3 points stands for about 0.21 mm2 of standard cells on the released core of 6.979 mm2. The same area is 3.8 points of the compact core of 5.474 mm2, which is the compact level's tolerance. With 3 points the compact placement would have passed by 0.1 point.

Layouts
-------

Both layouts were built through detailed placement in one checkout, one after the other: ``make detail_place`` (8 threads, on 4 cores) and ``make compact_detail_place`` (4 threads). The released layout was built at commit 551d8a8, and no later commit of this run changes its inputs. No later stage was run.

.. list-table::
   :header-rows: 1

   * - Level
     - Placed DEF
     - sha256
     - Standard cells
   * - tpsmon (release 1.0.1)
     - ``build/tpsmon/6_detail_place.def``
     - 8f440d770930
     - 52,846, 908,949 um2
   * - tpsmon_compact (release 1.2)
     - ``build/tpsmon_compact/6_detail_place.def``
     - f41534398cff
     - 52,763, 908,809 um2

The compact layout was built at commit 551d8a8 and again with the settings of commit feee4a2. Its settings file is an input of every compact stage after synthesis, so floorplan, scan swap, grid, placement, scan stitch and detailed placement all ran again, and all six DEFs came out byte-identical.

Three inputs
------------

On the released placed DEF (``make check_floorplan PLACED_DEF=build/tpsmon/6_detail_place.def``)::

    starting utilization 53% +- 3, the statement of work's (the settings set no start_utilization)
    macro plan, the release's, since the settings set no macro_places
    ok    utilization 55.3%, planned 53% +- 3 for the level, 53% in the statement of work
    ok    3 RM_IHPSG13_1P_1024x64_c2_bm_bist matching *corr*, planned 3
    ok    8 RM_IHPSG13_1P_1024x64_c2_bm_bist matching *fft*, planned 8
    ok    1 RM_IHPSG13_1P_256x32_c2_bm_bist matching *, planned 1
    ok    every macro in an orientation of its group
    ok    every macro on the core edges of its group
    ok    every pin edge faces at least 40 um of free core
    ok    18 clk_sys chains of 404 to 405 flip-flops, longest 0.2% over the shortest, limit 10%
    floorplan: PASS

On the compact placed DEF (``make compact_check_floorplan``)::

    settings flow/settings.tcl, then flow/compact/settings.tcl
    starting utilization 67.6% +- 3.8 (start_utilization in flow/compact/settings.tcl), statement of work 53%
    ok    utilization 70.5%, planned 67.6% +- 3.8 for the level, 53% in the statement of work
    ok    2 RM_IHPSG13_1P_1024x64_c2_bm_bist matching *u_delay*_ram*, planned 2
    ok    1 RM_IHPSG13_1P_1024x64_c2_bm_bist matching *u_window_ram*, planned 1
    u_core.u_guard_correlator.u_window_ram.u_ram  R0      north/west  south      130
    ok    every macro in an orientation of its group
    ok    every macro on the core edges of its group
    ok    every pin edge faces at least 40 um of free core
    ok    18 clk_sys chains of 404 to 405 flip-flops, longest 0.2% over the shortest, limit 10%
    floorplan: PASS

On copies of the compact placed DEF with one RAM turned in place (``python3 tests/floorplan_turned_ram.py``)::

    window_ram_r180: line 52906: - u_core.u_guard_correlator.u_window_ram.u_ram RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 355200 2354400 ) S ;
          FAIL  every macro in an orientation of its group: u_core.u_guard_correlator.u_window_ram.u_ram at R180, planned R0
          FAIL  every pin edge faces at least 40 um of free core: u_core.u_guard_correlator.u_window_ram.u_ram pins face north with 4 um free
          floorplan: FAIL
    delay1_ram_r270: line 51190: - u_core.u_guard_correlator.u_delay1_ram.u_ram RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 355200 1249800 ) E ;
          FAIL  every macro in an orientation of its group: u_core.u_guard_correlator.u_delay1_ram.u_ram at R270, planned R90
          FAIL  every pin edge faces at least 40 um of free core: u_core.u_guard_correlator.u_delay1_ram.u_ram pins face west with 0 um free
          floorplan: FAIL
    2 of 2 turned floorplans fail as expected

Each turned copy wrote its pending rows under ``tpsmon_compact_floorplan_orientation`` and ``tpsmon_compact_floorplan_channels``. Utilization, core edges and keep-outs passed on both, since the footprint of a turned RAM does not change.

.. list-table::
   :header-rows: 1

   * - Input
     - The check before (commit 551d8a8)
     - The check on the level's settings
   * - released placed DEF
     - PASS, 55.3% against 53% +- 3
     - PASS, 55.3% against 53% +- 3 for the level, statement of work 53%
   * - compact placed DEF
     - FAIL, 70.5% against 53% +- 3, window RAM at N
     - PASS, 70.5% against 67.6% +- 3.8 for the level, statement of work 53%
   * - compact, window RAM at R180
     - not run
     - FAIL, orientation and pin edge
   * - compact, delay RAM 1 at R270
     - not run
     - FAIL, orientation and pin edge

Every other line of the released report (pads, scan chains, routing layers, keep-out, free depth before each pin edge) is as before. The utilization check, which shares the measurement, gave the same report on the released floorplan DEF (53.1%) as before.

The check also failed on the compact DEF read with the release's settings alone (70.5% against 53% +- 3, the window RAM at R0), on the released DEF read with the compact settings (55.3% against 67.6% +- 3.8, the window RAM at R90 and 68.8 um from the north core edge), on a ``macro_places`` entry with an unknown core edge (the check could not run), and on a copy of ``flow/settings.tcl`` without its hook for the level's settings (the level's own variables undefined).

Not run
-------

No routed layout was built, so the check was not run with ``--routed`` on a routed DEF of any level, nor in ``make checks`` or ``make checks_eco1``. The ``--routed`` branch was run on the compact placed DEF only, where it reported 70.5% beside both figures without judging it. CI does not yet call ``make compact_check_floorplan`` after ``make compact_detail_place``, and neither CI nor ``make checks`` runs the turned copies.
