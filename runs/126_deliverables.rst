126 Hand-off views and reports of release 1.1
=============================================

After run 124, the same clean clone of commit 8f89369 ran ``make handoff`` (68 s, exit 0). It built the views of both parts, release 1.0.1 in build/handoff and release 1.1 in build/handoff_eco1, each from its own routed chip and sign-off parasitics (release 1.1's from run 125, which was extracting them again at the time from the same layout), and read every view back ("views: abstract and logical netlist read back" for each part). The comparison of the two parts ended::

    LEF: build/handoff/tpsmon_chip.lef and build/handoff_eco1/tpsmon_chip.lef, 55 pins, obstructions and 882 statements compared
    pinout: doc/pinout.rst and build/handoff_eco1/pinout.rst, 71 pads by edge, position, cell, bond pad centre and direction
    parts: the two parts have the same LEF and pinout

Its notes give the only difference behind the pads: clk_sys reaches 7,285 flip-flops in release 1.1 against 7,283, and scan_en 7,386 against 7,384. 126_handoff_compare.txt beside this record is the comparison's own output. The generated doc/pinout.rst came out equal to the committed one but for the commit that its source line names, so the committed page, which names the layout of aea1a3f that both releases share, is kept.

The reports of release 1.1 (``make reports_eco1``) were made before runs 124 and 125, in the working tree of commit 2bfcfa2, on the same routed chip (final DEF sha256 53d451056ef8) with the parasitics that run 123 extracted from it. Their excerpts beside this record are the reports' own text files: 126_power_report.txt, 126_ir_maps.txt and 126_bist_report.txt. All three end with PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (run 121)
     - Release 1.1 (this record)
   * - standard-cell power, acquisition, tracking, idle
     - 30.69, 17.47, 1.36 mW
     - 30.69, 17.47, 1.37 mW
   * - tracking and idle against acquisition
     - 56.9%, 4.4%
     - 56.9%, 4.5%
   * - flip-flops behind clock gates
     - 97.5% of 7,384
     - 97.5% of 7,386
   * - static IR drop at acquisition power, VDD and VSS
     - 0.31%, 0.45%
     - 0.31%, 0.45%
   * - BIST on the routed netlist
     - two March C- runs on every RAM, BIST_FAIL 0
     - the same

The IR maps of release 1.1 (build/reports_eco1/ir) look as those of release 1.0.1 in doc/images, since the ECO's 21 cells draw a few microwatts, and were not committed. The power and the drop rest on the kit's typical-only abstract views of the RAMs and pads, so they are estimates, as for release 1.0.1.
