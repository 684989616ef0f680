123 ECO 1 on the routed database of release 1.0.1
=================================================

Release 1.1 adds CONTROL[6] WAKE_ON_LOSS, EVENTS[6] lock lost and CHIP_ID 0x5451 (Interface, Loss of lock). The patch in ``eco/`` changes three RTL files, and ``make eco1_synth`` synthesizes the patched copy as the reference netlist. The ECO script then edits the routed database of release 1.0.1 as ``make gds`` rebuilds it (``build/tpsmon/final.def``, sha256 13a5766cf4b9), in three stages of its own: ``eco1_edit`` (new cells, placement, scan stitching), ``eco1_route`` (the touched nets alone) and ``eco1_final`` (database, netlist, report and pictures).

Netlist difference
------------------

The resynthesized copy has the same registers as the released netlist and two more, and no register was renamed or lost. Its cell count moved by 99 because synthesis rebuilt the logic around the register file, which the ECO does not copy: only the next-state functions that the patch changes are rebuilt in the database, and sign-off's equivalence check compares every register of the ECO's netlist with the resynthesized one.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (``make synth``)
     - Release 1.1 (``make eco1_synth``)
   * - cells in the synthesis log
     - 46,215
     - 46,116
   * - registers
     - 7,384
     - 7,386: the same and ``u_core.u_register_file.control[6]``, ``u_core.u_register_file.events[6]``
   * - next-state functions that differ
     -
     - control[6] and events[6] (new), events[4] and wake_n_q (the wake term), rd_data_q[0] (CHIP_ID) and rd_data_q[6] (CONTROL[6] and EVENTS[6] in the read data)

The goals of signoff/tpsmon_eco1.toml follow from that difference: at most 32 cells added (the two registers and at most five gates for each of the six functions), none removed or moved, and at most 100 nets routed again (about three nets for each of the 32 cells, with wires that the router moves aside). They were written after the first trial layout of the script, which added 21 cells, and were not fitted to it.

The cells
---------

The script finds every net it joins by the register that drives it (``state_q``, ``pilot_misses``, ``pilot_ok``, ``fft_start``, ``sync_lost``, ``read_now``, ``addr_q``, ``wdata_q[6]``), and the hold term of EVENTS and the wake set net by the gate in front of ``events[4]``. It adds 19 gates and the two registers:

.. list-table::
   :header-rows: 1

   * - Function
     - Cells
   * - lock_loss: the tracking state, the pilot count at 7, an incoherent transform start, either route
     - nor2, and2, nand3, nor2, nor2b, a21o, and2
   * - CONTROL[6] on the leaf of the CONTROL clock gate, D from wdata_q[6]
     - sdfrbpq_1
   * - EVENTS[6] on an always-on leaf of EVENTS, its enable folded into its data like the other bits
     - a21o, sdfrbpq_1
   * - the wake term, and the loads of the old term moved to the new one
     - and2, or2
   * - read data: CHIP_ID bit 0 at 0x00, CONTROL[6] at 0x01, EVENTS[6] at 0x11, ORed into rd_data_q[0] and rd_data_q[6]
     - nor4, nor2b, and2, nor2, and2, mux2, and3, or2, or2

Each new cell takes the run of adjacent fill cells nearest the mean place of the placed cells it shares a net with, within ten rows. The cells lie 0.6 to 24.7 um from that place (the two registers 12.6 and 24.7 um), among the register file and mode control (``doc/images/eco1_cells.png``). 32 fill cells came out and 27 went back into the rest of their runs. The registers hang on existing leaves with room (``clknet_leaf_0__001062_``, 3 sinks before, and an always-on leaf of EVENTS), take their reset and scan enable from the nearest register-file net with fewer than eight loads, and shift right after ``control[5]`` and ``events[5]``. Both join the chain that passes the register file, which grows by two.

Routing
-------

The 51 nets whose pins changed lost their wires, and the incremental global route and the detailed router routed them with the rest of the layout loaded. The router started with 20 violations and ended with none after its second iteration, and found no antenna violation. The frozen check counts 63 nets routed again, so the router moved the wires of 12 untouched nets aside.

Trial sign-off
--------------

``signoff run signoff/tpsmon_eco1.toml --only logic,timing,layout,decks,goals -j 6`` ran on this layout while the patched testbench was still being written, so lock, design, bench, coverage, mutants and gate-level simulation were not run, and the goal on bench_fft8k_cycles had no figure (the one failed item). It took 74 minutes, most of it in DRC with the kit's extra rules, beside two other sign-off runs for part of the time. Every other check passed, equiv against the resynthesized netlist and rtl against the patched RTL among them, and the worst paths are those of release 1.0.1: no new path comes near them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (run 119)
     - Release 1.1 (this run)
   * - standard cells placed
     - 58,485
     - 58,506
   * - frozen: cells added, removed, moved, resized, nets rerouted
     -
     - 21, 0, 0, 0, 63
   * - setup slack, func and shift at slow
     - +1.094 ns, +3.111 ns
     - +1.094 ns, +3.111 ns
   * - hold slack, func at fast and at slow
     - +0.082 ns, +0.242 ns
     - +0.082 ns, +0.242 ns
   * - clock skew at the port registers, port skew, clock slew at typical
     - 0.476 ns, 0.209 ns, 72.4 ps
     - 0.474 ns, 0.209 ns, 72.4 ps
   * - power at acquisition, IR drop on VSS
     - 47.40 mW, 0.47%
     - 47.40 mW, 0.47%
   * - signal wire length
     - 4,288,520 um
     - 4,290,805 um
   * - DRC, LVS, antennas
     - clean, 26 of 26, none
     - clean, 26 of 26, none

