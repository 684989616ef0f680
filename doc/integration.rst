Integration
===========

The TPS monitor is a 3,352 um square die in IHP SG13G2 with a ring of 71 pads. The tuner's ADC drives the 21 pads of the west edge, the demodulator takes the 21 outputs of the east edge, and the host connects to the north edge through the core clock, the reset, the SPI slave, wake_n and the two test pins. The south edge carries only core supplies. Every pad, its bond pad centre and the cell behind it are listed in the pinout (Pinout), and the ports and registers are given in the interface manual (Interface). Release 1.2 is the same part on a die of 3,050 um square (Compact die (release 1.2)).

Supplies and power-up
---------------------

.. list-table::
   :header-rows: 1

   * - Supply
     - Pads
     - Nominal
     - Timed at
   * - VDD, VSS (core)
     - 6 and 6: three of each on the south edge, one of each on the west, east and north edges
     - 1.2 V
     - 1.08 V (slow) and 1.32 V (fast)
   * - IOVDD, IOVSS (I/O ring)
     - 4 and 4: two of each on the east edge, one of each on the west and north edges
     - 3.3 V
     - 3.0 V (slow) and 3.6 V (fast)

Every supply pad must be connected, because the static IR drop was measured with all twelve core pads feeding the core ring. The sign-off figures are 0.37% on VDD and 0.50% on VSS for release 1.0.2 (run 144) and 0.33% and 0.48% for release 1.1.1 (run 145), against a limit of 1.6% at acquisition power, and the IR maps of those runs show where the drop lies. The east edge has two I/O supply pairs because its 21 outputs switch 10 pF each.

The project specifies no order between VDD and IOVDD, and none was checked. rst_n must be held low until both supplies are stable and clk_sys runs. Every flip-flop is cleared asynchronously, so the assertion needs no clock, but the release passes through synchronizers that need two clock edges of each domain.

Reset
-----

rst_n is low-active and asserts at once in every domain. It must be held low for at least 20 ns (Specification, Clock and reset control), which covers the reset pins' minimum pulse through the pad and the reset trees with a margin of about four.

.. list-table::
   :header-rows: 1

   * - Domain
     - Reset
     - Released after rst_n rises
   * - clk_sys, always-on branch
     - rst_sys_n
     - at the second clk_sys edge, within 29.1 ns
   * - clk_sys datapath
     - rst_dp_n
     - one clk_sys edge after rst_sys_n, within 38.8 ns
   * - adc_clk
     - rst_adc_n
     - at the second adc_clk edge, within 328 ns, and only while adc_clk runs
   * - spi_sclk
     - rst_n directly, and spi_cs_n high for the frame logic
     - at once

The first SPI frame may start 100 ns after rst_n rises (Interface, SPI frames). With the tuner off, the adc_clk domain stays in reset and the demod outputs stay low, while the rest of the chip works. The soft reset (CONTROL.SOFT_RESET) holds only the datapath and is set and cleared by SPI writes. In test mode the synchronizers are bypassed and rst_n drives every flip-flop directly. test_mode must change only while rst_n is low, because the reset multiplexers are built of ordinary gates.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pad
     - Source
     - Frequency
   * - clk_sys
     - north, middle of the edge
     - the board
     - 103 MHz (9.7087 ns)
   * - adc_clk
     - west, middle of the edge
     - the tuner's ADC
     - 64/7 MHz (109.375 ns)
   * - spi_sclk
     - north
     - the SPI master, only inside frames
     - 10 MHz at most
   * - demod_clk
     - east, middle of the edge
     - adc_clk, forwarded through the core without a register
     - as adc_clk

The three input clocks are asynchronous to each other. Setup uncertainty is 3% of each period and hold uncertainty 50 ps. clk_sys may stop only while the chip is idle and no SPI frame is in progress, because every register access crosses into clk_sys. Samples that arrive while it is stopped are not handed over, and when it starts again the latest one can be handed over twice, so SAMPLE_COUNT may count it twice. adc_clk skew at the pass-through registers is held to 0.8 ns, and the measured skew stands in the record of the latest whole sign-off run. In shift mode all three clocks run at 25 MHz.

Board loads
-----------

The constraints take 10 pF on demod_clk, demod_i, demod_q and wake_n, 8 pF on spi_miso, and an sg13g2_buf_4 as the driver of every input. The outputs are sg13g2_IOPadOut16mA cells, whose Liberty limit is 2.1 pF at the slow corner but whose delay tables reach 15 pF, so the sign-off configuration holds their pad pins to the tables. spi_miso is an sg13g2_IOPadTriOut16mA, whose tables end at 10 pF. Its load is 8 pF on the board and on the tester in scan shift, so that the pad's own 0.25 pF keeps the total inside the tables (Specification, Board loads). In scan shift the other outputs are timed at a 10 pF tester load. spi_miso carries no scan chain. A heavier load on any output than these is not covered by the timing.

