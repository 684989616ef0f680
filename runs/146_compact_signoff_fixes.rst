146 Compact die, slew of the scan enable trees and global densities
===================================================================

A clean checkout of commit 96b88db failed ``make signoff`` on the compact level with four items outside the pending list: slew at slow in both modes (six pins over, worst clockgate$_344/SCE and u_core.u_fft.bank[1].u_bank.read_data[1]$_DFFE_PN0P_/SCE at 2.58 ns against 2.507 ns) and the global densities of GatPoly (GFil.g, at least 15%) and Metal2 (M2.j, at least 35%). The layout that commit 96b88db builds, made here with ``make compact_gds`` on an empty build folder, gave the same electrical failure in ``signoff run signoff/tpsmon_compact.toml --only electrical``.

Cause and change (commit b57ea11)
---------------------------------

- Slew: the failing pins hang on net756, an inv_1 of the scan enable tree that drives 0.34 pF over 840 um. The SDCs hold scan_en and test_mode constant by case analysis, and on such a net the timer gives only the driver's own slew (0.20 ns), so the ECO stage's load repair never saw it. With the case analysis lifted the ECO's own extraction read 2.16 ns, 19% under sign-off's 2.58 ns. The compact level's ECO stage now lifts the case analysis of scan_en and test_mode while it counts and repairs loads, with a slew margin of 25%: it resized 33 cells, and the worst pin reads 1.06 ns in the ECO's extraction.
- Densities: the kit's density deck (density.drc, run alone with KLayout on the GDS) read 37.28% Activ, 13.27% GatPoly and 34.07% Metal2 on the earlier GDS. The released fill had put GatPoly only into the pieces that the Activ squares left (0.003 mm2 on this die). The compact level's GDS now lays a 4.2 um GatPoly square over each 3.4 um Activ fill square, and on Metal2 fits its large squares to each piece at 0.45 um from the wires and puts 1 x 4.8 um bars into the gaps before the small squares (1.370 mm2 of Metal2 fill in place of 1.196 mm2 on the same layout).
- Both are settings of the compact level alone, so the released levels' layouts and GDS stay as signed off.

Results on the new layout (final DEF d571f24091a2)
--------------------------------------------------

::

    sign-off run 146, electrical:   PASS  electrical   19 of 19 items passed
    kit density deck on final.gds:  Activ 37.28%, GatPoly 21.06%, Metal1 37.38%, Metal2 35.94%,
                                    Metal3 49.24%, Metal4 52.44%, Metal5 53.34%, TopMetal1 38.85%,
                                    TopMetal2 34.39%; no marker

Metal2 keeps 0.94 points over its limit and GatPoly 6.06. Setup and hold after the ECO stage read +0.16 ns and +0.08 ns in the flow's own report.

The whole sign-off run
----------------------

``make signoff_run_tpsmon_compact SIGNOFF_ARGS=--record`` ran from 15:54 on this layout, in the main checkout with the change of commit b57ea11, eight threads; the released layouts' check (tests/released_layouts.sh) ran beside it for five minutes and found both released final DEFs unchanged. The run took about 96 minutes::

    SIGNOFF PASS tpsmon_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  electrical   19 of 19     PASS  drc    3 of 3 (887 bond-pad markers inside black boxes not counted)
    PASS  lvs          26 of 26     PASS  gatesim 24 of 24     PASS  mutants 2 of 2 (survivors 31 and 108)
    PASS  goals        2 of 2 (die area 9,302,500 um2, bench_fft8k_cycles 53,341)

Setup slack +0.680 ns, hold slack +0.079 ns, clock skew 0.332 ns, port skew 0.170 ns, clock slew 71 ps, static IR drop 0.51% at most. runs/signoff.csv holds the run's figures for the level. The project checks of the level (make checks_compact) were not run on this layout, and its hand-off views were not rebuilt.