What failed on the way:

- The first frozen check stopped in its netlist reader, because new nets and cells had the same names (``eco1_address_high_zero``) and a Verilog netlist gives a wire and an instance one name space. The cells are now named ``eco1_gate_*``.
- Every reset net of the CONTROL registers already drove eight pins, so a search among the CONTROL registers alone found no reset net with room. Resets and scan enables are now taken from any register of the register file.
- The equivalence checker ran 16 minutes on the synthesized netlist of the masked copy (release 1.1 with its new bits held or hidden) against the released RTL and ended with no answer, leaving the inferred clock gates without partner (tools/README.rst, Equivalence). The promise that release 1.1 behaves as release 1.0.1 with WAKE_ON_LOSS at 0 is proved instead by the unit test release_equivalence (Project checks), module by module with PDR, where a copy that still reads EVENTS[6] fails.

Project checks on the trial layout
----------------------------------

The checks were run at commit 9779311 on the ECO layout of run 123 (the ECO scripts of commit 9596390), with parasitics extracted by sign-off's parasitics check alone, not by a whole sign-off run of the level.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan
     - pass. 7,386 scan flip-flops on 20 chains. The two new ones, control[6] and events[6] of the register file, are the 248th and 258th of the 407 on the chain from adc_i[6], and the clk_sys chains hold 404 to 407 (0.7% apart). Utilization 56.3% of the routed chip, not judged.
   * - power
     - pass. Tracking 56.9% and idle 4.5% of the 30.69 mW of acquisition, 97.5% of the flip-flops gated, no RAM enabled in idle and no correlator RAM in tracking
   * - scan_shift
     - pass, every chain shifts its pattern through
   * - reset_x
     - pass on the patched RTL and on the routed netlist
   * - adc_skew
     - pass. 0.461 ns at slow, 0.305 ns at typical and 0.225 ns at fast, two sample clocks of pass-through
   * - utilization
     - pass, 53.1% of the release's floorplan
   * - tm2
     - pass, no place
   * - bist_netlist
     - fail, because the patch of that commit revises the RTL but not the bench. The patched RTL reads CHIP_ID 0x5451 where the bench expects 0x5450 (row ``tpsmon_eco1_bist_netlist``).
   * - clock_slew
     - pass, no constraint sets a limit
   * - layers
     - pass. No signal wire above Metal5, and largest strap gaps of 68.0, 134.2 and 143.9 um on Metal5, TopMetal1 and TopMetal2
   * - equivalence_routed
     - pass, proved equal to the patched RTL

At commit 7381f24 ``make checks`` passed on the routed chip of release 1.0.1 with the figures of run 119. At commit 1292ca4 ``make signoff`` was run with ``SIGNOFF_ARGS="--only parasitics -j 4"`` and with both GDS taken as built (``-o``). It linked each level's parasitics, ran the release's checks, which passed, and then the ECO level's, and it failed on the ECO's bist_netlist as above.

These runs show that the checks of the ECO level read its own inputs:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - equivalence_routed, the ECO's routed netlist against the release's RTL (CHECK_DESIGN=design.json)
     - fail, not equivalent at spi_miso
   * - bist_netlist, with a scratch copy of the sources patched by a later revision of the patch that also revises the bench, on the ECO's routed netlist
     - pass
   * - bist_netlist, with that copy, on the release's routed netlist
     - fail, CHIP_ID reads 0x5450 where the bench expects 0x5451
   * - floorplan on the ECO's routed DEF without ``--routed``
     - fail, utilization 56.3% against 53% +- 3

CI applies the patch to a fresh copy of the released sources (step eco1_src) and fails on a hunk that lands only with an offset or with fuzz, since the patch must fit the released files exactly. The step failed on copies of the patch with a hunk header three lines off, with one context line changed and with a removed line that the released files lack. CI then runs sign-off's lock, design and bench on the level (step signoff_eco1_sources). At commit 9779311 that step fails, because the patch there revises the RTL but not yet the bench, and five of the twelve runs fail on CHIP_ID and EVENTS[6]. With the later revision of the patch that also revises the bench, it passed in 58 s.

Sign-off's mutants and coverage on the level took 11.3 minutes together with design and bench on four cores, with that later revision. They caught 29 of 30 and 19 of 20 mutants, with the release's survivors 31 and 108, and covered 98.6% of lines and 97.9% of branches. Added to the 736 s of the last CI they would bring it to about 1,400 s, past its aim of 20 minutes, so they are not in CI.