Port timing
-----------

The external budgets are those of the functional constraints. The slacks below are the flat chip's worst over every bit of the group, timed by ``make handoff`` on the layout of release 1.0.2 (commit 6015831) with the parasitics of run 144, from constraints without the board's driving cell (as the timing models are made). The rst_n and wake_n rows come from ``make path_report`` under the functional constraints, with the driver, on the same layout. The sign-off's own port figures, with the driver, stand in runs/144.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the chip
     - Setup or recovery slack, slow
     - Hold or removal slack, fast
   * - adc_i, adc_q
     - adc_clk
     - changes between 2 ns and 50 ns after the rising edge
     - 52.21 ns
     - 2.63 ns
   * - demod_i, demod_q
     - demod_clk at its pad
     - 45 ns of setup and 0 ns of hold at the demodulator
     - 57.40 ns
     - 0.35 ns
   * - spi_mosi, spi_cs_n
     - spi_sclk
     - changes between 0 ns and 40 ns after the rising edge
     - 52.50 ns
     - 0.26 ns
   * - spi_miso
     - spi_sclk
     - 40 ns of setup and 0 ns of hold at the master
     - 50.02 ns
     - 1.40 ns
   * - rst_n
     - none
     - reaches every reset pin within 9.7 ns, clock latency not counted
     - 7.81 ns
     - not timed
   * - wake_n
     - none
     - settles within 9.7 ns of its clk_sys edge, clock latency not counted
     - 3.72 ns
     - not timed

The demod outputs launch on adc_clk and are timed against demod_clk at its own pad, so the demodulator sees data and clock from one edge of the chip. The smallest margins at the ports are the removal slack of spi_cs_n (0.26 ns), whose falling edge ends the reset of the SPI frame logic, and the hold slack of the demod outputs (0.35 ns), both at the fast corner. The rise of spi_cs_n at the end of a frame clears the frame logic through its clear arcs, which the timer times only with ``sta_preset_clear_arcs_enabled`` set. The project check preset_clear times it at every corner: its worst hold is 0.93 ns at fast on release 1.0.2 (Project checks, preset_clear). In shift mode every scan input and output has a quarter of the 40 ns period outside the chip.

Pass-through
------------

A sample taken from adc_i and adc_q at a rising edge of adc_clk is launched on demod_i and demod_q at the next rising edge, so the demodulator samples it two adc_clk periods after the west pads did (the limit is four). demod_clk follows adc_clk through the clock tree. Its delay from the adc_clk pad to the demod_clk pad at 10 pF is 6.10 ns at slow, 3.56 ns at typical and 2.34 ns at fast in the timing models of run 121. An adc_clk that stops holds the last sample on the outputs.

wake_n
------

wake_n is low-active and comes from a register in the always-on branch of clk_sys, through one inverter to its pad, so it changes once per event and cannot glitch. It is high during and after reset. It goes low at the first wake event, which is a confirmed change of a TPS field that WAKE_MASK leaves unmasked (EVENTS[4]), and stays low until the host writes WAKE_CTRL with bit 0 set. An event in the same clk_sys cycle as that write wins, and wake_n stays low. The level is asynchronous to the host, which must synchronize it.

Release 1.1 can also wake the host when tracking loses lock, if the host sets CONTROL[6] WAKE_ON_LOSS (Interface, Loss of lock). EVENTS[6] shows that a loss came since the last read of EVENTS. Both a loss and a field change set EVENTS[4], so EVENTS alone cannot show whether a field also changed in that time: on EVENTS[4] the host compares TPS_FIELDS0 to TPS_FIELDS2 with its own copy.

Revisions
---------

Release 1.0.1 and release 1.1 have the same die, pads, pinout, port timing and hand-off LEF, so one board serves both. Software tells them apart by CHIP_ID, which reads 0x5450 on release 1.0.1 and 0x5451 on release 1.1, and it should read CHIP_ID before it sets CONTROL[6]. Software written for release 1.0.1 must write the reserved bits of CONTROL as 0, or it turns WAKE_ON_LOSS on in release 1.1. On release 1.0.1 that bit and EVENTS[6] are reserved and read 0, so a driver written for release 1.1 runs on the older part without the lock-lost event. ``make handoff`` builds the views of all three parts (Hand-off views).

Releases 1.0.2 and 1.1.1 repair three defects of releases 1.0.1 and 1.1 (Interface, Revisions) and are drop-ins for them, with the same die, pads, bond pads, pinout, port timing, registers and CHIP_ID, so software cannot tell a repaired part from the one it repairs by its registers.

