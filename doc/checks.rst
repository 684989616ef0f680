Project checks
==============

Sign-off judges timing, the layout, the power grid and static IR drop, DRC and LVS, the testbench on the RTL and the netlists, coverage, mutants and equivalence. The targets that it does not measure are held by short scripts of the project under ``checks/``, one script a check, each run by a make target of its own (``make check_NAME``). ``make checks`` runs them all in turn and goes on past a failed one. ``make signoff`` runs it after the sign-off command, on the same layout and with the parasitics that the command extracted, so the latest figures of every check stand in the record of the closing sign-off run of release 1.0.1 (run 119).

Each check writes ``build/checks/NAME.txt``, which names its inputs, gives its figures and ends with ``NAME: PASS`` or ``NAME: FAIL``, and the check exits non-zero on a failure. A check that runs a simulator or the timer keeps its scripts, testbenches and logs in ``build/checks/NAME/``. A check that cannot run fails with the reason. A missing input, a tool that ends with an error, a report line that the check cannot read and a time-out are never taken as a pass.

A failed item also writes a row under its key into ``build/checks/pending.txt``, in the form of the pending list (a key without a colon, two spaces, the reason with its figure), for example ``power_tracking_ratio  71.0% of acquisition, limit 65%``. A check that cannot run writes its row under its own name. Each run of a check replaces the rows whose keys begin with the check's name, so the file holds the latest state of every check, and ``make checks`` prints it at the end. A few items of the floorplan check fail it without a row, as its section says.

.. list-table::
   :header-rows: 1

   * - Run by
     - Checks
     - On
   * - ``make checks``, inside ``make signoff``
     - floorplan, power, scan_shift, reset_x, adc_skew, utilization, tm2, bist_netlist, clock_slew, preset_clear, layers, equivalence_routed
     - the checkpoints of ``make gds``
   * - ``make checks_eco1``, inside ``make signoff``
     - the same
     - the ECO level's routed chip and patched sources (Checks of the ECO level)
   * - CI (``make test``)
     - floorplan and equivalence, the layer check's test layouts, the unit tests and the bench runs beyond sign-off
     - the flow through detailed placement, the RTL
   * - ``make reports``
     - power_report, ir_maps, bist_report
     - the routed chip after ``make signoff``

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Measures
     - Limit
     - Reads
   * - floorplan
     - ``check_floorplan``
     - utilization, macro keep-outs, orientation and channels, pad edges, scan chains, top signal layer
     - 53% utilization, the planned macro orientation and pad edges, chains on one clock, clk_sys chains within 10%, signals up to Metal5
     - placed DEF, flow settings, pad table
   * - power
     - ``check_power``
     - standard-cell power of the three workloads, gated flip-flops, RAM enables
     - idle at most 15% and tracking at most 65% of acquisition, at least 90% gated, no RAM enabled in idle and no correlator RAM in tracking
     - netlist, parasitics, bench
   * - scan_shift
     - ``check_scan_shift``
     - a random pattern through every scan chain
     - every bit arrives after the chain's latency
     - routed netlist
   * - reset_x
     - ``check_reset_x``
     - unknown control outputs and clock-gate enables after the shortest reset
     - none
     - RTL, routed netlist
   * - adc_skew
     - ``check_adc_skew``
     - adc_clk skew at three corners, adc_clk registers of the pass-through
     - 0.8 ns, four sample clocks
     - routed netlist, parasitics of each corner
   * - utilization
     - ``check_utilization``
     - starting utilization of the core
     - 53%
     - floorplan DEF
   * - tm2
     - ``check_tm2``
     - TopMetal2 spacing of wide lines (TM2.bR)
     - 5 um beside a line wider than 5 um over a parallel run of more than 50 um
     - final GDS
   * - bist_netlist
     - ``check_bist_netlist``
     - the bench run ``+test=bist`` on the routed netlist
     - BENCH PASS
     - routed netlist, bench
   * - clock_slew
     - ``check_clock_slew``
     - slew at every pin of the clock network, where a constraint limits it
     - the constraint's own
     - constraints, routed netlist, parasitics of each corner
   * - preset_clear
     - ``check_preset_clear``
     - setup and hold at three corners with the clear and preset arcs timed, and the paths from spi_cs_n through a clear pin to a data pin
     - no negative slack, at least one such path at each corner
     - functional constraints, routed netlist, parasitics of each corner
   * - layers
     - ``check_layers``
     - layers of signal wires, vias and port pins, VDD and VSS straps over the rows
     - signals on Metal1 to Metal5, straps on Metal5, TopMetal1 and TopMetal2 over every row
     - routed DEF
   * - equivalence, equivalence_routed
     - ``equivalence``, ``equivalence_routed``
     - the placed or the routed netlist against the RTL
     - a proof
     - netlist, RTL of design.json (of CHECK_DESIGN for equivalence_routed)

The limits are the specification's, except for those that the checks set themselves:

.. list-table::
   :header-rows: 1

   * - Check
     - Own limit
     - Reason
   * - floorplan, utilization
     - 3 points either way of the planned 53%
     - covers the buffers and resizing of placement and a change of FFT_BUTTERFLIES, while a core sized for another cell area fails
   * - floorplan
     - free core two keep-outs plus 20 um deep in front of every RAM pin edge
     - leaves at least 20 um of rows for the read registers between the keep-outs
   * - floorplan
     - adc_clk and demod_clk pads within one pad pitch of the middle of their edges
     - the floorplan places them within 10 um of the middle (Floorplan, Die and pad ring)
   * - layers
     - gaps between straps of one net of 75.6 um on Metal5 and 151.2 um on TopMetal1 and TopMetal2
     - twice the planned pitch (Floorplan, Power grid), so that no cell lies farther than one pitch from a strap of each net

Inputs
------

