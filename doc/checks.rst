Project checks
==============

The sign-off command judges timing, the layout, the power grid and the testbench. The targets that it does not measure are held by short scripts of the project under ``checks/``, one script a check, run by make. ``make checks`` runs them all and ``make check_NAME`` runs one. Each writes ``build/checks/NAME.txt``, whose last line is ``NAME: PASS`` or ``NAME: FAIL``, and exits non-zero on a failure. A check that cannot run (a missing input, a tool error, a report line it cannot read, a time-out) fails too.

A check that fails also writes one row for each missed target into ``build/checks/pending.txt``, in the form of the pending list (a key without a colon, two spaces, the reason with its figure), for example ``power_tracking_ratio  71.0% of acquisition, limit 65%``. The rows of a check are replaced at each of its runs, so the file always holds the latest state of every check.

.. list-table::
   :header-rows: 1

   * - Check
     - Measures
     - Limit
     - Input
   * - floorplan
     - utilization, macro keep-outs, orientation and channels, pad edges, scan chains, top signal layer
     - see below
     - newest placed DEF, flow settings
   * - power
     - standard-cell power of the three workloads, gated flip-flops, RAM enables
     - idle 15% and tracking 65% of acquisition, 90% gated, no enable in idle, none to the correlator RAMs in tracking
     - netlist, bench
   * - scan_shift
     - a pattern through every scan chain
     - every bit arrives after the chain length
     - stitched netlist
   * - reset_x
     - unknown control outputs and clock-gate enables after the shortest reset
     - none
     - RTL and final netlist
   * - adc_skew
     - adc_clk skew at every corner, pass-through registers
     - 0.8 ns, four sample clocks
     - final netlist and parasitics
   * - utilization
     - starting utilization of the core
     - 53% with 3 points either way
     - floorplan DEF
   * - tm2
     - TopMetal2 spacing of wide lines (TM2.bR)
     - 5 um where a line is wider than 5 um over a parallel run of more than 50 um
     - final GDS
   * - bist_netlist
     - the bench run ``+test=bist`` on the final netlist
     - BENCH PASS
     - final netlist, bench
   * - clock_slew
     - clock-pin slew, where a constraint file limits it
     - the constraint's own
     - constraints, final netlist and parasitics
   * - layers
     - layers of signal wires, vias and port pins, VDD and VSS straps over the rows
     - signals on Metal1 to Metal5, straps on Metal5, TopMetal1 and TopMetal2, see below
     - final DEF

The limits are the specification's. Only the utilization tolerance, the channel width and the strap gaps below are the checks' own.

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
   * - FINAL_NETLIST
     - ``build/tpsmon/final.v``
     - scan_shift, reset_x, adc_skew, bist_netlist, clock_slew
   * - FINAL_DEF, FINAL_GDS
     - ``build/tpsmon/final.def``, ``build/tpsmon/final.gds``
     - utilization, tm2, layers
   * - FINAL_SPEF
     - ``build/tpsmon/final.spef``, or one file a corner where the name holds ``{corner}`` (slow, typ, fast)
     - adc_skew, clock_slew, power
   * - POWER_NETLIST
     - FINAL_NETLIST
     - power
   * - FOUR_STATE_SIM
     - from the tool settings under ``tools/``
     - reset_x

Gate-level simulations take the standard cells from the typical Liberty (read as behavioural models, generated into ``build/checks/models``), the clock gates sg13g2_slgcp_1 and sg13g2_lgcp_1 from hand-written models in ``checks/cells``, because the Liberty leaves their latch function out, the RAMs from the PDK's models, and the pads from directional stand-ins, because the PDK's pad models have inout pad pins.

floorplan
---------

The floorplan check runs in CI after placement and takes a few seconds. It reads the DEF and the LEF views of the PDK with its own parser and sources the flow settings in tclsh.

Utilization is the area of the standard cells (fill and decap cells left out) and the macros over the core, which is the bounding box of the rows. It must lie within 3 points of the planned 53%. The macros take about 2.95 mm2 of the 7 mm2 core, so 3 points correspond to about 0.2 mm2 of standard cells, roughly a quarter of them. That covers the buffers and resizing added by placement and a change of FFT_BUTTERFLIES, while a core that was sized for another cell area fails.

Every macro must lie inside the core and keep the keep-out of the flow settings (``macro_halo``, which must be positive) free of rows and cells, unless a halo or placement blockage in the DEF covers it. The eleven 1024x64 RAMs must be rotated (E, W, FE or FW) and the 256x32 RAM unrotated. The pin edge of every RAM, found from the signal pins of its LEF, must face free core at least two keep-outs plus 20 um deep, so that at least 20 um of rows lie between the keep-outs for the read registers.

Every pad of the pad order table (Specification, Pads) must be placed on its edge, and the table must agree with the plan (adc_* west, demod_* east, clocks, reset, SPI, wake_n and test pins north, only supply pads south). A signal pad is matched to its port through its net, a supply pad by its name. adc_clk and demod_clk must lie within one pad pitch of the middle of their edges.

Every flip-flop must be a scan flip-flop. The chains are traced from the adc_i and adc_q pads through SCD pins, buffers, inverters and the multiplexers whose select comes from test_mode, to the demod_i and demod_q pads. Every scan flip-flop must be on a chain, each chain on one clock, with falling-edge flip-flops only ahead of rising-edge ones. There must be one adc_clk chain and one spi_sclk chain, and the longest clk_sys chain may be at most 10% longer than the shortest. No chain may end on the first stage of a synchronizer, which is recognised by its name (stage1 in sync_2ff). The top signal layer, set in the flow settings (a variable named like ``max_routing_layer``) or by ``set_routing_layers -signal`` in a flow script, must be Metal5.

The check does not judge placement legality, congestion or the order of the pads along an edge.

power
-----

The bench is built in Verilator around the netlist with a harness of its own (``checks/saif_main.cpp``) that records SAIF between two times. Each workload (``+test=acquisition``, ``+test=tracking``, ``+test=idle``) runs twice. The first run finds the window from the FIGURE lines window_start_ns and window_end_ns, and the second records the activity of exactly that window. The three workloads run side by side. The timer then reads the typical Liberty of the cells, RAMs and pads, the functional constraints, the parasitics where given and each activity file, and reports power. Standard-cell power is the sum of the sequential, combinational and clock groups, so the RAMs and pads are left out. Idle must stay at or below 15% of acquisition and tracking at or below 65%.