Release 1.2 is a drop-in for release 1.1.1 on a smaller die. It has release 1.1.1's function, register map and CHIP_ID 0x5451, so software cannot tell the two apart and need not.

Compact die (release 1.2)
-------------------------

Release 1.2 (level tpsmon_compact) keeps release 1.1's 71 pads in the same order on every edge, with the same I/O cells and directions. The supply pads, the board loads, the port budgets of the functional constraints, the register map and CHIP_ID 0x5451 are those of release 1.1. ``make handoff`` holds its pinout and abstract to release 1.1's by edge, position, cell and direction (Comparison of the parts).

The die is 3,050 um square (9.30 mm2) against 3,352 um (11.24 mm2), so a package cavity and die attach area sized for release 1.1 are 151 um too large on each side. Every bond pad centre still lies 105 um inside the die edge, but the pads stand closer together. The east edge has the tightest pitch, 88 um, which leaves 18 um between its 70 um bond pads against 29 um on release 1.1. The pinout gives the pitch of each edge and every bond pad centre (Pinout, Compact die (release 1.2)). On a die centred where release 1.1's was, every bond pad lies 151 to 212 um nearer the die centre, the middle pads of each edge least and the corner pads most, as the comparison of the parts reports (run 140). A bond wire from a finger placed for release 1.1 can therefore be up to 212 um longer. The cavity, the bond finger pitch and the wire lengths must be checked against the package's rules before a package of release 1.1 is reused.

The timing models, netlists, SPEF and SDC of release 1.2 come from its own layout, so a board flow must use them and not those of release 1.1. Its port slacks below were timed by ``make handoff`` as for Port timing, on the compact layout of commit e5196c8 with the parasitics of its partial sign-off run (run 140). rst_n and wake_n were not timed with ``make path_report`` on this layout.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup or recovery slack, slow, releases 1.0.1 and 1.1
     - Release 1.2
     - Hold or removal slack, fast, releases 1.0.1 and 1.1
     - Release 1.2
   * - adc_i, adc_q
     - 52.64 ns
     - 52.03 ns
     - 2.67 ns
     - 2.70 ns
   * - demod_i, demod_q
     - 56.58 ns
     - 56.60 ns
     - 0.32 ns
     - 0.28 ns
   * - spi_mosi, spi_cs_n
     - 53.62 ns
     - 54.06 ns
     - 0.18 ns
     - 0.23 ns
   * - spi_miso
     - 50.03 ns
     - 50.50 ns
     - 1.37 ns
     - 1.42 ns

The scan chains of release 1.2 are stitched on its own placement. They start and end at the same pads, but hold their flip-flops in another order, so shift patterns of release 1.1 do not fit it.

SPI
---

The SPI slave works in mode 0, most significant bit first, at up to 10 MHz. A frame is a command byte (read bit and 7-bit address) and 16 data bits, and a read frame carries one dummy byte while the core answers. The frame format, the pin timing and the gap between frames are given in the interface manual (Interface, SPI frames). spi_miso is driven from the first rising edge of a frame until spi_cs_n rises and is in high impedance otherwise.

Scan and test mode
------------------

Every flip-flop is on one of 20 scan chains, which start at the adc_i and adc_q pads and end at the demod_i and demod_q pads of the same bit. Shift patterns of one release do not fit the other, because the chain from adc_i[6] differs in length.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Flip-flops
   * - adc_i[0] to demod_i[0]
     - adc_clk
     - 43
   * - adc_i[1] to demod_i[1]
     - spi_sclk
     - 58
   * - the other 18 pairs
     - clk_sys
     - 404 or 405 each, 7,283 together. In release 1.1 the chain from adc_i[6] to demod_i[6] holds 407, with control[6] and events[6] of the register file in places 248 and 258, and the 18 hold 7,285 together.

For shifting, test_mode and scan_en are held high, rst_n high and spi_cs_n low, because spi_cs_n high clears the SPI frame logic even in test mode. All three clocks run at 25 MHz and demod_clk keeps forwarding adc_clk. test_mode bypasses the reset synchronizers and puts the chain ends on the demod pads through a multiplexer in front of each pad. scan_en opens every clock gate. The RAMs are not on the chains and are tested by the BIST. The project shifts a pattern through every chain on the routed netlist (Project checks, scan_shift), but it generates no test patterns, and capture is not tested.

Memory BIST
-----------

The twelve RAMs are tested by a March C- run through their BIST ports (Specification, Memory BIST). The host runs it as follows:

