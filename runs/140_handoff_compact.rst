140 Hand-off views of the compact part
======================================

``make handoff`` now builds the views of release 1.2 (level tpsmon_compact) beside those of releases 1.0.1 and 1.1 and compares it with release 1.1 on another die. It ran at commit 1ca92ea with ``LAYOUT_COMMIT=aea1a3f ECO1_LAYOUT_COMMIT=3fe6d4a COMPACT_LAYOUT_COMMIT=e5196c8``, from empty output folders, in 103 s with exit 0, one tool run at a time, each on one thread (the layout tool's default). Its inputs were the signed-off layouts of both releases (final DEF sha256 13a5766cf4b9 and 53d451056ef8, parasitics of run 129) and the compact layout of run 136 (final DEF 2cb710a1d0fa) with the parasitics of its sign-off run of eleven layout and timing checks. The stage hashes of the compact build equal those that the scripts of commit e5196c8 give, so the pinout names that commit. The compact DEF, GDS and netlist had the same sha256 before and after the run. The regenerated doc/pinout.rst equals the committed page.

Each corner's timing model is written in a run of its own: ``flow/handoff_liberty.tcl`` is run once per corner by its own make rule, and each log shows the four Liberty files of that corner alone (standard cells, both RAMs and the I/O cells) and that corner's SPEF. The read-back runs sta once per corner as well. With several corners loaded the fast model would take the slow delays and hide hold misses, so the rules stay as they are.

Pinout of the compact die
-------------------------

The first pinout of the compact part disagreed with its own check::

    pinout: 71 pads (west 25, east 27, north 13, south 6), disagreements with the specification: 1
      demod_clk lies -13.0 um from the middle of the east edge, more than 10 um

The 10 um is the released floorplan's figure (Floorplan, Die and pad ring). The compact floorplan places the pads of each row at one pitch and gives no figure of its own, and the floorplan check holds both dies to one pad pitch. ``flow/pinout.py`` therefore takes ``--clock-offset pitch`` for the compact part, and the released parts keep 10 um. The compact pinout then agrees with the specification's order, the flow settings and every port direction, with adc_clk at -10.0 um, demod_clk at -13.0 um and clk_sys at -6.0 um.

doc/pinout.rst gained the section Compact die (release 1.2), with the die, the pitch of each edge and every bond pad centre. The generator stops if a compact pad has another edge, position or cell than the release's. It was seen to stop once, on a copy of the compact DEF with the bond pads of adc_i[8] and adc_i[9] exchanged::

    build/handoff/bad_inputs/compact_adc_i_8_9_swapped.def: 71 bond pads, and these differ from the release in edge, position or cell: adc_i[8], adc_i[9]

Read-back
---------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
     - Release 1.2
   * - abstract
     - 3,352 by 3,352 um, 51 signal pins, 20 supply pad shapes
     - 3,050 by 3,050 um, 51 signal pins, 20 supply pad shapes
   * - TopMetal2 obstruction rectangles around the bond pads
     - 249
     - 257
   * - logical netlist
     - 58,589 cells, 28 inputs, 23 outputs
     - 59,303 cells, 28 inputs, 23 outputs
   * - physical netlist
     - 286,667 cells, 228,078 physical-only
     - 183,075 cells, 123,772 physical-only
   * - timing models against the flat chip
     - 94 of 94 port slacks agree at each corner
     - 94 of 94 port slacks agree at each corner
   * - supplies of the models
     - VDD, VSS, IOVDD, IOVSS on 6, 6, 4 and 4 pads at the kit's voltages
     - the same
   * - SPEF
     - only the 51 bond pad nets without parasitics
     - the same

Release 1.0.1 read back with the figures of run 121.

Comparison of the parts
-----------------------

The strict comparison of releases 1.0.1 and 1.1 is unchanged and passed as in run 130. The comparison of release 1.2 with release 1.1 on another die passed, with 44 notes on connections behind the pads, because the compact scan chains run in another order (runs/140_handoff_compare.txt)::

    report: LEF outline: 3352 by 3352 um in release 1.1, 3050 by 3050 um in release 1.2
    report: LEF pin shapes: 55 of 55 pins lie elsewhere in release 1.2
    report: die: 3,352 um square in release 1.1, 3,050 um square in release 1.2
    report: bond pads, east: 27 and 27 pads, centres 105 and 105 um inside the die edge, 99.0 and 88.0 um apart
    report: bond pad centres: 71 of 71 differ
    report: bond pad shift with the dies centred on each other: 151.0 to 212.1 um
    parts: the two parts have the same pads, in the same order on each edge, with the same cells and directions, on dies of 3,352 and 3,050 um

``make handoff_compare_bad_inputs`` then ended with exit 0. Each copy of the compact views failed the comparison on its own fault alone, and the compact part as built failed the strict comparison::

    pass  compact part as built passes
          FAIL pad adc_i[8]: position 4 in release 1.1, 3 in release 1.2
          FAIL pad adc_i[9]: position 3 in release 1.1, 4 in release 1.2
    pass  adc_i_8_9_swapped fails the other-die comparison
          FAIL pad demod_q[9]: cell sg13g2_IOPadOut16mA in release 1.1, sg13g2_IOPadOut4mA in release 1.2
    pass  demod_q_9_4ma_cell fails the other-die comparison
          FAIL pad wake_n: direction output in release 1.1, input in release 1.2
    pass  wake_n_input fails the other-die comparison
          FAIL pad test_mode: edge north in release 1.1, south in release 1.2
    pass  test_mode_on_south fails the other-die comparison
          FAIL LEF pin spi_miso differs: 'DIRECTION OUTPUT ;' against 'DIRECTION INOUT ;'
    pass  spi_miso_inout fails the other-die comparison
          FAIL LEF pin wake_n differs: 'RECT of 70 by 70' against 'RECT of 60 by 70'
    pass  wake_n_pad_narrowed fails the other-die comparison
          parts: 128 differences in the LEF or the pinout
    pass  compact_part_same_die fails the same-die comparison
    7 of 7 bad inputs fail as expected, compact part as built passes

The test script itself failed, as it should, when it was pointed at the compact views as the reference (the die and centre reports were missing, and the strict comparison passed), and when its inputs were missing.

Not checked
-----------

Release 1.2 is not signed off. Its parasitics come from a sign-off run of the eleven layout and timing checks, and function, power, static IR drop, DRC and LVS of the compact die have not run, so its views must be made again from the layout that its whole sign-off passes. The timing of rst_n and wake_n with ``make path_report`` was not run on the compact layout. No package was checked for either die.