A flip-flop counts as gated when the path from its clock pin back to the clock port passes a clock-gate cell, which the check traces through the netlist. At least 90% of the flip-flops must be gated. A RAM counts as enabled in a workload when its A_MEN or A_BIST_MEN net is high at any time in the window. No RAM may be enabled in idle, and none of the three correlator RAMs (instances whose path contains corr) in tracking.

Without parasitics the figures rest on pin loads alone. Glitches are not counted, because the simulation has no delays. The RAMs are not measured, since their power comes from their Liberty only. No estimate from RTL activity is made. Before layout the synthesized netlist serves instead (``make check_power POWER_NETLIST=build/tpsmon/synth.v``), without parasitics.

scan_shift
----------

The chains are traced from the netlist as in the floorplan check, and a testbench is generated that holds scan_en and test_mode high and rst_n inactive, runs the three clocks together at 40 ns, and shifts a random pattern into every chain at once. spi_cs_n is held low, because spi_cs_n high resets the SPI frame logic even in test mode. Each chain output is compared in every cycle after the chain's latency, which follows from the number of flip-flops and their clock edges. The simulation runs in Icarus Verilog. Capture, the clock gates' functional enables and the RAMs are not tested.

reset_x
-------

The four-state simulator runs a testbench of the check (``checks/reset_x_tb.sv``) twice, on the RTL and on the final netlist. Every register starts unknown. With clk_sys and adc_clk running, rst_n is held low for 20 ns, the specification's minimum. From the end of that pulse, wake_n, demod_i and demod_q must be 0 or 1 at every clk_sys edge for 2 us, spi_miso must be high impedance outside a frame and 0 or 1 inside a read frame, and the enable of every clock gate must be 0 or 1 at each rising edge of its clock. The clock-gate models report that when the macro RESET_X_WATCH is defined. Errors and assertion failures before the reset has acted are reported but not counted, because the RTL's assertions see the unknown start. spi_cs_n starts unknown and then rises, since in simulation only that edge clears the SPI frame logic. Soft reset and the reset of one domain alone are covered by the bench, not here.

adc_skew
--------

For each corner (slow, typical, fast) the timer reads that corner's Liberty, the final netlist, the parasitics and the functional constraints with propagated clocks, and reports the latency of adc_clk at every register clock pin. The rise skew, the largest latency less the smallest, must be at most 0.8 ns at every corner. The corners run side by side.

The pass-through latency is counted from the netlist structure: the number of adc_clk registers between each adc pad and the demod pad of the same bit, through combinational cells and the functional input of the scan-out multiplexers. A sample reaches the demodulator that many sample clocks after its capture, and the count must be at most four.

utilization
-----------

The target is the starting utilization, so the check reads the floorplan DEF, which holds the synthesized cells before scan, buffering and repair, and holds it to 53% with 3 points either way. The final layout is fuller (56.3% in the routed layout), because scan flip-flops, the clock trees and hold repair come later, and that figure is reported by sign-off's placement check.

tm2
---

KLayout reads the final GDS and merges every shape on TopMetal2 (134/0 in the PDK's layer table), power straps and rings included. Lines wider than 5 um are those that survive an opening by 2.5 um, so straps of exactly 5 um are not wide. Every place where such a line lies closer than 5 um to another TopMetal2 shape over a projected run of more than 50 um is a fault (TM2.bR of the PDK's rules). Inductor areas are not excluded, since the design has none.

bist_netlist
------------

The bench is built in Verilator around the final netlist, with the cell models above, and run with ``+test=bist``. The run must end with BENCH PASS and no error. The RAMs are the PDK's behavioural models, so the figures of the run are estimates for the memories.

clock_slew
----------

The check reads every constraint file under ``constraints/``. Where none sets ``set_max_transition -clock_path``, it passes and says that no limit is set. Otherwise each such mode is timed at each corner on the final netlist with its parasitics and propagated clocks, and every pin over a slew limit fails the check.

layers
------

The signal routing and the power grid are measured on the routed DEF, because the sign-off routing check counts ports and the chip's ports are its bond pads on TopMetal2. The check reads the DEF with its own parser, the technology LEF for the layers of every via and the PDK's LEF views for the sizes of macros and pads. Every statement of the header and of the VIAS, COMPONENTS, PINS, SPECIALNETS and NETS sections is read, and the statement count of each section is compared with its header. The other sections are passed over to their END line. A statement that cannot be read fails the check with its line number.

Every wire, patch and via of a regular net, and of a special net whose use is not POWER or GROUND, must lie on Metal1 to Metal5 and Via1 to Via4. A via counts with all its layers, so a TopVia1 fails. A port pin above Metal5 must lie inside a bond pad or pad cell that its net connects to, which is where the 51 signal ports of the chip are. Shapes inside pad and bond-pad cells are not in the DEF and are not looked at.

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

The limit is twice the planned pitch, so no cell lies farther than one pitch from a strap of each net. A regular grid with one strap left out passes at the limit, and two adjacent straps left out fail. The report has one line for the signal rule and one for each net and layer, with the number of straps over the rows and the largest gap with its place.

``python3 tests/check_layers.py`` runs the check through make on six small layouts that it writes itself, and CI runs it. A regular grid passes, and each of these fails: a signal wire on TopMetal1, a port pin off its bond pad, no Metal5 straps, two adjacent TopMetal1 straps missing, and an unreadable line. With ``--routed-def FILE`` it also runs the check on a routed DEF and on a copy whose first Metal2 wire in NETS is moved to TopMetal1, which must fail with exactly one wire above Metal5. On the routed layout of commit 4ca1e75, run so at commit 09f3c9a, the check gave these figures.