1. Put the chip in idle, with CONTROL.RUN at 0 or 3 and CONTROL.SOFT_RESET at 0. A start in any other state is dropped.
2. Write BIST_CTRL with bit 0 set. STATUS[1:0] reads 3 and BIST_STATUS[0] (busy) is set while the test runs.
3. Wait for the test to end, about 10,250 clk_sys cycles (100 us), or poll BIST_STATUS until busy is clear and done (bit 1) is set.
4. Read BIST_STATUS[2] (pass) and BIST_FAIL, whose bits 0 to 11 stand for fft 0 to 7, correlator delay 0 and 1, the correlator window and the pilot RAM.

During the test every register can be read and written. RUN and SOFT_RESET take effect when it ends, and the chip is then idle and follows RUN again. The test covers stuck-at, transition and address decoder faults and coupling between words, not coupling between the bits of one word.

Hand-off views
--------------

``make handoff`` writes the views of the three parts, each from its routed chip as it stands and the sign-off parasitics that ``make signoff`` links beside it. Those of release 1.0.1 go into ``build/handoff`` from ``build/tpsmon``, and those of release 1.1 into ``build/handoff_eco1`` from the ECO level's ``build/tpsmon_eco1``, with the ECO level's sign-off configuration for the pads' Liberty and its pinout in ``build/handoff_eco1/pinout.rst``. Those of release 1.2 go into ``build/handoff_compact`` from ``build/tpsmon_compact``, with the compact level's sign-off configuration and its settings (``FLOW_LEVEL_SETTINGS``), which give the die that the abstract and the pinout are checked against, and its pinout in ``build/handoff_compact/pinout.rst``. Each part is read back as below, and the parts are then compared (Comparison of the parts). It does not rebuild the layout, so ``make gds``, ``make compact_gds`` and ``make signoff`` come first. ``make handoff_part`` builds the views of one part, the release's unless the variables below name another. A single view can be made by its path, for example ``make build/handoff/tpsmon_chip.lef``. Every rule hashes its inputs as the flow does and fails when an input or an output is missing or empty. ``HANDOFF_BUILD`` sets the routed chip (by default ``BUILD``, which is ``build/tpsmon``), ``HANDOFF_OUT`` the output folder, ``HANDOFF_SPEF`` the parasitics (with ``{corner}`` standing for slow, typ and fast), ``HANDOFF_CONFIG`` the sign-off configuration, ``HANDOFF_PINOUT`` the pinout file and ``LAYOUT_COMMIT`` the commit that the pinout names (``ECO1_LAYOUT_COMMIT`` for release 1.1 and ``COMPACT_LAYOUT_COMMIT`` for release 1.2, the same by default). The views of release 1.0.1 described here were made from the clean checkout of release 1.0.1 (commit aea1a3f) after its make signoff, with ``make handoff`` (run 121). The bad inputs of the checks below were made from a test run of ``make handoff`` on the layout of release 1.0 (commit 9eb648a).

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Written by
   * - GDS with seal ring and fill, as the sign-off read it
     - ``tpsmon_chip.gds``
     - ``make gds`` (the GDS merge in KLayout), copied and compared byte for byte
   * - LEF abstract: the die outline, the 51 signal bond pads as pins on TopMetal2, the 20 supply bond pads as ports of VDD, VSS, IOVDD and IOVSS, obstructions on Metal1 to TopMetal2
     - ``tpsmon_chip.lef``
     - the layout tool's abstract writer (``write_abstract_lef -bloat_occupied_layers``), then ``flow/handoff_lef.py``, which opens the bond pads in the TopMetal2 obstruction
   * - Liberty timing model at slow, typical and fast, func mode
     - ``tpsmon_chip_slow_1p08V_125C.lib``, ``tpsmon_chip_typ_1p20V_25C.lib``, ``tpsmon_chip_fast_1p32V_m40C.lib``
     - the layout tool's timer (``write_timing_model``), one session a corner with only that corner's libraries and parasitics, then ``flow/handoff_models.py``, which sets the supplies and the asynchronous arcs (Timing models)
   * - logical netlist, without fill, decap, I/O filler, corner and bond pad cells
     - ``tpsmon_chip.v``
     - the layout tool (``write_verilog -remove_cells``)
   * - physical netlist, every cell of the layout
     - ``tpsmon_chip_physical.v``
     - the final stage of the flow, copied
   * - SPEF at the max, nom and min RC of the slow, typical and fast corners
     - ``tpsmon_chip_slow_1p08V_125C.spef`` and the two others
     - the sign-off's extraction, copied. The three files differ only in their C_UNIT, which scales every capacitance by 1.12, 1 and 0.88. Resistance is the same in all three.
   * - SDC of each mode with propagated clocks
     - ``tpsmon_chip_func.sdc``, ``tpsmon_chip_shift.sdc``
     - the layout tool's timer (``write_sdc``) after reading the constraints as the flow does after the clock tree
   * - pad table
     - the pinout (Pinout)
     - ``flow/pinout.py`` (``make pinout``, also run by ``make handoff``)

