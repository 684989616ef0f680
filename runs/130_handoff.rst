130 Hand-off views of both parts
================================

After run 129, its checkout of commit 3fe6d4a ran ``make handoff`` (67 s, exit 0). It built the views of both parts, release 1.0.1 in build/handoff and release 1.1 in build/handoff_eco1, each from its own routed chip and the parasitics of its sign-off run in run 129, and read every view back ("views: abstract and logical netlist read back" for each part). The comparison ended as in run 126::

    LEF: build/handoff/tpsmon_chip.lef and build/handoff_eco1/tpsmon_chip.lef, 55 pins, obstructions and 882 statements compared
    pinout: doc/pinout.rst and build/handoff_eco1/pinout.rst, 71 pads by edge, position, cell, bond pad centre and direction
    parts: the two parts have the same LEF and pinout

Its notes give the only difference behind the pads: clk_sys reaches 7,285 flip-flops in release 1.1 against 7,283, and scan_en 7,386 against 7,384. The regenerated doc/pinout.rst differs from the committed page only in the commit that its source line names, so the committed page, which names the layout of aea1a3f that both releases share, is kept. The reports of release 1.1 (power, IR maps, BIST) were not made again; those of run 126 come from the same routed chip (final DEF sha256 53d451056ef8).