.. list-table::
   :header-rows: 1

   * - Rule
     - Measured
     - Result
   * - signals
     - 551,119 wires and 473,165 vias on 59,606 nets and 51 special signal nets, none outside Metal1 to Metal5, 51 port pins on their bond pads
     - pass
   * - signals, copy with one wire on TopMetal1
     - 1 wire above Metal5
     - fail, as it must
   * - VDD and VSS on Metal5
     - no strap over the rows
     - fail
   * - VDD and VSS on TopMetal1
     - 61 and 65 straps, largest gaps 131.6 and 143.7 um
     - pass
   * - VDD on TopMetal2
     - 21 straps, largest gap 378.2 um below the pilot RAM, where no VDD strap lies between y = 2676 and 2979 um
     - fail
   * - VSS on TopMetal2
     - 24 straps, largest gap 226.8 um, where no VSS strap lies between y = 1429 and 1656 um
     - fail

The TopMetal2 gaps are straps of the regular 75.6 um pitch that are missing from that layout's grid. The check runs in ``make checks`` on the final DEF. CI has no routed layout and runs only the small layouts.

equivalence
-----------

CI runs ``make equivalence`` after detailed placement. It proves the placed netlist, with its scan chains stitched, equal to the RTL of design.json. The signal pads are read as their logic on both sides, and the bond pads, supply pads, corners and fillers are taken off a copy of the netlist, since they carry no logic. Only a proof passes, so no answer within the time budget fails the target too. The settings and what the equivalence tool reports are given in Tools, Equivalence.