Timing models
~~~~~~~~~~~~~

Each model is written in a session of its own from the flat chip with that corner's libraries and sign-off parasitics, under the functional constraints less the board's driving cell. The timer characterizes every input against each clock whose registers it reaches and every output from each clock that launches it, and writes the model without derates, so a board flow applies its own. Its constraints are written beside the model as ``liberty_<corner>.sdc``.

The functional constraints bound rst_n and wake_n with set_max_delay -ignore_clock_latency, which a Liberty model cannot hold, because the clock latency lies inside its arcs. The model constraints therefore drop these four lines and time both ports against their clocks. rst_n gets an input delay of 0 against each input clock (clk_sys, adc_clk and spi_sclk), with false paths from each of these clocks through rst_n to the other two, so that a release is timed only against the clock of the registers that take it. wake_n gets an output delay of 0 against clk_sys, the clock of its register. ``flow/handoff_liberty.tcl`` stops if the functional constraints bound the two ports in any other way, or if another exception on them is left after reading.

The timer writes every check arc as setup or hold. The model session therefore also lists the check at the end of every path from each input, and where every path of an input against a clock ends on an asynchronous pin, ``flow/handoff_models.py`` turns that input's setup and hold arcs against that clock into recovery and removal arcs. This holds for rst_n against all three clocks and for spi_cs_n against spi_sclk, whose every path in func mode ends on the reset pins of the SPI frame logic. An input that meets both kinds of check against one clock stops the script. The resulting arcs mean the following:

* rst_n has recovery_rising and removal_rising arcs against clk_sys, adc_clk and spi_sclk, measured from the clock's edge at its pad. They tell the board when a release is taken at that edge. A board need not meet them, because clk_sys and adc_clk release through two-stage synchronizers, and a release next to the first spi_sclk edge of a frame executes or drops the frame as a whole (Specification, SPI slave, register file and mode control).
* spi_cs_n has recovery_rising and removal_rising arcs against spi_sclk for its falling edge, which ends the reset of the frame logic.
* wake_n has rising_edge arcs from clk_sys, which hold the clock tree, the register and the pad, as a function of the load.
* scan_en and test_mode have no arcs, because the functional constraints hold them at 0.

The slacks below come from ``make handoff`` on the layout of release 1.0.1 (commit aea1a3f, run 121). The model and the flat chip give the same figures at every corner. The rst_n figures are for a release exactly at a rising edge at the clock's pad. The negative removal slacks against clk_sys and adc_clk mean that a release less than about 1.2 ns after a clk_sys edge, or 0.1 ns after an adc_clk edge, at the pad can be taken at that edge or the next, which the synchronizer resolves. The wake_n figures take an output delay of 0 against clk_sys, so the delay from clk_sys at its pad to wake_n at 10 pF is 8.35 ns at slow and 3.45 ns at fast at the latest (the period less the setup uncertainty and the slack).

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Check
     - Slow
     - Typical
     - Fast
   * - rst_n
     - clk_sys
     - recovery, removal
     - 10.12 ns, -1.18 ns
     - 9.85 ns, -0.74 ns
     - 9.68 ns, -0.49 ns
   * - rst_n
     - adc_clk
     - recovery, removal
     - 105.81 ns, -0.10 ns
     - 105.92 ns, -0.09 ns
     - 105.97 ns, -0.07 ns
   * - rst_n
     - spi_sclk
     - recovery, removal
     - 96.00 ns, 0.60 ns
     - 96.37 ns, 0.36 ns
     - 96.57 ns, 0.24 ns
   * - spi_cs_n
     - spi_sclk
     - recovery, removal, within the SPI input budget
     - 55.10 ns, 0.63 ns
     - 55.82 ns, 0.35 ns
     - 56.23 ns, 0.18 ns
   * - wake_n
     - clk_sys
     - output setup, output hold
     - 1.07 ns, 7.18 ns
     - 4.33 ns, 4.18 ns
     - 5.97 ns, 2.73 ns

The timer also gives each output the pad pin's own Liberty limits, a max_capacitance of 2.1 pF at slow (4.2 pF at typical, 6.5 pF at fast) and the library's default max_transition of 1.2 ns, below the board loads that the pads' delay tables cover (Board loads), so a board flow would have reported every output. ``flow/handoff_models.py`` sets each output's max_capacitance to the last load of its own tables less the pad pin's capacitance, 15 pF on the sg13g2_IOPadOut16mA outputs and 9.75 pF on spi_miso, and drops the transition limit, which the kit's pad pins do not carry. The check compares every output's limit with the load that the functional constraints give it and fails on a model whose spi_miso limit is left at 2.2 pF.

