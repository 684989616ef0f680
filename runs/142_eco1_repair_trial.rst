142 Release 1.1.1, a first sign-off run of the repaired layout (stopped)
========================================================================

The repair of release 1.1 (eco/tpsmon_eco1_repair.patch) was synthesized and laid out from synthesis with the released chip's floorplan and stage scripts (``make eco1_gds``, eight threads): 46,534 cells in the synthesis log, 59,151 standard cells routed, setup +0.93 ns and hold +0.09 ns in the flow's own figures. ``signoff run signoff/tpsmon_eco1.toml -j 8`` ran on it to find what the repair breaks before the tests of the repair were in the bench.

Passed, in the order they ended: lock, design, size, structure, placement, bench (17 of 17 items), parasitics, electrical, slack (42 of 42), corners, equiv, grid, crossings (8 of 8), constrained, clocks, sdc, exceptions, frozen (ports, pins, pin order and outline of release 1.0.2's layout, 4 of 4), coverage, macros and rtl (224 of 25,445 compare points left to random cycles, against 498 of 25,478 in release 1.0.1). The flip-flop with both an asynchronous set and clear (sg13g2_sdfbbp_1 in ``async_flag``) passed structure, equiv, rtl, crossings and the scan stitch.

One check failed::

    FAIL  antenna      0 of 1 items passed
          fail nets: 1 nets break an antenna rule: net2617 on Metal4 at
          u_core.u_fft.bank[5].u_bank.u_ram.u_ram/A_ADDR[2] (ratio 283.75, at most 200.00)

The flow's own antenna check had passed the same net. Both read the same LEF files, but the router's check gives the net a cumulative Metal4 ratio of 177.43, where OpenROAD's check in sign-off gives 283.75. The route stage therefore now runs the diode repair on every net past 60% of a limit by the router's count (commit fca99c6). It placed 2 diodes on release 1.0.2 and 1 on release 1.1.1, and OpenROAD's check then found no violation on either layout.

The run was stopped after 24 minutes, with the gate-level runs, mutants, power, IR, DRC, LVS, the goals and the record unfinished, because the layout was to change and the bench was to gain the tests of the repair. Two findings came from the same first runs of the bench: the first form of the SPI repair, a flag on clk_sys that watched spi_cs_n through a synchronizer, refused legal frames whose spi_cs_n falls just after rst_n rises (the resets run failed 17 checks) and put the 40 ns input budget of spi_cs_n against a 9.7 ns crossing bound (-34.87 ns in the flow), and the first form of the FFT writer's repair compared the target with the handoff's count, which moves on while the sample with that count is still in the rotator, so no window ever opened (acquisition, tracking, fft8k, lockloss and modes failed). Both were rewritten before the patch was committed.