.. list-table::
   :header-rows: 1

   * - Compared
     - Left out
   * - every output port in functional mode, with scan_en and test_mode held at 0
     - scan mode: the chains, the scan-out multiplexers and the reset bypass (scan_shift covers the shift)
   * - spi_miso as a three-state output: the enable of its pad in every state, and its data wherever the enable is on
     - what the pad holds while it is off, and drivers that fight
   * - the pins of the twelve RAMs, whose outputs are taken alike on both sides
     - the RAMs' contents and their own timing
   * - the outputs from any start state, after four clock ticks that are not compared
     - the first four ticks after power-up, and every register one by one: registers may be merged, copied or moved, so a register is compared only through the outputs and RAM pins that it reaches
   * - clock gates as the enables of their flip-flops
     - glitches on clocks and resets, and the crossings between clk_sys, adc_clk and spi_sclk (sign-off's crossing check covers them)

``make equivalence_faults`` runs the job on two copies of the netlist with a fault in spi_miso's pad enable, an inverter on the enable and an enable that is also on wherever the data is 0, and fails unless the job finds each copy unequal. Run at commit 9f8293a on the placed netlist of the routed layout of commit 4ca1e75, ``make equivalence`` proved the netlist equal and ``make equivalence_faults`` found both faults. The second fault went unseen by the earlier job, which read the pad as the AND of data and enable and so compared the enable only where the data was 1.

``make equivalence_routed`` runs the same job on the routed netlist of the sign-off (build/tpsmon/final.v), and ``make checks`` runs it after the sign-off command, so that every ``make signoff`` proves the netlist it signs off. It prints the equivalence tool's verdict line and passes only on a proof. The 16 antenna diodes, which only load a net, are left out of the comparison. Run on the layout of commit ccf130d, it proved the routed netlist equal in about a minute, and a copy of that netlist with one inverter turned into a buffer got no answer within the 1,500 s budget, which fails the target.

Sign-off's rtl check compares the final netlist with the RTL register by register. In run 115 it noted that 504 of its 25,478 compare points (498 in run 119, on the routed netlist of release 1.0.1), the next states of the butterfly's complex-multiplier registers from ``u_core.u_fft.u_transform.single.u_single.im_im_high[10]`` on, rest on 64 random runs of 20,000 cycles and are not proved. No job of the project proves those registers one by one either, because the project's job leaves registers free. What it proves on the routed netlist, in functional mode with scan_en and test_mode at 0, is every output port and every RAM pin, into which those registers feed through the butterfly's results. Its verdict line reads::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode settled, with registers free
    (not paired one to one), assuming inputs held at constants: scan_en=0, test_mode=0; ...

A difference in those registers that no output or RAM pin can see is not covered, and neither is scan mode.

Reports
-------

Three make targets write the power, IR and BIST deliverables for a routed layout into ``build/reports`` (``REPORTS_OUT``). ``make reports`` runs all three. Each writes ``NAME.txt``, a text excerpt that names its inputs and ends with ``NAME: PASS`` or ``NAME: FAIL``, and fails when an input is missing or a figure cannot be read. Unlike the checks, they report the targets and do not gate them. check_power remains the gate for the power targets.

.. list-table::
   :header-rows: 1

   * - Target
     - Reads
     - Writes
   * - power_report
     - POWER_NETLIST, REPORT_SPEF (by default final_typ.spef beside the netlist, as make signoff links it), activity of the three workloads
     - ``power_report.txt``
   * - ir_maps
     - FINAL_DEF, REPORT_SPEF, acquisition activity, the sign-off run's IR logs (SIGNOFF_IR)
     - ``ir_maps.txt``, ``ir/ir_vdd.png``, ``ir/ir_vss.png``
   * - bist_report
     - FINAL_NETLIST, bench
     - ``bist_report.txt``, ``bist/bist.log``

power_report
~~~~~~~~~~~~

The activity is the power check's own (``build/checks/power``, or ``POWER_ACTIVITY``) when all three windows and activity files there are newer than the netlist. Otherwise the workloads are simulated into ``build/reports/power`` in the same way. The bench drives clk_sys with a 50% duty, so each activity file is checked on it. Where clk_sys is high for another share of the window, the state times of every net (T0 and T1) are scaled by the same factor, and a corrected copy is written into ``build/reports/power`` and used from then on. Toggle counts are kept. The activity files of the power check needed this correction until commit eaee802 (clk_sys high 15.7%, 29.4% and 43.9% of the acquisition, tracking and idle windows of the routed chip of commit 4ca1e75, runs/113), which matters for the RAMs, whose energy depends on the state of their enables. Since then the power check keeps the simulator's high times and fails when clk_sys is not high for 45 to 55% of a window, so the report finds nothing to correct (release 1.0, runs/117). The timer reads the typical Liberty of the cells, RAMs and pads, the netlist and the extracted parasitics, and reports internal, switching, leakage and total power for each workload, with the clock network, the RAMs and the pads apart. The standard-cell figure is the sum of the sequential, combinational and clock groups, as in the power check, and gives the tracking and idle ratios. The share of gated flip-flops is traced as in the power check.

For each RAM and workload the report gives the cycles in the window with A_MEN high. The SRAM power is given twice. The timer's figure weights the Liberty's state-dependent clock energy by the probabilities of A_MEN, A_WEN and A_REN taken as independent, which understates a RAM whose enables move together. The second figure counts the enabled cycles and charges each with the Liberty's write or read energy at typical, taking every enabled cycle that is not a write as a read. Both rest on the PDK's abstract RAM views at typical only, so they are estimates, as are the pad figures.

ir_maps
~~~~~~~

OpenROAD reads the routed DEF, the typical Liberty of the cells and RAMs, the parasitics and the acquisition activity, so each instance carries its acquisition power at typical. The pads' Liberty is left out, because their output drivers draw from IOVDD. The script runs in OpenROAD rather than in the layout tool, whose power report gave 25.5 mW of standard-cell power for the acquisition window of commit 4ca1e75 where the timer of the power report gives 30.5 mW, so that the rail carries the reported power. Each rail is fed only at its six supply pads: one source per pad, at the middle of the pad cell's edge that faces the core ring, 80 um square, taken by the analysis to the TopMetal2 nodes of the net inside that square or, where there is none, to the nearest one. The drop of every instance node comes from the analysis' voltage file, and the maps are drawn from it (the worst drop of each 5.6 um pixel, on one colour scale for both rails, with the pads and the worst point marked). For a resistive grid with fixed sources the drop is linear in the current, so the drop at 1.25 times acquisition power is 1.25 times the measured one, and it is held to 2% of 1.2 V.

The drop differs from the sign-off's IR check in the power on the rail, in where the rail is fed and in how the power is spread over the instances. The excerpt scales the sign-off figure to this power. The sign-off run feeds each rail from the net's pins on the bond pads, this one over the width of each pad's inner edge, which gives a lower drop.

The excerpt counts the grid's shapes that reach beyond the core ring into the pad row on each edge, and names the supply pads on an edge without any. In the routed chip of commit 4ca1e75 the core ring meets the pad ring's supply rail only on the west and east edges (49 and 27 TopMetal2 connections for each of VDD and VSS, at the signal pads and fillers), so the south and north supply pads feed the core through the pad ring's own rail. That rail lies inside the pad cells and is not part of the analysed net, so neither this analysis nor the sign-off's sees it, and both take those pads as joined to the core ring where they stand. Since run 114 every north and south supply pad has bars of its own to the ring, and release 1.0 has 12 connections for each net on the south edge and 4 on the north (runs/117).

bist_report
~~~~~~~~~~~

The bench is built around the routed netlist as for the power check and runs ``+test=bist``, which starts BIST twice over the SPI, checks the run time of 10,246 cycles and reads BIST_FAIL. The activity of the whole run is recorded, and from it the report counts, for every RAM, the cycles with A_BIST_MEN high. Two complete marches give 20 accesses for each word (10 operations, two runs), 20,480 for a 1024x64 RAM and 5,120 for the 256x32 RAM. The excerpt gives the last lines of the bench log, the count per RAM and the March C- elements, which it takes from the reference model.

The RAMs are the PDK's behavioural models and have no fault, so the run shows only the passing path. The fail path is shown by the unit test ``tests/unit/bist`` (a stuck bit in each RAM of one size) and by the sign-off run bist_fault below, on the RTL and both netlists.

BIST fault run
--------------

The run ``+test=bist_fault`` is one of sign-off's twelve and takes the place of ``+test=bist``. It first does all that bist does: the refused starts, two clean BIST runs with the run time of 10,246 cycles, and the result that stays until the next start. It then runs one more BIST for each fault session that its plusargs name, and each must end with BIST_STATUS reading 0x0002 (done, no pass) and BIST_FAIL showing exactly the RAMs that hold the fault. A last run without a fault must pass again, so every start is also seen to clear the flags of the run before. The RAMs are numbered as in BIST_FAIL: fft 0 to 7, correlator delay 0 and 1, correlator window, pilot. The run of design.json has these sessions, with ``+seed=10``:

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

Sessions 3 and 4 show the fail flag and the BIST_FAIL bit of every RAM, once with a bit stuck at 1 and once at 0. Both values are needed, because the fail flag of a collar that toggles at each mismatch (mutant 7 of run 115, on fft RAM 5) ends set after only one of them. Sessions 5 to 8 fail the RAMs whose number has bit 0, 1, 2 or 3 set, so that every RAM fails in a pattern of its own and a BIST_FAIL bit given to the wrong RAM is seen. The bench fails when the plusargs leave a RAM without a bit stuck at 0 or without one stuck at 1, when an item cannot be read, or when the sessions with faults do not follow on from session 3. The run lasts 1.26 ms of chip time (130,004 clk_sys cycles).

The fault lies in the project's RAM model ``tb/sram_models.v``, which defines both RAM macros with the PDK's ports around the PDK's core model ``SRAM_1P_behavioral_bm_bist``, read from the PDK's own file. Without a fault plusarg the read data is the core's, unchanged. The model counts BIST sessions at each rise of A_BIST_EN, and ``+ram_faultN=RAMS:BIT:VALUE`` sticks bit BIT of A_DOUT at VALUE from the start of session N to the start of the next, in the RAMs of the hex mask RAMS, or in RAM (+seed mod 12) alone where RAMS is ``seed``. A bit beyond the 32 bits of the pilot RAM is taken modulo 32 there. The bench reads the same plusargs for the RAMs that must fail. Each copy of the model finds its BIST_FAIL bit from its own instance path, which names the RAM in the same way in the RTL and in the netlists (``u_core.u_fft.bank[5].u_bank.u_ram.u_ram`` in the routed netlist, ``u_u_core.u_fft.bank[5].u_bank.u_ram.u_ram`` in sign-off's flattened one), and stops the run with an error where a fault is asked for and the path names no RAM. A session that ends within 1,000 clock cycles is not counted, because from a start state that no reset made the sequencer can begin a march that the first reset cuts short. No run so far has started such a march, so that rule has not been exercised. The stuck bit is the core's read data with one bit replaced, so it needs no force.