The timer gives every supply the core voltage of the corner. ``flow/handoff_models.py`` takes the supplies from the routed chip instead. Each supply net of the DEF is followed to the supply pins of the I/O cells that it joins, and those pins' voltage names are looked up in the kit's I/O Liberty of the corner, the file that the sign-off configuration names for it. The script stops if one net joins pins of two voltages. It then writes each net's voltage into the model's voltage_map, and gives every signal pin the related_power_pin and related_ground_pin of the pad pin behind it, which are IOVDD and IOVSS for all 51. The model's pg_pin names are the chip's supply nets, each with a voltage_name of the same name.

.. list-table::
   :header-rows: 1

   * - pg_pin
     - Supply pads
     - Slow
     - Typical
     - Fast
   * - VDD
     - 6
     - 1.08 V
     - 1.2 V
     - 1.32 V
   * - VSS
     - 6
     - 0 V
     - 0 V
     - 0 V
   * - IOVDD
     - 4
     - 3.0 V
     - 3.3 V
     - 3.6 V
   * - IOVSS
     - 4
     - 0 V
     - 0 V
     - 0 V

Read-back checks
~~~~~~~~~~~~~~~~

Each view is read back by ``make handoff`` itself. The rows below come from its run on the layout of release 1.0.1 (commit aea1a3f, run 121).

.. list-table::
   :header-rows: 1

   * - View
     - Read back
     - Result
   * - LEF
     - in the layout tool: outline, pin layers and sizes, obstructions, no TopMetal2 obstruction over a bond pad
     - 3,352 by 3,352 um, 51 signal pins of one 70 um square each on TopMetal2, 20 supply pad shapes, obstructions on all seven metals
   * - logical netlist and SDC
     - linked in the layout tool, both modes' constraints read on it
     - 58,568 cells, 28 inputs, 23 outputs, no warning
   * - both netlists
     - ports counted and compared with the abstract's signal pins, cells counted by type
     - 51 ports each, equal to the pins. The physical netlist has 286,651 cells, of which 228,083 are physical-only and the other 58,568 are those of the logical netlist.
   * - Liberty timing
     - in sta, one corner at a time, on a board netlist of one chip instance with every port of the logical netlist, under the model constraints. For each port and each clock that captures its paths, the worst setup and hold slack and the check that gave it (setup, recovery, output setup and so on) are compared with the flat chip's.
     - 94 of 94 port slacks agree at each corner, rst_n and wake_n among them
   * - Liberty ports
     - every port of the logical netlist is a pin of the model and has at least one arc, unless the model constraints hold it constant
     - 51 of 51 ports, 49 with arcs, scan_en and test_mode held at 0 without arcs
   * - Liberty supplies
     - every supply pad's net is a pg_pin, every pg_pin's voltage_name is in the voltage_map at the voltage of the kit's I/O Liberty, its pg_type matches the DEF, and every signal pin is related to the supplies of its pad
     - VDD, VSS, IOVDD and IOVSS on 6, 6, 4 and 4 pads, at the voltages above at each corner
   * - SPEF
     - read in each corner's model session
     - only the 51 nets between the bond pads and their I/O cells have no parasitics
   * - GDS
     - compared with the sign-off's GDS
     - identical

The views of release 1.2 were read back the same way in run 140, with the compact level's settings: an abstract of 3,050 by 3,050 um with 51 signal pins and 20 supply pad shapes on TopMetal2, 59,303 cells in the logical netlist and 183,075 in the physical one (123,772 physical-only), 94 of 94 port slacks agreeing with the flat chip at each corner, the supplies and voltages of the table above, and a GDS identical to the layout's.

A model slack agrees when it is at most 0.05 ns more optimistic and at most 0.15 ns more pessimistic than the flat chip's, with the same check. The model is pessimistic by up to 0.14 ns on the demod outputs, because it cannot remove the pessimism of the clock path that the launch registers and demod_clk share. Each check was seen to fail once on a bad input: the slow model checked as the fast one (86 of 86 port slacks apart), the parasitics of the routed stage before the ECO (rejected for nets without their pins), the abstract before its bond pads were opened (71 pads covered), the physical netlist given as the logical one, a functional SDC with a port that the netlist lacks, an empty GDS, and a copy of the specification's pad table with test_mode and scan_en swapped (one disagreement in the pinout).