The checks read the build outputs through make variables, which can be set on the command line (``make check_power POWER_NETLIST=build/tpsmon/synth.v``).

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Used by
   * - PLACED_DEF
     - newest ``build/tpsmon/*place*.def``
     - floorplan
   * - FLOORPLAN_DEF
     - ``build/tpsmon/1_floorplan.def``
     - utilization
   * - FINAL_NETLIST
     - ``build/tpsmon/final.v``
     - scan_shift, reset_x, adc_skew, bist_netlist, clock_slew, preset_clear
   * - FINAL_DEF
     - ``build/tpsmon/final.def``
     - layers
   * - FINAL_GDS
     - ``build/tpsmon/final.gds``
     - tm2
   * - FINAL_SPEF
     - ``build/tpsmon/final.spef``, or one file a corner where the name holds ``{corner}`` (slow, typ, fast)
     - adc_skew, clock_slew, preset_clear
   * - CONSTRAINTS_DIR
     - ``constraints``
     - clock_slew, preset_clear (``func.sdc`` only)
   * - POWER_NETLIST
     - FINAL_NETLIST
     - power
   * - POWER_SPEF
     - FINAL_SPEF when POWER_NETLIST is the routed netlist, otherwise none
     - power
   * - FOUR_STATE_SIM
     - the simulator command of the tool settings under ``tools/``
     - reset_x
   * - CHECK_DESIGN
     - ``design.json``
     - power, reset_x, bist_netlist and equivalence_routed, for the RTL and the bench
   * - CHECKS_OUT, PENDING_PREFIX
     - ``build/checks``, none
     - every check, for its report, working files and pending rows, and a prefix on its pending keys

The equivalence jobs take their netlists from variables of their own (Tools, Equivalence). ``make signoff`` links the three parasitics files of the sign-off run beside the netlist as ``final_slow.spef``, ``final_typ.spef`` and ``final_fast.spef``, and runs the checks with FINAL_SPEF set to ``final_{corner}.spef`` and POWER_SPEF to the typical file.

Gate-level simulations take the standard cells from the typical Liberty, read as behavioural models and generated into ``build/checks/models``. The clock gates sg13g2_slgcp_1 and sg13g2_lgcp_1 come from hand-written models in ``checks/cells``, because the Liberty leaves their latch function out. The pads are directional stand-ins from the same folder, because the PDK's pad models have inout pad pins. The RAMs are the PDK's behavioural models, which behave as the project's RAM model (BIST fault run) does without a fault plusarg.

floorplan
---------

The floorplan check reads a placed DEF and the LEF views of the PDK with its own parser, sources the flow settings in tclsh and reads the pad order table of the specification (Specification, Pads, pass-through and clock control). The settings are read as the layout scripts read them: ``flow/settings.tcl``, which sources the settings of a level with a floorplan of its own after its own lines where FLOW_LEVEL_SETTINGS names them. make passes FLOW_LEVEL_SETTINGS on to the check (``--level-settings``), and the check fails where a variable of the level's file is still undefined afterwards. Without PLACED_DEF the check takes the newest placed checkpoint in the ``build_dir`` of those settings. CI runs it on the release's DEF of detailed placement, and ``make checks`` on the newest placed checkpoint of the build. It takes a few seconds.

Level settings
~~~~~~~~~~~~~~

The starting utilization, the macro places and orientations, and the keep-out are settings of the level. Releases 1.0.1 and 1.1 set only the keep-out, since their settings must stay as they are, and the check then holds them to the statement of work's 53% and to the release's macro plan.

.. list-table::
   :header-rows: 1

   * - Setting
     - Meaning
     - Releases 1.0.1 and 1.1 (``flow/settings.tcl``)
     - Release 1.2 (``flow/compact/settings.tcl``)
   * - ``start_utilization``, ``start_utilization_tolerance``
     - planned utilization of the placed core and the points either way
     - not set: the statement of work's 53%, 3 points either way
     - 67.7%, 3.8 points either way
   * - ``macro_places``
     - one entry a group of macros: instance pattern (Tcl ``string match`` on the DEF name), master, count, orientations, the core edges that each macro lies on
     - not set: the correlator's three RAMs (``corr_pattern``) at R90 on the west edge, the eight FFT RAMs (``fft_pattern``) at R90 or R270, the pilot RAM at R0 on the north edge
     - the two delay RAMs at R90 on the west edge, the window RAM at R0 on the north and west edges, the eight FFT RAMs at R90 or R270, the pilot RAM at R0 on the north edge
   * - ``macro_halo``
     - keep-out around every macro, which must be positive
     - 10 um
     - 10 um, the release's

``make compact_check_floorplan`` runs the check on the compact level (tpsmon_compact) with ``FLOW_LEVEL_SETTINGS=flow/compact/settings.tcl``, on ``build/tpsmon_compact/6_detail_place.def`` (COMPACT_PLACED_DEF), into ``build/checks_compact`` (COMPACT_CHECKS_OUT) and with pending keys that begin with ``tpsmon_compact_``. It is meant to follow ``make compact_detail_place``.

Utilization
~~~~~~~~~~~

Utilization is the area of the standard cells (fill and decap cells left out) and the macros over the core, which is the bounding box of the rows. The report gives the level's planned figure and the statement of work's 53% side by side, and judges the level by its own figure. The compact die departs from 53% by design (Floorplan, Compact die (release 1.2), and Design review, C1), so a check against 53% would fail its placement (70.5% in run 139), and a check against its own figure alone would hide the departure. On the released core the macros take about 2.95 mm2 of 6.98 mm2, so 3 points correspond to about 0.21 mm2 of standard cells, roughly a quarter of them. The compact level keeps that area of standard cells as its tolerance, which is 3.8 points of its 5.474 mm2 core. A routed DEF (``FLOORPLAN_ARGS=--routed``) has its utilization reported beside both figures and not judged.

Macros, pads, chains and layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every macro must belong to exactly one group of the level's macro plan, and each group must hold its count. Every macro must lie inside the core, in one of its group's orientations, and on each core edge that its group names, with no more than the keep-out between them. The report gives orientations by OpenROAD's names (R0, R90, R180 and R270 for the DEF's N, W, S and E). Every macro must keep the keep-out free of rows and cells, unless a halo or placement blockage in the DEF covers it. The pin edge of every RAM, found from the signal pins of its LEF, must face free core at least two keep-outs plus 20 um deep.

Every pad of the pad order table must be placed on its edge, and the table must agree with the plan (adc_* west, demod_* east, clocks, reset, SPI, wake_n and test pins north, only supply pads south). A signal pad is matched to its port through its net, a supply pad by its name. adc_clk and demod_clk must lie within one pad pitch of the middle of their edges. The compact level keeps the release's pad table.

Every flip-flop must be a scan flip-flop. The chains are traced from the adc_i and adc_q pads through SCD pins, buffers, inverters and the multiplexers whose select comes from test_mode, to the demod_i and demod_q pads. Every scan flip-flop must be on a chain, each chain on one clock, with falling-edge flip-flops only ahead of rising-edge ones. There must be one adc_clk chain and one spi_sclk chain, and the longest clk_sys chain may be at most 10% longer than the shortest. No chain may end on the first stage of a synchronizer, which is recognised by its name (stage1 in sync_2ff). The top signal layer, set in the flow settings (a variable named like ``max_routing_layer``) or by ``set_routing_layers -signal`` in a flow script or a script beside the level's settings, must be Metal5.

Its pending keys are floorplan_placed, floorplan_utilization, floorplan_macros, floorplan_keepout, floorplan_orientation, floorplan_places, floorplan_channels, floorplan_pads, floorplan_clock_pads, floorplan_scan_flops, floorplan_scan_chains, floorplan_scan_balance and floorplan_layers. A pad count per edge that differs from the table, and a table entry on another edge than the plan's, fail the check without a row.

Runs on bad inputs
~~~~~~~~~~~~~~~~~~

``python3 tests/floorplan_turned_ram.py`` writes two copies of the compact level's placed DEF, each with one RAM turned in place (the window RAM at R180, delay RAM 1 at R270), into ``build/tests/floorplan_turned_ram``. It runs ``make compact_check_floorplan`` on each and passes only when the check fails on that RAM's orientation and pin edge while utilization, core edges and keep-outs pass. Both copies failed the check in that way, and the compact level's own placed DEF passed it (run 139). The check also failed on the compact DEF read with the release's settings alone (70.5% against 53% +- 3, the window RAM at R0), on the released DEF read with the compact settings (55.3% against 67.6% +- 3.8, the window RAM at R90 and 68.8 um from the north core edge), on a macro_places entry with an unknown core edge, and on release settings that do not read the level's file. Neither CI nor ``make checks`` runs the turned copies.

The check does not judge placement legality, congestion, the exact coordinates of a macro or the order of the pads along an edge. The FFT strips of the two buffers are one group, so the check does not tell buffer A from buffer B. With ``FLOORPLAN_ARGS=--routed`` it reads a routed DEF and reports utilization there without judging it (Checks of the ECO level).

power
-----

The bench is built in Verilator around the netlist with a harness of its own (``checks/saif_main.cpp``) that records SAIF between two times. Each workload (``+test=acquisition``, ``+test=tracking``, ``+test=idle``) runs twice. The first run finds the window from the FIGURE lines window_start_ns and window_end_ns, and the second records the activity of exactly that window. The three workloads run side by side. The bench drives clk_sys with a 50% duty, and the check fails where clk_sys is high for less than 45% or more than 55% of a window, because the state times of the activity would then be wrong. The timer reads the typical Liberty of the cells, RAMs and pads, the functional constraints, the parasitics where given and each activity file, and reports power. Standard-cell power is the sum of the sequential, combinational and clock groups, so the RAMs and pads are left out. Idle must stay at or below 15% of acquisition and tracking at or below 65%.

A flip-flop counts as gated when the path from its clock pin back to the clock port passes a clock-gate cell, which the check traces through the netlist. At least 90% of the flip-flops must be gated. A RAM counts as enabled in a workload when its A_MEN or A_BIST_MEN net is high at any time in the window. No RAM may be enabled in idle, and none of the three correlator RAMs (instances whose path contains corr) in tracking. An enable net without activity in the file fails the check.

The windows, activity files and power log stay in ``build/checks/power``, where the power report takes them up. Its pending keys are power_tracking_ratio, power_idle_ratio, power_gated_flops, power_ram_idle, power_ram_tracking and power_bench_WORKLOAD for a workload run that fails on the netlist. It failed on the synthesized netlist at 69.5% of acquisition in tracking (the run record Tracking power against acquisition), and its clock-duty rule failed on the scaled activity file of run 113 (run 113).

Without parasitics the figures rest on pin loads alone. Glitches are not counted, because the simulation has no delays. The RAMs are not measured, since their power comes from their Liberty only. No estimate from RTL activity is made. Before layout the synthesized netlist serves instead (``make check_power POWER_NETLIST=build/tpsmon/synth.v``), without parasitics. The bench is that of CHECK_DESIGN, and it runs in the folder of that file, which holds the test cases that it reads.

scan_shift
----------

The chains are traced from the netlist as in the floorplan check, and a testbench is generated that holds scan_en and test_mode high and rst_n inactive, runs the three clocks together at 40 ns, and shifts a random pattern into every chain at once. spi_cs_n is held low, because spi_cs_n high resets the SPI frame logic even in test mode. Each chain output is compared in every cycle after the chain's latency, which follows from the number of flip-flops and their clock edges. The simulation runs in Icarus Verilog. The check fails when a flip-flop is on no chain, a chain loses its pattern, or the run ends without a count for every chain. Its pending keys are scan_shift_trace and scan_shift_chains. The check fails on a routed netlist with the SCD pin of one flip-flop tied low, where the trace of that chain stops, and on one with the SCE pin of one flip-flop tied low, where the simulation loses the pattern of that chain (Bad inputs, run 135).

Capture, the clock gates' functional enables and the RAMs are not tested.

reset_x
-------

The four-state simulator (FOUR_STATE_SIM) runs a testbench of the check (``checks/reset_x_tb.sv``) twice, on the RTL and on the final netlist. The RTL run also reads a model of the kit multiplexer that the reset bypass instantiates (``tests/models/sg13g2_mux2_1.v``). Every register starts unknown. With clk_sys and adc_clk running, rst_n is held low for 20 ns, the specification's minimum. From the end of that pulse, wake_n, demod_i and demod_q must be 0 or 1 at every clk_sys edge for 2 us, spi_miso must be high impedance outside a frame and 0 or 1 inside a read frame, and the enable of every clock gate must be 0 or 1 at each rising edge of its clock. The clock-gate models report that when the macro RESET_X_WATCH is defined. spi_cs_n starts unknown and then rises, since in simulation only that edge clears the SPI frame logic.

Errors and assertion failures before the reset has acted are reported but not counted, because the RTL's assertions see the unknown start. One after it fails the check. The check also fails when a run ends without its summary line, when no clock-gate enable was seen, and when FOUR_STATE_SIM is empty. Its pending keys are reset_x_rtl and reset_x_netlist for unknown values, and reset_x_rtl_errors and reset_x_netlist_errors for errors. The check fails on a routed netlist whose wake_n register has its reset pin tied high, with wake_n unknown at every output check of the netlist run (Bad inputs, run 135). The testbench then also ends with an error, so both netlist keys are written. No bad RTL has been run.

Soft reset and the reset of one domain alone are covered by the bench, not here. The RTL run takes the files of CHECK_DESIGN.

adc_skew
--------

For each corner (slow, typical, fast) the timer reads that corner's Liberty, the final netlist, the parasitics and the functional constraints with propagated clocks, and reports the latency of adc_clk at every register clock pin. The rise skew, the largest latency less the smallest, must be at most 0.8 ns at every corner. The corners run side by side. Where one parasitics file serves every corner, the report says so.

The pass-through latency is the number of adc_clk registers between each adc pad and the demod pad of the same bit, counted from the netlist structure through combinational cells and the functional input of the scan-out multiplexers. A sample reaches the demodulator that many sample clocks after its capture, and the count must be at most four. A bit with no such path of at most four registers fails.

Its pending keys are adc_skew and adc_skew_latency. The skew limit fails on slow parasitics in which one adc_clk leaf net has 500 times its extracted resistance (Bad inputs, run 135). The latency count has not been seen to fail. Falling-edge latency and the skew of adc_clk against the other clocks are not measured.

utilization
-----------

The target is the starting utilization, so the check reads the floorplan DEF, which holds the synthesized cells before scan, buffering and repair, and holds it to the level's planned figure, measured and reported as in the floorplan check: 53% with 3 points either way on releases 1.0.1 and 1.1 (53.1%), and on the compact level, with ``--level-settings flow/compact/settings.tcl``, 67.7% with 3.8 points either way (67.7%, 752,248 um2 of standard cells), each beside the statement of work's 53%. The final layout is fuller, because scan flip-flops, the clock trees and hold repair come later, and that figure is reported by sign-off's placement check. A master without a LEF view fails the check.

Its pending keys are utilization_start, and utilization_macros for a macro outside the core, with the number of such macros. utilization_macros replaced the key macros_start, which did not begin with the check's name, so that a later run of the check left that row in the pending list (run 135). The check fails on a floorplan DEF with every standard cell placed twice, and on one with the pilot RAM above the core, whose row a run on the good DEF then removes (Bad inputs, run 135).

tm2
---

KLayout reads the final GDS and merges every shape on TopMetal2 (134/0 in the PDK's layer table), power straps and rings included. Lines wider than 5 um are those that survive an opening by 2.5 um, so straps of exactly 5 um are not wide. Every place where such a line lies closer than 5 um to another TopMetal2 shape over a projected run of more than 50 um is a fault (TM2.bR of the PDK's rules). A GDS with more than one top cell or without the layer fails the check. Its pending key is tm2_spacing.

The check fails on a copy of the GDS with a TopMetal2 line 10 um wide and 100 um long placed 2 um from a strap (Bad inputs, run 135). The placement report's own measurement of the rule on the grid's TopMetal2 shapes found six pairs in run 007.

Inductor areas are not excluded, since the design has none, and no other TopMetal2 rule is looked at.

bist_netlist
------------

The bench is built in Verilator around the final netlist, with the cell models above, and run with ``+test=bist``, which starts BIST twice over the SPI. The run must end with BENCH PASS and no error within 1,800 s. The check fails when the bench has no bist run. Its pending key is bist_netlist. It fails on a copy of the routed netlist in which bit 5 of the pilot RAM's read data is left open at the RAM and tied high, where both BIST runs end with BIST_FAIL reading 0x0800 (Bad inputs, run 135).

The RAMs are the PDK's behavioural models without a fault, so on the routed netlist the check sees only the passing path, and the figures of the run are estimates for the memories. The fail path is shown by the BIST fault run and by the unit test ``tests/unit/bist``. The bench is that of CHECK_DESIGN, run in the folder of that file as in the power check.

clock_slew
----------

The check reads every constraint file in CONSTRAINTS_DIR. Where one sets ``set_max_transition -clock_path``, that mode is timed at each corner on the final netlist with its parasitics and propagated clocks. The rising and falling slew at every pin of the clock network is compared with the limit of its clock. These pins are the clock pins of the flip-flops and RAMs and both sides of every buffer, inverter, clock gate and pad on the way. The pads' board pins are left out, because their slew follows the board load, which sign-off judges apart. A pin over its limit fails the check. So do a limit that the timer takes on no clock or that covers no pin, and a clock pin without a slew. Its pending key is clock_slew.

The timer itself checks a clock-path limit on no pin, because it takes a propagated clock network for data. The check therefore records each limit as the constraints set it, by clock and edge, and compares the slews itself. Counting the pins that the timer reports over a limit, as the check did before, finds the output pads' board pins at their Liberty limit and no clock pin (run 135).

No constraint file of the project sets such a limit, so the check measures nothing, passes and says so in its report. Clock slew is held by sign-off's own checks. With a copy of the constraints that sets 0.3 ns on every clock in both modes, the routed chip passes, and a netlist in which the buffer driving the clock net of largest capacitance is changed to sg13g2_buf_1 fails (Bad inputs, run 135).

preset_clear
------------

spi_cs_n high clears the SPI frame logic (bit counter, shift register, command byte, frame_valid, frame_stale and MISO enable) through asynchronous clears, and the outputs of those registers feed the D pins of the request registers that the last rising edge of a frame loads. spi_cs_n may rise 0 ns after the hold of that edge (Interface, SPI frames), so a write is taken whole only if the path from the spi_cs_n pad through the clear-to-output arcs is slower than the spi_sclk tree plus the hold time. The timer leaves clear-to-output and preset-to-output arcs untimed unless ``sta_preset_clear_arcs_enabled`` is set, and neither the constraints nor sign-off set it. This check sets it and times those paths.

For each corner (slow, typical, fast) the timer reads the Liberty of that corner alone, the final netlist, its parasitics and ``func.sdc`` from CONSTRAINTS_DIR with ``clock_tree_built`` set. Each corner has a run of its own, because with several corners loaded the fast view can get slow delays, and the three runs go side by side. The clear and preset pins are the register pins that start a set or clear arc in the Liberty (RESET_B and SET_B in the kit). The data pins are the register and RAM pins with setup and hold checks, so the removal and recovery checks of the clear pins themselves are not counted as frame paths. The check judges:

* the worst hold path of the whole chip with the arcs timed, which takes in every race through a clear or preset arc.
* the worst hold and setup path from the spi_cs_n port through any clear or preset pin to a data pin, with its endpoint and the clear pin that it passes.

A negative slack of either at any corner fails the check. So does a corner at which no path from spi_cs_n through a clear or preset pin to a data pin is found, since the check would otherwise pass on paths that it never timed. A missing input, a timer run that ends with an error or after 1,800 s, a missing section of the log, a path report that cannot be read and a worst slack that differs from its worst path fail it as unable to run. Its pending keys are preset_clear_hold and preset_clear_frame.

The setup of the whole chip with the arcs timed is reported and not judged. Its paths through clear arcs start at the assertion of a reset, which the timer takes as a clocked event: rst_n itself, bounded by the constraints to one clk_sys period, the two reset synchronizers' output registers and the soft reset's register dp_released. A chip reset asserts every reset of the chip at once, so the check leaves out its setup paths through clear arcs, and those of the soft reset into the registers that the soft reset clears itself. The soft reset's remaining paths end at the enables of clock gates in the datapath, whose registers it holds in reset, and stay in the reported figure (tb/pending, soft-reset-assertion).

.. list-table::
   :header-rows: 1

   * - Corner
     - Hold from spi_cs_n through a clear pin
     - Setup from spi_cs_n through a clear pin
     - Hold of the chip
     - Setup of the chip, not judged
   * - slow
     - 2.256 ns
     - 51.077 ns
     - 0.218 ns
     - -1.542 ns (144 endpoints, from dp_released)
   * - typical
     - 1.412 ns
     - 53.333 ns
     - 0.131 ns
     - 2.586 ns
   * - fast
     - 0.927 ns
     - 54.592 ns
     - 0.041 ns
     - 4.958 ns

The figures are those of release 1.0.2 (run 144), which meets the interface's 0 ns hold at every corner. The worst hold from spi_cs_n ends at ``u_core.u_spi_slave.command[5]$_DFFE_PP0P_/D`` through the clear of ``shift[4]`` at every corner. Release 1.1.1 gives 0.971 ns at fast, and -3.746 ns on 319 endpoints for the setup of the chip at slow (run 145). The layout of release 1.0.1 gave 0.456 ns at fast. The check fails on constraints in which spi_cs_n may rise 2 ns before the rising edge, with -1.073 ns on that path and -1.753 ns for the hold of the chip at fast on release 1.0.2 (the bad-input run of ``tests/check_faults.py``).

Only function mode is timed, because a frame ends only in functional operation and the tester holds spi_cs_n low while shifting. The frame figure is the worst over every data pin, so it can end on a register that spi_cs_n clears as well (the command byte). Paths from spi_cs_n through a clear pin to an output port (spi_miso) are counted in the hold of the whole chip only.

layers
------

The signal routing and the power grid are measured on the routed DEF, because the sign-off routing check counts ports and the chip's ports are its bond pads on TopMetal2. The check reads the DEF with its own parser, the technology LEF for the layers of every via and the PDK's LEF views for the sizes of macros and pads. Every statement of the header and of the VIAS, COMPONENTS, PINS, SPECIALNETS and NETS sections is read, and the statement count of each section is compared with its header. The other sections are passed over to their END line. A statement that cannot be read fails the check with its line number.

Every wire, patch and via of a regular net, and of a special net whose use is not POWER or GROUND, must lie on Metal1 to Metal5 and Via1 to Via4. A via counts with all its layers, so a TopVia1 fails. A port pin above Metal5 must lie inside a bond pad or pad cell that its net connects to, which is where the 51 signal ports of the chip are.

The straps of VDD and VSS on Metal5, TopMetal1 and TopMetal2 are the special wires of shape STRIPE along the preferred direction of the layer. Rings, rails and fill are left out. The standard-cell area is made of the DEF's rows less the macros. TopMetal1 straps cross the rows, so each row is taken on its own, and a strap counts for a row that it overlaps. Metal5 and TopMetal2 straps run along the rows, so at every position along them the rows there are grouped into runs of touching rows. Such a strap counts up to half the limit past its ends, since the rail carries the current on along the row, but a strap that lies over macros alone (the pilot RAM's) does not count. Within a row or run, neighbouring straps of one net may be at most the limit apart, and each end of the row or run counts twice its distance to the nearest strap, because the cells there are fed from one side. A row or run without a strap fails.

.. list-table::
   :header-rows: 1

   * - Layer
     - Planned pitch of one net
     - Gap limit
   * - Metal5
     - 37.8 um
     - 75.6 um
   * - TopMetal1
     - 75.6 um
     - 151.2 um
   * - TopMetal2
     - 75.6 um
     - 151.2 um

A regular grid with one strap left out passes at the limit, and two adjacent straps left out fail. The report has one line for the signal rule and one for each net and layer, with the number of straps over the rows and the largest gap with its place. Its pending keys are layers_signal and layers_grid.

``python3 tests/check_layers.py`` runs the check through make on six small layouts that it writes itself, and CI runs it. A regular grid passes, and each of these fails: a signal wire on TopMetal1, a port pin off its bond pad, no Metal5 straps, two adjacent TopMetal1 straps missing, and an unreadable line. With ``--routed-def FILE`` it also runs the check on a routed DEF and on a copy whose first Metal2 wire in NETS is moved to TopMetal1, which must fail with exactly one wire above Metal5. The check runs in ``make checks`` on the final DEF. CI has no routed layout and runs only the small layouts. Besides those layouts, the check failed on the routed layout of run 113, which had no Metal5 straps and gaps in its TopMetal2 straps (run 114).

Shapes inside pad and bond-pad cells are not in the DEF and are not looked at, and neither is whether a strap is joined to the rails below it.

equivalence
-----------

CI runs ``make equivalence`` after detailed placement. It proves the placed netlist, with its scan chains stitched, equal to the RTL of design.json. The signal pads are read as their logic on both sides, and the bond pads, supply pads, corners and fillers are taken off a copy of the netlist, since they carry no logic. Only a proof passes, so a job that ends without an answer within its budget of 1,500 s fails the target too. The settings and what the equivalence tool reports are given in Tools, Equivalence.

.. list-table::
   :header-rows: 1

   * - Compared
     - Left out
   * - every output port in functional mode, with scan_en and test_mode held at 0
     - scan mode with the chains, the scan-out multiplexers and the reset bypass (scan_shift covers the shift)
   * - spi_miso as a three-state output, with the enable of its pad in every state and its data wherever the enable is on
     - what the pad holds while it is off, and drivers that fight
   * - the pins of the twelve RAMs, whose outputs are taken alike on both sides
     - the RAMs' contents and their own timing
   * - the outputs from any start state, after four clock ticks that are not compared
     - the first four ticks after power-up, and every register one by one, since registers may be merged, copied or moved and a register is compared only through the outputs and RAM pins that it reaches
   * - clock gates as the enables of their flip-flops
     - glitches on clocks and resets, and the crossings between clk_sys, adc_clk and spi_sclk (sign-off's crossing check covers them)

``make equivalence_faults`` runs the job on two copies of the netlist with a fault in spi_miso's pad enable, an inverter on the enable and an enable that is also on wherever the data is 0, and fails unless the job finds each copy unequal. Neither CI nor ``make checks`` runs it. Both faults were found on the placed netlist of run 113's layout (run 113).

``make equivalence_routed`` runs the same job on the routed netlist of the sign-off (FINAL_NETLIST, by default ``build/tpsmon/final.v``) against the RTL of CHECK_DESIGN, and ``make checks`` runs it after the sign-off command, so that every ``make signoff`` proves the netlist that it signs off. It prints the equivalence tool's verdict line, which names the mode, the free registers and the constants on scan_en and test_mode, and passes only on a proof, with the netlist's name and the start of its SHA-256. Antenna diodes, which only load a net, are left out of the comparison. A copy of a routed netlist with one inverter turned into a buffer got no answer within the budget and failed the target (run 119).

Sign-off's rtl check compares the final netlist with the RTL register by register, and it leaves the next states of the butterfly's complex-multiplier registers from ``u_core.u_fft.u_transform.single.u_single.im_im_high[10]`` on to random runs. The latest count of those compare points stands in the record of run 119. No job of the project proves those registers one by one either, because the project's job leaves registers free. What it proves on the routed netlist is every output port and every RAM pin, into which those registers feed through the butterfly's results. A difference in those registers that no output or RAM pin can see is not covered, and neither is scan mode.

Bad inputs
----------

``python3 tests/check_faults.py`` writes a bad copy of one input of each of these checks under ``build/check_faults/CASE/`` and runs the check on it through its make target, with the make variable of that input pointed at the copy and CHECKS_OUT at the case's folder. The copies are made from the routed chip that ``make signoff`` leaves in ``build/tpsmon`` (netlist, floorplan DEF, GDS and the parasitics of the three corners), and the script then runs the check on those files as they are, with the same constraints copy for clock_slew and the project's own constraints for preset_clear. It asks only for the inputs of the checks whose cases it runs. The good run has a folder of its own, because a bench build there is reused while it is newer than its netlist. For utilization the good input is also run in the bad case's folder, where it must remove the bad rows from the pending list. The script fails when a check passes on its bad input, when it fails without exactly the expected pending keys or report lines or could not run, and when it fails on the good input. ``--only CASE`` runs one case. Neither CI nor ``make checks`` runs it, since it needs a routed chip.

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - Bad input
     - Expected failure
   * - scan_data_tied
     - scan_shift
     - netlist with the SCD pin of the middle flip-flop of the chain from adc_i[2] tied low
     - scan_shift_trace and scan_shift_chains, the chain stops and its flip-flops are on no chain
   * - scan_enable_low
     - scan_shift
     - netlist with the SCE pin of the middle flip-flop of the chain from adc_i[0] tied low
     - scan_shift_chains, that chain loses its pattern
   * - wake_without_reset
     - reset_x
     - netlist with the reset pin of the wake_n register tied high
     - reset_x_netlist and reset_x_netlist_errors, wake_n unknown after reset
   * - slowed_adc_leaf
     - adc_skew
     - slow parasitics with 500 times the resistance on the adc_clk leaf net of the first adc_clk register by name
     - adc_skew
   * - overfull_core
     - utilization
     - floorplan DEF with every standard cell placed twice
     - utilization_start
   * - macro_outside
     - utilization
     - floorplan DEF with the pilot RAM moved to start at the top of the core
     - utilization_macros
   * - close_topmetal2_line
     - tm2
     - GDS with a TopMetal2 line 10 um wide and 100 um long 2 um below the horizontal strap nearest the middle of the die
     - tm2_spacing
   * - ram_bit_stuck
     - bist_netlist
     - netlist with bit 5 of the pilot RAM's A_DOUT left open and its net driven by a tie-high cell
     - bist_netlist, with BIST_FAIL reading 0x0800 in the bench log
   * - weak_clock_driver
     - clock_slew
     - constraints with ``set_max_transition -clock_path 0.3`` on every clock in both modes, and a netlist whose buffer driving the clock net of largest capacitance at slow is changed to sg13g2_buf_1
     - clock_slew
   * - early_frame_end
     - preset_clear
     - functional constraints with a minimum input delay of -2.0 ns on spi_cs_n, so that a frame can end before the hold of its last rising edge
     - preset_clear_hold and preset_clear_frame, negative hold from spi_cs_n through a clear pin at typical and fast (-1.073 ns at fast on release 1.0.2)

Checks of the level of release 1.1
----------------------------------

The level ``tpsmon_eco1`` (release 1.1.1) is held to the release's limits. ``make checks_eco1`` brings the patched copy of the sources up to date (``make eco1_src``) and runs every check of ``make checks`` on the level's own layout in ``build/tpsmon_eco1``. The parasitics are those of the level's own sign-off run, which ``make signoff`` links beside the chip from ``build/signoff/tpsmon_eco1/parasitics``, and CHECK_DESIGN is the patched design description ``build/tpsmon_eco1/src/design.json``. Reports, working files and pending rows go to ``build/checks_eco1``, and every pending key there begins with ``tpsmon_eco1_`` (for example ``tpsmon_eco1_power_tracking_ratio``), so the rows of the two levels never mix. ``make signoff`` runs it after the level's sign-off command, and ``make checks_eco1 CHECK_NAMES=check_power`` runs one check alone.

.. list-table::
   :header-rows: 1

   * - Check
     - On the level of release 1.1
   * - floorplan, utilization
     - read the level's own detailed placement and floorplan, since it is laid out from synthesis with the release's floorplan
   * - power, bist_netlist
     - run the patched bench in ``build/tpsmon_eco1/src``, so that it reads the copy's test cases and expects the revised registers, CHIP_ID 0x5451 among them
   * - reset_x
     - the RTL run takes the patched RTL
   * - equivalence_routed
     - proves the level's routed netlist against the patched RTL
   * - scan_shift, adc_skew, tm2, clock_slew, preset_clear, layers
     - as on the release, on the level's files

Sign-off's bench runs from the project's root, so on this level it reads the test cases of ``tests/cases``, while these checks read those of the patched copy.

Each of these checks was seen to fail on a bad input on the ECO layout of release 1.1: equivalence_routed on its routed netlist against the release's RTL (not equivalent at spi_miso), bist_netlist with the revised bench on the release's routed netlist (CHIP_ID reads 0x5450 where 0x5451 is expected), and floorplan on its routed DEF (56.3% against 53% +- 3). The runs and their figures stand in the record of run 123.

CI applies each level's patches to a fresh copy of the released sources (steps tpsmon_src and eco1_src) and fails on a hunk that lands only with an offset or with fuzz, since each patch must fit its files exactly. The step failed on copies of ECO 1's patch with a hunk header three lines off, with one context line changed and with a removed line that the released files lack. CI then runs sign-off's lock, design, bench, mutants and coverage on the level of release 1.0.2 (step signoff_sources) and lock, design and bench on the level of release 1.1.1 (step signoff_eco1_sources), the model check of each copy (model_repair, model_eco1), each copy's unit tests of the control units, the rotator and the FFT engine, and the tests of the repair on the RTL of both levels (bench_repair_tpsmon, bench_repair_eco1). Sign-off's mutants and coverage of the level of release 1.1.1 are left out of CI, because they take about 11 minutes on four cores and would bring CI past its aim of 20 minutes. They run in every whole sign-off run of the level.

CI rebuilds the final DEFs of releases 1.0.2 and 1.1.1 at every commit (step released_layouts, ``tests/released_layouts.sh``) and compares their SHA-256 with those of the signed-off layouts in ``tests/released_layouts.sha256``, because the compact level shares the release's stage scripts. The step failed on copies with another placement density and another TopMetal2 strap pitch in the release's settings (run 137). For the compact level, whose sources are release 1.1.1's, CI adds only what differs: sign-off's lock and design on its configuration (step signoff_compact_sources), its flow through detailed placement (compact_flow), the floorplan check with its settings (compact_floorplan), the same check on two copies with a RAM turned, which must fail (compact_floorplan_turned), and sign-off's early check of its placed DEF (compact_signoff_early). Its bench, model and unit tests are release 1.1.1's and run once, in that level's steps.

Reports
-------

Three make targets write the power, IR and BIST deliverables for a routed layout into ``build/reports`` (``REPORTS_OUT``). ``make reports`` runs all three. Each writes ``NAME.txt``, a text excerpt that names its inputs and ends with ``NAME: PASS`` or ``NAME: FAIL``. Unlike the checks, they report the power and IR targets as met or missed and do not gate them, so the power check remains the gate for the power targets. The latest excerpts are committed beside the records of runs 144 and 145, for releases 1.0.2 and 1.1.1.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Writes
     - Fails on
   * - power_report
     - POWER_NETLIST, REPORT_SPEF (by default ``final_typ.spef`` beside the netlist, as ``make signoff`` links it), activity of the three workloads
     - ``power_report.txt``
     - a missing input, a workload run that fails on the netlist, a power report without the twelve RAMs or a group, an A_BIST_MEN high in a workload
   * - ir_maps
     - FINAL_DEF, REPORT_SPEF, acquisition activity, the sign-off run's IR logs (SIGNOFF_IR)
     - ``ir_maps.txt``, ``ir/ir_vdd.png``, ``ir/ir_vss.png``
     - a missing input, an analysis error, a rail without six pads, a voltage file whose worst drop differs from the analysis report
   * - bist_report
     - FINAL_NETLIST, bench
     - ``bist_report.txt``, ``bist/bist.log``
     - a bist run that fails on the netlist, a RAM without two complete marches on its BIST port

The reports were seen to fail on a missing input, when their default parasitics file was not the one that ``make signoff`` links (run 117).

power_report
~~~~~~~~~~~~

The activity is the power check's own (``build/checks/power``, or ``POWER_ACTIVITY``) when all three windows and activity files there are newer than the netlist. Otherwise the workloads are simulated into ``build/reports/power`` in the same way. Each activity file is checked against the 50% duty of clk_sys. Where clk_sys is high for another share of the window, the state times of every net (T0 and T1) are scaled by the same factor, and a corrected copy is written into ``build/reports/power`` and used from then on. Toggle counts are kept. This matters for the RAMs, whose energy depends on the state of their enables. Activity from the power check does not need the correction, because that check fails outside 45 to 55%.

The timer reads the typical Liberty of the cells, RAMs and pads, the netlist and the extracted parasitics, and reports internal, switching, leakage and total power for each workload, with the clock network, the RAMs and the pads apart. The standard-cell figure is the sum of the sequential, combinational and clock groups, as in the power check, and gives the tracking and idle ratios. The share of gated flip-flops is traced as in the power check.

For each RAM and workload the report gives the cycles in the window with A_MEN high. The SRAM power is given twice. The timer's figure weights the Liberty's state-dependent clock energy by the probabilities of A_MEN, A_WEN and A_REN taken as independent, which understates a RAM whose enables move together. The second figure counts the enabled cycles and charges each with the Liberty's write or read energy at typical, taking every enabled cycle that is not a write as a read. Both rest on the PDK's abstract RAM views at typical only, so they are estimates, as are the pad figures. Glitches are not counted.

ir_maps
~~~~~~~

OpenROAD reads the routed DEF, the typical Liberty of the cells and RAMs, the parasitics and the acquisition activity, so each instance carries its acquisition power at typical. The pads' Liberty is left out, because their output drivers draw from IOVDD. The script runs in OpenROAD rather than in the layout tool, because the layout tool's power report gave less standard-cell power than the timer of the power report on the same netlist, activity and parasitics (run 113), and the rails must carry the reported power. Each rail is fed only at its six supply pads, by one source a pad. The source is an 80 um square at the middle of the pad cell's edge that faces the core ring, and the analysis takes it to the TopMetal2 nodes of the net inside that square or, where there is none, to the nearest one. The drop of every instance node comes from the analysis' voltage file, and the maps are drawn from it (the worst drop of each 5.6 um pixel, on one colour scale for both rails, with the pads and the worst point marked). For a resistive grid with fixed sources the drop is linear in the current, so the drop at 1.25 times acquisition power is 1.25 times the measured one, and it is reported against 2% of 1.2 V.

The drop differs from the sign-off's IR check in the power on the rail, in where the rail is fed and in how the power is spread over the instances. The excerpt scales the sign-off figure to this power. The sign-off run feeds each rail from the net's pins on the bond pads, this one over the width of each pad's inner edge, which gives a lower drop. Where the sign-off run's IR logs are missing, the excerpt says that no comparison was made.

The excerpt counts the grid's shapes that reach beyond the core ring into the pad row on each edge, and names the supply pads on an edge without any. Such pads feed the core ring only through the pad ring's own rail, which lies inside the pad cells and is not part of the analysed net. Neither this analysis nor the sign-off's sees it, and both take those pads as joined to the core ring where they stand.

bist_report
~~~~~~~~~~~

The bench is built around the routed netlist as for the power check and runs ``+test=bist``, which starts BIST twice over the SPI, checks the run time of 10,246 cycles and reads BIST_FAIL. The activity of the whole run is recorded, and from it the report counts, for every RAM, the cycles with A_BIST_MEN high. Two complete marches give 20 accesses for each word (10 operations, two runs), 20,480 for a 1024x64 RAM and 5,120 for the 256x32 RAM. The excerpt gives the last lines of the bench log, the count per RAM and the March C- elements, which it takes from the reference model.

The RAMs are the PDK's behavioural models and have no fault, so the run shows only the passing path. Coupling between the bits of one word is not covered, and the simulation has no delays. The fail path is shown by the unit test ``tests/unit/bist`` and by the BIST fault run.

BIST fault run
--------------

The run ``+test=bist_fault`` is one of sign-off's twelve bench runs, in place of ``+test=bist``. It first does all that bist does: the refused starts, two clean BIST runs with the run time of 10,246 cycles, and the result that stays until the next start. It then runs one more BIST for each fault session that its plusargs name, and each must end with BIST_STATUS reading 0x0002 (done, no pass) and BIST_FAIL showing exactly the RAMs that hold the fault. A last run without a fault must pass again, so every start is also seen to clear the flags of the run before. The RAMs are numbered as in BIST_FAIL: fft 0 to 7, correlator delay 0 and 1, correlator window, pilot. The run of design.json has these sessions, with ``+seed=10``:

.. list-table::
   :header-rows: 1

   * - Session
     - Plusarg
     - RAMs with the fault
     - Bit
     - Stuck at
   * - 1, 2
     - none
     - none (the runs of bist)
     -
     -
   * - 3
     - ``+ram_fault3=fff:37:1``
     - all twelve
     - 37 (5 in the pilot RAM)
     - 1
   * - 4
     - ``+ram_fault4=fff:12:0``
     - all twelve
     - 12
     - 0
   * - 5
     - ``+ram_fault5=aaa:58:1``
     - 1, 3, 5, 7, 9, 11
     - 58 (26)
     - 1
   * - 6
     - ``+ram_fault6=ccc:3:0``
     - 2, 3, 6, 7, 10, 11
     - 3
     - 0
   * - 7
     - ``+ram_fault7=0f0:45:1``
     - 4 to 7
     - 45
     - 1
   * - 8
     - ``+ram_fault8=f00:20:0``
     - 8 to 11
     - 20
     - 0
   * - 9
     - ``+ram_fault9=seed:29:1``
     - the RAM of +seed alone (10, the correlator window)
     - 29
     - 1
   * - 10
     - none
     - none
     -
     -

Sessions 3 and 4 show the fail flag and the BIST_FAIL bit of every RAM, once with a bit stuck at 1 and once at 0. Both values are needed, because the fail flag of a collar that toggles at each mismatch (mutant 7 of run 115, on fft RAM 5) ends set after only one of them. Sessions 5 to 8 fail the RAMs whose number has bit 0, 1, 2 or 3 set, so that every RAM fails in a pattern of its own and a BIST_FAIL bit given to the wrong RAM is seen. The bench fails when the plusargs leave a RAM without a bit stuck at 0 or without one stuck at 1, when an item cannot be read, or when the sessions with faults do not follow on from session 3.

The fault lies in the project's RAM model ``tb/sram_models.v``, which defines both RAM macros with the PDK's ports around the PDK's core model ``SRAM_1P_behavioral_bm_bist``, read from the PDK's own file. Without a fault plusarg the read data is the core's, unchanged. The model counts BIST sessions at each rise of A_BIST_EN, and ``+ram_faultN=RAMS:BIT:VALUE`` sticks bit BIT of A_DOUT at VALUE from the start of session N to the start of the next, in the RAMs of the hex mask RAMS, or in RAM (+seed mod 12) alone where RAMS is ``seed``. A bit beyond the 32 bits of the pilot RAM is taken modulo 32 there. The bench reads the same plusargs for the RAMs that must fail. Each copy of the model finds its BIST_FAIL bit from its own instance path, which names the RAM in the same way in the RTL and in the netlists (``u_core.u_fft.bank[5].u_bank.u_ram.u_ram`` in the routed netlist, ``u_u_core.u_fft.bank[5].u_bank.u_ram.u_ram`` in sign-off's flattened one), and stops the run with an error where a fault is asked for and the path names no RAM. A session that ends within 1,000 clock cycles is not counted, because from a start state that no reset made the sequencer can begin a march that the first reset cuts short. The stuck bit is the core's read data with one bit replaced, so it needs no force.

signoff/tpsmon.toml names the model under both ``[[macro]]`` entries, so sign-off's bench, gate-level runs, mutants, coverage and power activity all take it, and ``tb/run_test.sh`` takes the model from there too. CI also runs bist_fault from random start states (Bench runs beyond sign-off). The project's checks under ``checks/`` read the PDK's RAM models, so bist_netlist and bist_report still run ``+test=bist``.

The run was seen to fail on benches changed by hand to expect the wrong RAMs, on the PDK's RAM models in place of the project's, on bad plusargs, and on the mutant netlist with mutant 7 (run 117, BIST fault run). Sign-off's mutant set catches mutant 7 with it (run 119). The rule on short sessions has not been exercised, because no recorded run has started such a march. Coupling between the bits of one word and faults in the address path are not modelled.

Bench runs beyond sign-off
--------------------------

The sign-off bench holds twelve runs, at most as many as sign-off takes, which together must stay within 40 seconds. Four of its runs carry checks beyond their names: the drift cases in lockloss, the locator blocks in tps, the frame begun before a reset (spi_reset_frame) in spi, and the warm start after idle (warm_after_idle) in modes. Other runs are too long for it or need a start state that sign-off gives only to its gate-level runs, and CI runs those on the RTL.

.. list-table::
   :header-rows: 1

   * - Run
     - ``make test`` and CI
     - ``make signoff``
   * - drift2k and drift8k, in ``+test=lockloss``
     - sign-off's bench, mutants and coverage (step signoff_sources)
     - the same, and the gate-level runs on the synthesized and the routed netlist from three random starts and all ones
   * - the locator blocks of the tps case, in ``+test=tps``
     - sign-off's bench, mutants and coverage (step signoff_sources)
     - the same, and the gate-level runs
   * - spi_reset_frame and warm_after_idle, in ``+test=spi`` and ``+test=modes``
     - sign-off's bench, mutants and coverage (step signoff_sources), and alone through ``tests/repair_tests.sh`` on the RTL of both levels (steps bench_repair_tpsmon and bench_repair_eco1)
     - the same, and the gate-level runs on the synthesized and the routed netlist from three random starts and all ones
   * - ``+test=stop_restart``
     - ``tests/repair_tests.sh`` on the RTL of both levels (steps bench_repair_tpsmon and bench_repair_eco1)
     - none; ``tests/repair_tests.sh -n LEVEL`` runs it on the routed netlist
   * - ``+test=lock8k``
     - ``tb/run_test.sh lock8k`` on the RTL (step bench_lock8k)
     - none, since it is not among the twelve runs, so no mutant, coverage or gate-level run includes it
   * - ``+test=bist_fault``
     - sign-off's bench, mutants and coverage (step signoff_sources)
     - the same, and the gate-level runs on the synthesized and the routed netlist from three random starts and all ones
   * - ``+test=resets`` from random starts
     - ``tb/run_test.sh -s SEED resets`` on the RTL from starts 1 to 8 and all ones (step bench_random_starts)
     - start 3 among sign-off's twelve runs, and every resets run in the gate-level runs from three random starts and all ones
   * - spi, bist_fault and lockloss from random starts
     - ``tb/run_test.sh -s SEED`` on the RTL from starts 1 to 8 and all ones (step bench_random_starts)
     - the gate-level runs from three random starts and all ones
   * - release 1.1: resets, spi, bist_fault and lockloss from random starts
     - ``tests/eco1_random_starts.sh``: the patched bench's ``build/tpsmon_eco1/src/tb/run_test.sh -s SEED`` on the patched RTL from starts 1 to 8 and all ones, four runs at a time (step bench_eco1_random_starts). A copy whose CHIP_ID read 0x5450 failed its first run, and one whose lock_loss was held at 0 failed 9 of the 36 runs, every lockloss run
     - the ECO level's gate-level runs from three random starts and all ones

lockloss drift cases
~~~~~~~~~~~~~~~~~~~~

The lockloss run also carries the timing loop under sample-clock drift (the cases drift2k at -150 ppm and drift8k at -43 ppm). Each warms up into tracking with the window a few samples early and the fine loop free, and holds a late transform with FFT_HOLD. DET_TIMING must still read TIMING_SET, because window moves are not included there, and FFT_COUNT must show that no window was skipped. The bins of the held window are compared with the model's bins of the window that its own closed timing loop gives, over a window offset of -4 to 4 samples. The chip's fine loop turns every bin by one common angle, so the comparison is the coherence of chip times model, which must peak at offset 0 and reach 0.9 there. The model places every move at least 2,000 units of 2^-16 sample away from the step that decides it, so that the rounding of the rotated bins cannot move a step to another window. A gain error that shifts the accumulator by less than that is therefore not seen. The drift cases caught two survivors of run 113, the 8K timing gain bit and buffer B's move clear (run 115).

tps locator blocks
~~~~~~~~~~~~~~~~~~

The tps run feeds the TPS case of the model through TEST_TPS. Besides blocks with one and two errors, which the decoder corrects, it holds three uncorrectable patterns of the BCH decoder. For each the decoder must report a failed block and keep the fields. Three errors at s26, s39 and s61 leave a locator of degree two without a root. Three errors at s25, s42 and s62 give a locator of degree two with one root inside the block, because the other lies among the positions that the shortening removes. Four errors at s26, s37, s49 and s63 give a locator of degree one whose root lies there too, so the search finds none. The last two test the comparison of the root count with the degree of the locator. A copy of the decoder that fails a block only when no root is found fails the tps run (run 117, lock8k margin and TPS locator blocks).

lock8k
~~~~~~

The 8K acquisition run ``+test=lock8k`` (case lock8k, 1,342,232 samples, about 145 ms of chip time) starts acquisition at line 0 and waits for tracking. EVENTS is read once at lock, where bit 3 must be set by the entry into acquisition, so that the later reads see only events in tracking. The run then waits for the first decoded TPS block, which is frame 2 because its sync word confirms that of frame 1. It checks DET_MODE, DET_INT, DET_FREQ, DET_TIMING and DET_FREQ + FINE_FREQ as the acquisition run does, TPS_FIELDS0 to TPS_FIELDS2 against the block that the model encodes, no failed block, sync loss or restart in tracking, no corrected or uncorrectable bit, and TPS sync and block valid in STATUS. STATUS is polled every 95,000 cycles (about one 8K symbol) until lock, and EVENTS every 9,500 cycles after it, so the decode comes at most one poll (about 843 lines) before the block is seen. The block must be seen at least one symbol (8,448 lines) before the last line (1,342,231), so that a late decode fails the run instead of passing on the zero samples that follow the case. An earlier, shorter case failed this rule (run 117, lock8k margin and TPS locator blocks). The latest run on the routed netlist stands in the record of run 121.

Tests of the repair
~~~~~~~~~~~~~~~~~~~

Three tests cover the repair of releases 1.0.2 and 1.1.1, and each fails on releases 1.0.1 and 1.1, on the RTL and on the routed netlist.

* spi_reset_frame lowers spi_cs_n, pulses rst_n low for 20 ns 5 ns later, and sends the rest of a write frame with its first rising edge 100, 200 or 300 ns after the release. SCRATCH must read 0 after each, and a whole write after it must be taken. A fourth frame writes CONTROL = 0x0001 the same way, and the chip must stay idle.
* stop_restart runs twelve stops of acquisition and starts again, stepping the stop one clk_sys cycle and the start five cycles through the sample period. After each start every rotated sample must leave the rotator 8 cycles after a new sample entered it, with that sample's count, rot_count must change only with rot_valid, and every sample from 20 cycles after the start must leave 8 cycles later. No pin or register shows a stale sample reliably, so it reads three flip-flops that the RTL and the flat netlist both name (the sample strobe into the rotator, the CORDIC's done and rot_count). ``tb/run_test.sh`` of each level's copy defines RTL_TAPS or NETLIST_TAPS for them. Sign-off's builds define neither, so sign-off's bench cannot take this test, and the test fails without them. It turns the chip's assertions off around its starts, because on a defective chip the rotator's assertion would end the run before its checks report.
* warm_after_idle keeps the chip idle from reset until SAMPLE_COUNT reads 34,008, then writes MODE_SET = 0, TIMING_SET = SAMPLE_COUNT + 300 and CONTROL = 0x0002. FFT_COUNT must read 0 about 33 samples before the sample of count TIMING_SET + 2047 and 1 about 23 samples after it. A window one period late would read 0 for 2,112 samples more.

Random start states
~~~~~~~~~~~~~~~~~~~

The resets test is the one run that starts without a reset. rst_n stays high with traffic on every port for about 1.5 us before the first pulse, from a start state that ``+verilator+rand+reset+2`` makes random. The reset synchronizers can start released over registers that no reset has set. The chip's assertions state invariants of states reached from a reset, so the resets test turns them off (``$assertoff`` on dut) at time 0 and on again when its first rst_n pulse ends.

The simulator takes an asynchronous reset only on its edge. From a random start, a reset synchronizer whose output starts at 0 passes no edge on, and the flip-flops of the gated branches behind it keep their start values. ``power_up`` therefore gives the reset twice from time 0, with both synchronizers released in between, and holds the assertions off until the second reset has ended. The spi test keeps adc_clk off and does not start through ``power_up``. It also gives two resets with the assertions held off, and runs adc_clk for four periods between them, because an adc_clk reset synchronizer that starts at 0 and is never clocked passes no reset on. After the second reset adc_clk stays off.

Without those measures the runs failed from several random starts (run 118, and run 113, Drift and 8K acquisition runs). Sign-off starts the RTL from a random state only in one resets run, and the netlists have no assertions.

Running a test alone
~~~~~~~~~~~~~~~~~~~~

``tb/run_test.sh TEST`` builds the bench on the RTL in ``build/bench/rtl`` and runs one test. The copy of each level's bench under ``build/tpsmon/src`` and ``build/tpsmon_eco1/src`` has a script of its own that builds in ``build/tpsmon/bench`` or ``build/tpsmon_eco1/bench`` and defines the taps of stop_restart. With ``-n NETLIST`` it builds the bench around a netlist, with the cell and pad models of the gate-level checks, in ``build/bench/netlist``. Both take the RAM model that signoff/tpsmon.toml names. With ``-s ones`` or ``-s SEED`` the run starts from all ones or from a random state, as sign-off's gate-level runs do. Arguments after TEST are passed on as plusargs (``tb/run_test.sh bist_fault +seed=5 +ram_fault3=fff:0:1 +ram_fault4=fff:0:0``), and without them the run takes those of the test's first run in design.json. ``BENCH_OUT`` names another folder. A build is skipped when the command and the content of every input are those of the last one. A run is stopped after 1,800 s on the RTL and 18,000 s on a netlist. The script exits 0 only on BENCH PASS.

Verilator inlines a task at every call and cannot split the coroutine that runs the tests, so the bench keeps large code out of tasks that are called often. The loops of the noise source have variable bounds, so that they are not unrolled at every cue, and the SPI frames are sent by one process in ``spi_master``. Unrolled, that code made the generated C++ too large to compile in reasonable time (run 113, Drift and 8K acquisition runs).

Unit tests
----------

Every ``tests/unit/NAME/run.sh`` is a step of CI (unit_NAME). Each builds its unit alone, runs it against the reference model or its own expected results, and exits non-zero on a mismatch or a failed build.

.. list-table::
   :header-rows: 1

   * - Test
     - Unit
     - Checked against
     - Bad inputs
   * - bist
     - BIST sequencer and collars with both RAM sizes
     - the model's March C- operations and run time, the expected BIST_FAIL mask
     - three copies of the PDK's RAM core with a read bit stuck, in the 1024x64 RAMs, in the pilot RAM, and in the 1024x64 RAMs so late that only the last read sees it, in every run
   * - control
     - SPI slave and register file, mode control
     - the model's register map, from the zero start and two random starts
     - eight faulty copies of mode control (run 110)
   * - fft_engine
     - FFT engine with one and two butterflies
     - the model's bins, bit-exact, in 2K and 8K, held, late, restarted and pruned transforms
     - none recorded
   * - guard_correlator
     - guard-interval correlator
     - the model's reports
     - none recorded
   * - io
     - clock and reset control, pass-through and sample handoff
     - the samples, at 13 adc_clk phases and frequency offsets, with and without crossing delays
     - none recorded
   * - mutant_proofs
     - loop_filter and bch_decoder with mutants 31 and 108
     - the unchanged modules, by formal proof
     - a bad copy of each module, in every run
   * - pilot_engine
     - pilot engine, at read latencies 4 and 7
     - the model, and the generated pilot tables against ``rtl/pilot_tables.v``
     - none recorded
   * - rotator
     - rotator
     - the model's rotated samples
     - none recorded
   * - tps_decoder
     - TPS decoder and BCH decoder
     - the model's status and fields
     - none recorded

mutant_proofs
~~~~~~~~~~~~~

Two mutants of sign-off's mutant set change no output of their module, so no bench run can catch them. Mutant 31 sets bit 10 of timing_clamped to 1 in the late compare of loop_filter.v (line 30). Whether a 21-bit value reaches 65,536 depends on bits 16 to 20 alone, so setting bit 10 never changes the late decision, and no move is shifted. Mutant 108 sticks the LOCATOR case match at 1 in the logic of degree_two in bch_decoder.v (line 109). degree_two is read only in FINISH, which follows LOCATOR through SEARCH, and s3 and cube do not change between LOCATOR and FINISH, so a degree_two loaded in every state holds the same value when it is read. Sign-off's own proof of each does not end within its limit on the whole chip, so it counts both as survivors (run 119). The unit test proves them on their module alone.

``run.sh`` copies loop_filter.v and bch_decoder.v from ``rtl/`` into ``build/mutant_proofs`` and applies each change with ``mutate.py``, which stops when the text to change is not found exactly once, so that an edit of the RTL fails the test instead of voiding the proof. Each mutated copy is compared with the unchanged module in a miter that holds reset in its first cycle, leaves every input free after it and asserts that the outputs are equal, so the proofs hold from reset, for the module alone and at its outputs only.

.. list-table::
   :header-rows: 1

   * - Task
     - Copy
     - Engine
     - Must
   * - loop_filter mutant
     - mutant 31, written as ``$signed({timing_clamped[20:11], 1'b1, timing_clamped[9:0]}) >= ONE_SAMPLE``, which keeps the signed compare of the netlist
     - ABC's pdr, run by SBY
     - prove the three outputs equal
   * - loop_filter bit16
     - the same change on bit 16
     - pdr
     - fail, since one timing update then sets timing_move and timing_delta in the copy alone
   * - bch_decoder mutant
     - mutant 108, which loads degree_two with s3 != cube ahead of the case statement in every state
     - k-induction (smtbmc and z3, depth 4)
     - prove the miter
   * - bch_decoder never_loaded
     - a copy that never loads degree_two
     - k-induction
     - fail the proof or its induction
   * - bch_decoder never_loaded_trace
     - the same copy, with a fixed block with errors at bits 0 and 2
     - abc bmc3
     - fail, with failed set in the copy alone where the unchanged decoder corrects both bits

Yosys's expose makes the registers of both bch_decoder modules ports in the proof script. The induction also asserts, and so proves, that every other register is equal and that in SEARCH and FINISH degree_two is equal in both and equal to s3 != cube, without which it fails. The decoder's own assertion that shift comes only in IDLE is removed, so shift is free in every state. Each task runs alone with two solver processes at most and a time-out of 60 s. The test passes only when both proofs pass and both bad copies fail, and a proof left undecided, a time-out or a missing tool fails it. It was seen to fail on an unsigned compare in mutant 31, on a miter without the two degree_two assertions, on RTL whose text to change was reworded, without yosys on the PATH and with a time-out of 2 s (run 115, Proofs of survivors 31 and 108).

The copies follow the changes of sign-off's mutated netlist (bit 10 of the compare's input set to 1, the load of degree_two enabled in every state), and that correspondence is not itself proved.