signoff/tpsmon.toml names the model under both ``[[macro]]`` entries, so sign-off's bench, gate-level runs, mutants, coverage and power activity all take it, and ``tb/run_test.sh`` takes the model from there too. The project's checks under ``checks/`` still read the PDK's RAM models, which behave alike without a fault plusarg. Before commit 38a0c14 the fault was a module of the bench bound into the PDK's core model, which sign-off's design check refused (bench/inside), so the run was built only by ``tb/run_test.sh``. Until commit d978635 put the run among the twelve, mutant 7 survived in sign-off's mutant set.

The runs below were made with the bench of commit d978635 on the RTL and on the routed netlist of release 1.0 (commit 9eb648a). A bench changed by hand to be wrong is named as such and was not committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Result
   * - sign-off, ``--only lock,design,bench,mutants,coverage``, on four cores
     - RTL
     - pass. design passes bench/inside and counts 12 runs. The twelve runs took 26.2 s of simulation together against the limit of 40 s (lockloss 9.7 s, acquisition 4.5 s, modes 4.5 s, tps 3.2 s, fft8k 1.8 s, bist_fault 0.56 s, the rest under 1 s each, from each log's wall time). 29 of 30 and 19 of 20 mutants caught, mutant 7 by bist_fault, with survivors 31 (loop_filter.v, line 30) and 108 (bch_decoder.v, line 109). 98.6% of lines and 97.9% of branches covered. 95 s for the bench, 562 s for the mutants
   * - sign-off, ``--only macros``, on the layout of release 1.0
     - routed layout
     - pass, the model's pins agree with the LEF for both RAMs
   * - bist_fault
     - RTL
     - pass in 0.5 s, 91 checks in 130,004 clk_sys cycles, 45 RAM faults applied, after a build of 55 s
   * - bist_fault, each session expecting BIST_FAIL turned by one RAM (bench changed by hand)
     - RTL
     - fail, 5 failed checks, in sessions 5 to 9. Sessions 3 and 4 fail every RAM and cannot see it
   * - bist_fault on the PDK's RAM models (configuration changed by hand)
     - RTL
     - fail, 14 failed checks, BIST_STATUS 0x0006 and BIST_FAIL 0x000 in every session with a fault
   * - bist_fault with RAMs 555 stuck at 1 only, with a bit of 72, and with session 4 left out
     - RTL
     - fail at time 0 on each, naming the RAMs without a bit stuck at 0, the item that cannot be read and session 5
   * - bist_fault with ``+seed=3 +ram_fault3=fff:37:1 +ram_fault4=fff:7:0 +ram_fault5=seed:63:0``
     - RTL
     - pass, bit 63 of fft RAM 3 alone in session 5
   * - bist_fault from the default start, random start 1 and all ones (``tb/run_test.sh -n``)
     - routed netlist
     - pass in 4, 5 and 6 s, after a build of 122 s
   * - bist_fault on sign-off's flattened routed netlist of run 115, built as its gate-level group builds it with this model, from random start 2 and all ones
     - routed netlist
     - pass in 52 and 51 s, RAMs found as ``u_u_core...``, after a build of 101 s. The run bist took 14 s there in run 115, so each netlist's four starts take about 150 s more

Not run at the commits above: sign-off's gate-level group as a whole. The project's check bist_netlist still runs ``+test=bist`` on the PDK's RAM models. Release 1.0.1 (commit aea1a3f, run 119) then ran bist_fault in sign-off's bench, in its gate-level group on the synthesized and routed netlists from three random starts and all ones, and in its mutant set, and every one passed, with mutant 7 caught.

Bench runs beyond sign-off
--------------------------

The sign-off bench holds twelve runs, which together must stay within 40 seconds. The lockloss run also carries the timing loop under sample-clock drift (the cases drift2k at -150 ppm and drift8k at -43 ppm). Each warms up into tracking with the window a few samples early and the fine loop free, and holds a late transform with FFT_HOLD. DET_TIMING must still read TIMING_SET, because window moves are not included there, and FFT_COUNT must show that no window was skipped. The bins of the held window are compared with the model's bins of the window that its own closed timing loop gives, over a window offset of -4 to 4 samples. The chip's fine loop turns every bin by one common angle, so the comparison is the coherence of chip times model, which must peak at offset 0 and reach 0.9 there. The model places every move at least 2,000 units of 2^-16 sample away from the step that decides it, so that the rounding of the rotated bins cannot move a step to another window. A gain error that shifts the accumulator by less than that is therefore not seen.

The tps run feeds the TPS case of the model through TEST_TPS. Besides blocks with one and two errors, which the decoder corrects, it holds three uncorrectable patterns of the BCH decoder. For each the decoder must report a failed block and keep the fields. Three errors at s26, s39 and s61 leave a locator of degree two without a root. Three errors at s25, s42 and s62 give a locator of degree two with one root inside the block, because the other lies among the positions that the shortening removes. Four errors at s26, s37, s49 and s63 give a locator of degree one whose root lies there too, so the search finds none. The last two test the comparison of the root count with the degree of the locator. A scratch copy of the decoder that fails a block only when no root is found fails the tps run at block 8 with 29 failed checks, where the bench of commit 52e63a5 saw it only at the sync-loss blocks that the run builds after the case (2 failed checks).

The 8K acquisition run ``+test=lock8k`` (case lock8k, 1,342,232 samples, about 145 ms of chip time) starts acquisition at line 0 and waits for tracking. EVENTS is read once at lock, where bit 3 must be set by the entry into acquisition, so that the later reads see only events in tracking. The run then waits for the first decoded TPS block, which is frame 2 because its sync word confirms that of frame 1. It checks DET_MODE, DET_INT, DET_FREQ, DET_TIMING and DET_FREQ + FINE_FREQ as the acquisition run does, TPS_FIELDS0 to TPS_FIELDS2 against the block that the model encodes, no failed block, sync loss or restart in tracking, no corrected or uncorrectable bit, and TPS sync and block valid in STATUS. STATUS is polled every 95,000 cycles (about one 8K symbol) until lock, and EVENTS every 9,500 cycles after it. The block must be seen at least one symbol (8,448 lines) before the last line (1,342,231), so that a late decode fails the run instead of passing on the zero samples that follow the case. The block is seen at line 1,322,435, which leaves 19,796 lines (2.3 symbols, 2,165 us). The decode itself comes at most one poll (about 843 lines) earlier. The case of 157 symbols, which ended at line 1,325,335, left 2,900 lines and fails this check, as a run of the bench of commit 52e63a5 on that case showed.

The resets test is the one run that starts without a reset. rst_n stays high with traffic on every port for about 1.5 us before the first pulse, from a start state that ``+verilator+rand+reset+2`` makes random. The reset synchronizers can start released over registers that no reset has set, and from random starts 6 and 7 and all ones the RTL stopped at the first clk_sys edge (5 ns) on the assertions of mode_control.v (lines 382 and 383) and rotator.v (line 69), although the RTL holds its assertions off while their domain's reset is asserted since commit 839bb8b. The assertions state invariants of states reached from a reset, so the resets test turns the chip's assertions off (``$assertoff`` on dut) at time 0 and on again when its first rst_n pulse ends. Every other run gives its reset twice from time 0 (below) and holds the assertions off in the same way until the second reset has ended.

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
   * - ``+test=lock8k``
     - ``tb/run_test.sh lock8k`` on the RTL (step bench_lock8k)
     - none: it is not among the twelve runs, so no mutant, coverage or gate-level run includes it
   * - ``+test=bist_fault``
     - sign-off's bench, mutants and coverage (step signoff_sources)
     - the same, and the gate-level runs on the synthesized and the routed netlist from three random starts and all ones
   * - ``+test=resets`` from random starts
     - ``tb/run_test.sh -s SEED resets`` on the RTL from starts 1 to 8 and all ones (step bench_random_starts)
     - start 3 among sign-off's twelve runs, and every resets run in the gate-level runs from three random starts and all ones
   * - spi, bist_fault and lockloss from random starts
     - ``tb/run_test.sh -s SEED`` on the RTL from starts 1 to 8 and all ones (step bench_random_starts)
     - the gate-level runs from three random starts and all ones

``tb/run_test.sh TEST`` builds the bench on the RTL in ``build/bench/rtl`` and runs one test. With ``-n NETLIST`` it builds the bench around a netlist, with the cell and pad models of the gate-level checks, in ``build/bench/netlist``. Both take the RAM model that signoff/tpsmon.toml names. With ``-s ones`` or ``-s SEED`` the run starts from all ones or from a random state, as sign-off's gate-level runs do. Arguments after TEST are passed on as plusargs (``tb/run_test.sh bist_fault +seed=5 +ram_fault3=fff:0:1 +ram_fault4=fff:0:0``), and without them the run takes those of the test's first run in design.json. ``BENCH_OUT`` names another folder. A build is skipped when the command and the content of every input are those of the last one. The script exits 0 only on BENCH PASS.

Verilator inlines a task at every call and cannot split the coroutine that runs the tests, so the bench keeps large code out of tasks that are called often. The loops of the noise source have variable bounds, so that they are not unrolled at every cue, and the SPI frames are sent by one process in ``spi_master``. With the loops unrolled the generated C++ came to 34 MB, with one function of 400,000 lines whose compile at -O1 had not ended after four minutes. It is now 10 MB, and the bench builds in 35 to 50 s on the RTL and in about 100 s around the routed netlist, with four jobs.

The simulator takes an asynchronous reset only on its edge. From a random start, a reset synchronizer whose output starts at 0 passes no edge on, and the flip-flops of the gated branches behind it keep their start values. ``power_up`` therefore gives the reset twice from time 0, with both synchronizers released in between. Before that change the lockloss run failed from random start 3 on the RTL and from random start 2 on the routed netlist: the first three windows after the drift2k warm start were not transformed, FFT_COUNT read 12 for 15, and the held window lay one sample off the model's. With the reset given twice the same starts pass, so the failure came from the simulation of the reset and not from the design. Sign-off starts the RTL from a random state only in one resets run.

The assertions stayed on through that first reset until commit 9344542, so from random starts 6, 7 and all ones every run that starts through ``power_up`` stopped at the first clk_sys edge (5 ns) on mode_control.v (lines 382 and 383) or rotator.v (line 69). ``power_up`` now turns them off at time 0 and on again when its second reset has ended. The spi test, which keeps adc_clk off and does not start through ``power_up``, gave one reset at time 0 until commit 8734d15. It now gives two with the assertions held off, and runs adc_clk for four periods between them, because an adc_clk reset synchronizer that starts at 0 and is never clocked passes no reset on (SAMPLE_COUNT read 1 from start 4). After the second reset adc_clk stays off as before.

The runs below were made on the RTL and on the routed netlist of commit 4ca1e75 (``final.v``), with the bench of commit 59b18f9 unless another is named.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Result
   * - sign-off bench, ``--only lock,design,bench``
     - RTL
     - pass, twelve runs in 21.9 s against the limit of 40 s, lockloss 8.1 s of them
   * - lock8k
     - RTL
     - pass in 58 s, tracking after 76,170 samples, first decoded block at line 1,328,834
   * - lockloss from random starts 1, 2 and 3 and all ones
     - routed netlist
     - pass from every start in 63 to 74 s, coherence 1.000 at offset 0 in drift2k and drift8k
   * - lock8k from random starts 2 and 3 and all ones
     - routed netlist
     - pass from every start in 477 to 487 s, the same lock line, figures and block as on the RTL
   * - lock8k from random start 1, bench of commit 3c65aea
     - routed netlist
     - pass in 533 s, as above
   * - lockloss from random starts 1 to 3, bench of commit 3c65aea
     - routed netlist
     - pass from starts 1 and 3, fail from start 2 (the reset simulation above)
   * - sign-off mutants, ``--only lock,design,bench,mutants``, bench of commit db3e6b4
     - RTL
     - pass, 28 of 30 caught over all modules and 19 of 20 in control logic, in 558 s with four cores
   * - sign-off coverage, ``--only lock,design,bench,coverage``, bench of commit db3e6b4
     - RTL
     - pass, 98.6% of lines and 97.9% of branches, in 54 s
   * - lock8k, bench of commit 52e63a5
     - RTL
     - pass in 63 s, tracking after 76,170 samples, first decoded block seen at line 1,322,435, 19,796 lines before the last line
   * - lock8k, bench of commit 52e63a5 with the earlier case of 157 symbols
     - RTL
     - fail, the block seen at line 1,322,435, only 2,900 lines before the last line
   * - lock8k, bench of commit 52e63a5
     - routed netlist of release 1.0 (commit 9eb648a)
     - pass in 482 s after a build of 99 s, the same lock line, block line and figures as on the RTL
   * - tps, bench of commit 93be172
     - RTL
     - pass, 303 checks, 655,386 clk_sys cycles (6.4 ms of chip time against the watchdog's 8 ms)
   * - tps, bench of commit 93be172
     - routed netlist of release 1.0
     - pass in 14 s after a build of 102 s, 303 checks
   * - lock8k from random start 2, bench of commit 93be172
     - routed netlist of release 1.0
     - pass in 442 s, the same lock line, block line and figures as on the RTL
   * - sign-off bench and mutants, ``--only lock,design,bench,mutants``, bench of commit 93be172
     - RTL
     - pass, twelve runs in 30 s (tps 2.9 s and lockloss 8.9 s of them), 28 of 30 caught over all modules and 19 of 20 in control logic, in 366 s with four cores, survivors 7, 31 and 108

The three survivors are the fail flag of one BIST collar (mbist_collar.v, line 108), bit 10 of timing_clamped stuck at 1 in the late compare of loop_filter.v (line 30), and the LOCATOR case match stuck at 1 in the logic of degree_two in bch_decoder.v (line 109). The last two change no output, so no case can catch them. Whether a 21-bit value reaches 65,536 depends on bits 16 to 20 alone, so setting bit 10 never changes the late decision, and no move is shifted. degree_two is read only in FINISH, which follows LOCATOR through SEARCH, and s3 and cube do not change between LOCATOR and FINISH, so a degree_two loaded in every state holds the same value when it is read. Sign-off's own proof of each did not end within its limit on the whole chip, so they stay survivors. The run bist_fault catches the collar's survivor, but until commit d978635 it stood outside sign-off's bench, so the mutant set still counted it (BIST fault run).

Each was proved on its module alone, and both proofs are in the repository as the unit test ``tests/unit/mutant_proofs``, which ``make test`` and CI run (step unit_mutant_proofs). Its ``run.sh`` copies loop_filter.v and bch_decoder.v from ``rtl/`` into ``build/mutant_proofs`` and applies each change with ``mutate.py``, which stops when the text to change is not found exactly once, so that an edit of the RTL fails the test instead of voiding the proof. Each mutated copy is compared with the unchanged module in a miter that holds reset in its first cycle, leaves every input free after it and asserts that the outputs are equal, so the proofs hold from reset, for the module alone and at its outputs only. The copies follow the changes of sign-off's mutated netlist (bit 10 of the compare's input set to 1, the load of degree_two enabled in every state), and that correspondence is not itself proved. Mutant 31 is written as ``$signed({timing_clamped[20:11], 1'b1, timing_clamped[9:0]}) >= ONE_SAMPLE``, which keeps the signed compare of the netlist, and ABC's pdr, run by SBY, proves the three outputs of loop_filter equal. The same change on bit 16 gives a counterexample in frame 2, where one timing update sets timing_move and timing_delta in the copy alone. Mutant 108 loads degree_two with s3 != cube ahead of the case statement in every state, and SBY proves its miter with bch_decoder by k-induction (smtbmc and z3, depth 4). Yosys's expose makes the registers of both unchanged modules ports in the proof script. The induction also asserts, and so proves, that every other register is equal and that in SEARCH and FINISH degree_two is equal in both and equal to s3 != cube, without which it fails. The decoder's own assertion that shift comes only in IDLE is removed, so shift is free in every state. A copy that never loads degree_two fails the induction, and with a fixed stimulus of one block with errors at bits 0 and 2, abc bmc3 finds failed set in that copy alone at step 142, where the unchanged decoder corrects both bits. The test passes only when both proofs pass and both bad copies fail, and a proof left undecided, a time-out (60 s a task) or a missing tool fails it. On scratch copies of the RTL at commit 93be172, lockloss passes with mutant 31 and tps passes with mutant 108, as in the sign-off run.

The test was run by itself at commit 3518f1a, as ``tests/run_all.sh`` calls it, and passed in 11.0 s. The last five rows check the test itself. Four were run on scratch copies of the test or of the RTL, which were not committed, and one with yosys off the PATH.

.. list-table::
   :header-rows: 1

   * - Task or copy
     - Result
   * - loop_filter, mutant 31
     - proved by pdr in 0.24 s (0.7 s with SBY)
   * - loop_filter, bit 16 in place of bit 10
     - counterexample in frame 2 (0.7 s), as required
   * - bch_decoder, mutant 108
     - proved by k-induction at depth 4 in 1.6 s
   * - bch_decoder, degree_two never loaded
     - induction fails on the two degree_two assertions (0.8 s), as required
   * - bch_decoder, degree_two never loaded, fixed block
     - failed differs at step 142 (6.3 s), as required
   * - mutant 31 as an unsigned compare (``{...} >= ONE_SAMPLE``)
     - counterexample in frame 2, test fails
   * - miter without the two degree_two assertions
     - induction fails at depth 4 on the failed output, test fails
   * - bch_decoder.v with the load of degree_two reworded
     - text found 0 times, test fails
   * - PATH without /usr/local/bin
     - yosys not found, test fails
   * - fixed-block task with a time-out of 2 s
     - TIMEOUT, test fails

Not run: sign-off's own gate-level group, because the routed chip is being rebuilt. Each mutant repeats the twelve runs, and lockloss now takes about 8 s of their 22 s instead of 3 s. Sign-off's gate-level model ran at about 18 us of chip time a second on the earlier bench, where the lockloss run took 224 s for 4 ms, so its 18 ms now take an estimated 1,000 s a start, eight times over the two netlists. With the benches of commits 52e63a5 and 93be172, lock8k and tps ran on the routed netlist from the default start and lock8k also from random start 2, while the other starts and the synthesized netlist were not run.

The runs below were made with the bench of commit 5f74364 on the RTL of commit 839bb8b and on the routed netlist of release 1.0 (commit 9eb648a), whose RTL is the same but for the assertions. A bench changed by hand to be wrong is named as such and was not committed.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Result
   * - bist_fault
     - RTL
     - pass in 1.8 s, 24 runs with a fault and three without, 252 checks in 335,825 clk_sys cycles
   * - bist_fault, each run expecting the next RAM in BIST_FAIL (bench changed by hand)
     - RTL
     - fail, 24 failed checks (BIST_FAIL one bit off in every run with a fault)
   * - bist_fault, fault forced as an expression of the read register (bench changed by hand)
     - RTL
     - fail, read data off the array's in 9,223 and 10,254 cycles of the two runs on fft RAM 5
   * - bist_fault from the default start, and with ``+seed=5`` from random start 1 and all ones
     - routed netlist
     - pass from every start in 13 s, after a build of 96 s
   * - bist_fault on sign-off's flattened routed netlist of run 115, built as its gate-level group builds it, from all ones and random start 2
     - routed netlist
     - pass in 217 and 214 s, RAM instances found as ``u_u_core...``
   * - bist_fault on run 115's mutant netlist, rebuilt as its mutant set builds it, with no mutant and with mutants 7 and 30
     - RTL
     - pass with no mutant. Mutant 7 fails in the stuck-at-1 run on fft RAM 5 (BIST_STATUS 0x0006, BIST_FAIL 0x000) and passes the stuck-at-0 run, and mutant 30 fails in the first run without a fault
   * - resets from random starts 1 to 8 and all ones
     - RTL
     - pass from every start, 11,695 checks each. With the bench of commit 839bb8b starts 6, 7 and all ones stopped at 5 ns
   * - lockloss from random starts 4, 6 and 7 and all ones
     - RTL
     - pass from start 4. Starts 6, 7 and all ones stop at 5 ns on mode_control.v (lines 382, 383) and rotator.v (line 69), see below
   * - sign-off, ``--only lock,design,bench,mutants``
     - RTL
     - pass. The twelve runs took 39.1 s of simulation together (lockloss 12.0 s, acquisition 8.7 s), against the limit of 40 s. 28 of 30 and 19 of 20 mutants caught, the same verdicts as run 115, with mutant 7 a survivor, in 346 s
   * - sign-off, ``--only lock,design,bench,mutants,coverage`` (step signoff_sources), on four cores
     - RTL
     - pass. The twelve runs took 20.9 s together, 98.6% of lines and 97.9% of branches covered, mutants as above, in 532 s
   * - the steps bench_bist_fault, bench_resets_starts and bench_lock8k of ``make test``, by hand
     - RTL
     - pass in 3, 10 and 56 s with the bench built
   * - sign-off, ``--only design,bench,mutants``, on a copy with ``+test=bist_fault`` in place of ``+test=bist`` and RAM_FAULT set (not committed)
     - RTL
     - design fails on bench/inside as above. The bench passes (the twelve runs 34.7 s together, bist_fault 2.2 s), and 29 of 30 and 19 of 20 mutants are caught, mutant 7 by bist_fault, in 638 s on four cores

With that bench every run that starts with ``power_up`` gave its first reset at time 0, which the simulator does not take, so from random starts 6, 7 and all ones the RTL stopped at the first clk_sys edge on the same assertions as the resets test did. Their assertions were held off from commit 9344542 on (runs below). Sign-off runs none of these runs from a random start on the RTL, and the netlists have no assertions.

The twelve sign-off runs took 39.1 s and 20.9 s together in the two sign-off runs above and 36.3 s in run 115, against the limit of 40 s, because the sum moves with the load of the machine. In place of bist, bist_fault would add about 1.7 s.

Not run: sign-off's gate-level group with this bench. The netlists have no assertions, so the change to the resets test does not reach them, and bist_fault is not among its runs.

The runs below were made with the bench of commit 8734d15 on the RTL of main at commit f877f8f, which is the RTL of release 1.0 but for the assertions, and on the routed netlist of release 1.0, after the merge of the TPS and lock8k changes.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Result
   * - lockloss from random starts 6, 7 and all ones, bench of commit 243eb60
     - RTL
     - fail at 5 ns on mode_control.v (lines 382 and 383) and rotator.v (line 69). bist_fault from start 6 fails the same way
   * - lockloss, bist and bist_fault from random starts 1 to 8 and all ones
     - RTL
     - pass from every start, lockloss in 8 to 9 s with coherence 1.000 at offset 0 in drift2k and drift8k from each
   * - acquisition, tracking, idle, fft8k, tps, passthrough and modes from random starts 1 to 8 and all ones
     - RTL
     - pass from every start
   * - spi from random starts 1 to 8 and all ones, bench of commit 9344542
     - RTL
     - pass from starts 1, 2 and 8. Starts 6, 7 and all ones stop at 5 ns as above. Starts 3 and 4 fail on BIST_STATUS and BIST_FAIL after reset (0x0006 and a start value), start 4 also on SAMPLE_COUNT 1, and start 5 with 2 failed checks whose log was not kept
   * - spi from the default start, random starts 1 to 8 and all ones
     - RTL
     - pass from every start
   * - resets from random starts 1 to 8 and all ones
     - RTL
     - pass from every start
   * - the step bench_random_starts of ``make test`` (resets, spi, bist_fault and lockloss from nine starts), by hand
     - RTL
     - pass in 126 s with the bench built
   * - bist_fault from random start 2, spi from random starts 3 and 4 and all ones (``tb/run_test.sh -n``)
     - routed netlist
     - pass in 3 s and 1 to 2 s each, after a build of 113 s
   * - sign-off, ``--only lock,design,bench,mutants,coverage``, on four cores
     - RTL
     - pass. The twelve runs took 28.6 s of simulation together against the limit of 40 s (lockloss 9.7 s, modes 6.9 s, acquisition 4.6 s, tps 3.0 s, fft8k 1.0 s, bist_fault 0.73 s, the rest under 1 s each). 29 of 30 and 19 of 20 mutants caught, mutant 7 by bist_fault, survivors 31 and 108. 98.6% of lines and 97.9% of branches covered. 101 s for the bench, 576 s for the mutants

Not run: the spi test from random starts on the routed netlist with the bench before commit 8734d15, so whether the netlist showed the same faults there is not known, and sign-off's gate-level group as a whole.