The checks and stops of this section were seen to fail on bad inputs made from the test run's files, most of them copies of its slow model:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - the slow model given as the fast one
     - FAIL, 0 of 94 port slacks agree, and IOVDD at 3 V and VDD at 1.08 V against the kit's 3.6 V and 1.32 V
   * - IOVDD at the old 1.08 V in the voltage_map
     - FAIL, IOVDD at 1.08 V in the model and 3 V in the kit's I/O Liberty
   * - the model as the timer wrote it, before ``flow/handoff_models.py``
     - FAIL on IOVDD and on the supplies of all 51 pins
   * - rst_n's recovery arc against clk_sys removed
     - FAIL, 93 of 94 port slacks agree, rst_n against clk_sys has no setup side in the model
   * - every arc of rst_n removed
     - FAIL, rst_n against its three clocks in the flat chip's slacks only, and rst_n without an arc and not held constant
   * - rst_n's arcs left as setup and hold
     - FAIL, 88 of 94 agree, the six slacks of rst_n equal but from setup and hold against recovery and removal
   * - IOVSS's voltage_name changed to one outside the voltage_map
     - FAIL, voltage_name not in the voltage_map
   * - the IOVSS pg_pin removed
     - FAIL, a supply of 4 pads is no pg_pin, and 51 pins related to a missing pg_pin
   * - adc_clk related to VDD
     - FAIL, adc_clk related to VDD where its pad is on IOVDD
   * - functional constraints with a second bound on wake_n
     - the model session stops on the exception left on wake_n
   * - a check list in which rst_n meets a setup check of clk_sys besides its recovery
     - ``flow/handoff_models.py`` stops on rst_n against clk_sys

Comparison of the parts
~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` ends with ``make handoff_compare``, which compares the abstracts and pinouts of the parts (``flow/handoff_compare.py``). Releases 1.0.1 and 1.1 serve one board, so release 1.1 is compared with release 1.0.1 strictly, into ``build/handoff_eco1/compare.txt``. Release 1.2 is compared with release 1.1 on another die, into ``build/handoff_compact/compare.txt``. Both comparisons run, and the target fails if either fails.

In the strict comparison the abstracts must be equal statement by statement, comments aside: the outline, every pin with its direction, use, antenna figures and shapes, and the obstructions. The pinouts must be equal in the edge, position, cell, bond pad centre and direction of all 71 pads, and neither may disagree with the specification. The connection column names cells inside the chip, which the ECO may change, so a difference there is listed as a note and does not fail the comparison.

The ECO layout of run 123 (the ECO scripts of commit 9596390) was handed off at commit 9779311 with parasitics extracted by sign-off's parasitics check alone. Both parts were read back as above, with the same figures but for the cells (58,589 in the revised logical netlist, 286,667 in its physical one), and the comparison found them equal:

.. code-block:: text

    LEF: build/handoff/tpsmon_chip.lef and build/handoff_eco1/tpsmon_chip.lef, 55 pins, obstructions and 882 statements compared
    pinout: doc/pinout.rst and build/handoff_eco1/pinout.rst, 71 pads by edge, position, cell, bond pad centre and direction
    note: pad clk_sys connects to CLK of 7,285 flip-flops, A_BIST_CLK of 12 RAMs, A_CLK of 12 RAMs in release 1.1, to CLK of 7,283 flip-flops, A_BIST_CLK of 12 RAMs, A_CLK of 12 RAMs in release 1.0.1
    note: pad scan_en connects to SCE of 7,386 flip-flops, SCE of 1,274 clock gates in release 1.1, to SCE of 7,384 flip-flops, SCE of 1,274 clock gates in release 1.0.1
    parts: the two parts have the same LEF and pinout

The comparison failed on each of these copies of the revised part's files:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - the LEF with wake_n's bond pad moved 10 um east
     - FAIL, pin wake_n differs in its RECT
   * - the LEF with spi_miso given as INOUT
     - FAIL, pin spi_miso differs in its DIRECTION
   * - the pinout with test_mode and scan_en swapped
     - FAIL, both pads differ in position
   * - the pinout with a disagreement with the specification
     - FAIL, the pinout of release 1.1 disagrees with the specification in 1 place

On another die the pinouts must be equal in the edge, position, cell and direction of all 71 pads, and neither may disagree with the specification. The abstracts must have the same header, the same macro statements but SIZE, the same obstruction layers, and the same pins with the same direction, use, antenna figures, layers and shape sizes. The die size, the outline, the pin positions and the bond pad centres are reported and do not fail the comparison. The connection column is listed as notes, as above. Release 1.2 passed it on the views of run 140, with 44 notes on connections, because its scan chains run in another order:

.. code-block:: text

    LEF: build/handoff_eco1/tpsmon_chip.lef and build/handoff_compact/tpsmon_chip.lef, 55 pins by direction, use, antenna figures, layers and shape sizes, the header, the macro's statements but SIZE, and the obstructions' layers compared
    pinout: build/handoff_eco1/pinout.rst and build/handoff_compact/pinout.rst, 71 pads by edge, position, cell and direction
    report: LEF outline: 3352 by 3352 um in release 1.1, 3050 by 3050 um in release 1.2
    report: LEF pin shapes: 55 of 55 pins lie elsewhere in release 1.2
    report: die: 3,352 um square in release 1.1, 3,050 um square in release 1.2
    report: bond pads, west: 25 and 25 pads, centres 105 and 105 um inside the die edge, 107.0 and 95.0 um apart
    report: bond pads, east: 27 and 27 pads, centres 105 and 105 um inside the die edge, 99.0 and 88.0 um apart
    report: bond pads, north: 13 and 13 pads, centres 105 and 105 um inside the die edge, 199.0 and 177.0 um apart
    report: bond pads, south: 6 and 6 pads, centres 105 and 105 um inside the die edge, 398.0 and 355.0 um apart
    report: bond pad centres: 71 of 71 differ
    report: bond pad shift with the dies centred on each other: 151.0 to 212.1 um
    parts: the two parts have the same pads, in the same order on each edge, with the same cells and directions, on dies of 3,352 and 3,050 um

``make handoff_compare_bad_inputs`` (``tests/handoff_compare_bad_inputs.py``) runs the comparison on copies of release 1.2's views with one fault each. It passes only where each copy fails the comparison on its own fault and on nothing else, where release 1.2 as built passes, and where release 1.2 as built fails the strict comparison. In run 140 every copy failed as follows:

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - the pinout with adc_i[9] and adc_i[8] swapped
     - FAIL, adc_i[8] at position 3 and adc_i[9] at position 4 against 4 and 3
   * - the pinout with an sg13g2_IOPadOut4mA cell on demod_q[9]
     - FAIL, demod_q[9] differs in its cell
   * - the pinout with wake_n as an input
     - FAIL, wake_n differs in its direction
   * - the pinout with test_mode on the south edge
     - FAIL, test_mode differs in its edge
   * - the LEF with spi_miso given as INOUT
     - FAIL, pin spi_miso differs in its DIRECTION
   * - the LEF with wake_n's bond pad 10 um narrower
     - FAIL, pin wake_n has a shape of 60 by 70 um against 70 by 70 um
   * - release 1.2 as built, in the strict comparison
     - FAIL, 128 differences, every pin's RECT and every bond pad centre among them

Estimated, unchecked and not signed off
---------------------------------------

* Release 1.0.2 is signed off at commit 6015831 (run 144), and every project check passed on its layout. ``make handoff`` on that layout built every view and read it back, and the timing models agree with the flat chip on 94 of 94 port slacks at each corner. Port timing gives its figures. The tables of Timing models and Read-back checks below are of the layout of release 1.0.1 (run 121), whose pads, constraints and port budgets release 1.0.2 keeps.
* Release 1.1.1 is signed off at commit d73f13b (run 145), and every project check passed on its layout. ``make handoff_part`` on that layout built every view and read it back, with 94 of 94 model slacks in agreement at each corner, and its LEF and pinout equal those of release 1.0.2 (runs/145_handoff_compare.txt).
* Releases 1.0.1 (commit aea1a3f) and 1.1 (commit 12738ee) were signed off (runs 119, 120, 132 and 133) and keep the three defects that releases 1.0.2 and 1.1.1 repair (Revisions).
* Release 1.2 (level tpsmon_compact) is not signed off. Its views (run 140) come from the compact layout of commit e5196c8 and the parasitics of a sign-off run of its eleven layout and timing checks alone, which passed. Function, power, static IR drop, DRC and LVS of the compact die have not been checked by sign-off, and its views must be made again from the layout that its whole sign-off passes.
* demod_clk lies 13 um from the middle of the east edge of release 1.2, beyond the 10 um of the released floorplan (Floorplan, Die and pad ring). The compact floorplan states the 13 um, and its pinout holds the clock pads to one pad pitch, as the floorplan check does.
* The models cannot hold the functional bounds of rst_n and wake_n, which ignore clock latency. They time both ports against their clocks at the pads instead (Timing models), and the flat figures of Port timing govern them.
* Only func mode has timing models. scan_en and test_mode have no arcs, and shift mode is covered by the SDC and the flat timing of the sign-off.
* The models hold no derate, no power or current data, no input or output voltage levels of the pads and no noise data. A board flow applies its own derates, and the models agree with the flat chip only with the 5% derates of the functional constraints applied.
* The SPEF has no parasitics on the 51 short nets from each bond pad to its I/O cell, because they are drawn as special wires.
* The BIST passes on the routed netlist with the kit's behavioural RAM models, so its memory behaviour is an estimate.
* No supply order at power-up, no ESD or latch-up figure and no package were checked.
* The specification's pad table stands for the previous part's pinout, which the chip keeps. The previous part's own documents are not in the project, so the pinout is compared only with the specification.
