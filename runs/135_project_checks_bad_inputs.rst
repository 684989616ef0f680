135 Project checks on bad inputs
================================

Seven of the project's checks had never been seen to fail: scan_shift, reset_x, adc_skew, utilization, tm2, bist_netlist and clock_slew. ``tests/check_faults.py`` now writes a bad input of its own kind for each under ``build/check_faults`` and runs the check on it through its make target, then on the good input beside it (Project checks, Bad inputs). Two of the checks had to change before they could fail as intended, clock_slew because it could not see a clock pin at all and utilization because of its pending key.

The run was made at commit 3049697, pinned to three cores (``taskset -c 12-14``) beside a sign-off run that held the rest of the machine, and took 12 minutes 15 seconds. Its largest process held 1.2 GB. The good inputs are the routed chip of release 1.0.1 with the final DEF of runs 124 to 129 (sha256 13a5766cf4b9) and the routed netlist that run 129 proved (fd65bca3b710), its floorplan DEF (c74daf168da1) and GDS (0647e4e469f4), and the three parasitics files of a sign-off run of the release on that layout (slow c6790e8ff381). They were copied into ``build/tpsmon`` under the names that ``make signoff`` links. The script ended with ``20 of 20 runs as expected`` and exit 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Expected failure
     - Printed on the bad input
     - Good input beside it
   * - scan_shift
     - SCD of ``u_core.u_guard_correlator.u_sum_8k_2048.sum_im[13]``, flip-flop 203 of 404 on the chain from adc_i[2], tied low
     - scan_shift_trace and scan_shift_chains
     - chain stops without reaching an output after 202 flip-flops, 404 flip-flops on no chain
     - pass, 7,384 of 7,384 flip-flops on 20 chains, every chain shifts
   * - scan_shift
     - SCE of ``u_core.u_adc_capture.cap_q_q[6]``, flip-flop 22 of 43 on the chain from adc_i[0], tied low
     - scan_shift_chains
     - 207 errors in the 426 bits checked on adc_i[0], 1 of 20 chains lose their pattern
     - pass
   * - reset_x
     - RESET_B of the wake_n register ``u_core.u_register_file.wake_n_q`` tied high
     - reset_x_netlist and reset_x_netlist_errors
     - 240 unknown control values after reset on the netlist (wake_n at every output check), 1 error after reset; the RTL run passes
     - pass, 0 unknown on the RTL and the netlist
   * - adc_skew
     - the 5 resistances of ``clknet_leaf_5__000776_``, the leaf of ``u_core.u_adc_capture.cap_i_q[0]``, times 500 in the slow parasitics
     - adc_skew
     - adc_clk skew 1.174 ns at slow, limit 0.8 ns; latency 2 sample clocks
     - pass, 0.461 ns at slow
   * - utilization
     - every one of the 46,132 standard cells of the floorplan DEF placed twice
     - utilization_start
     - 63.9% of the core, planned 53% +- 3
     - pass, 53.1%
   * - utilization
     - the pilot RAM moved up to start at the top of the core (y 2,997.54 um)
     - utilization_macros
     - every macro inside the core: FAIL on ``u_core.u_pilot.u_ram.u_ram``, 1 macros outside the core
     - pass, and a good run in the bad run's folder removed the row
   * - tm2
     - a TopMetal2 line 10 um wide and 100 um long, 2 um below the 5 um strap at y 1,690.8 um, from x 1,625.9 to 1,725.9 um
     - tm2_spacing
     - 1 place, 2.00 um apart near (1675.9, 1689.8) um
     - pass, 0 places
   * - bist_netlist
     - A_DOUT[5] of the pilot RAM left open and its net ``_000035_`` driven by a tie-high cell
     - bist_netlist
     - BENCH FAIL test bist: 5 failed checks, BIST_STATUS 0002 and BIST_FAIL 0800 (the pilot RAM) after both BIST runs
     - pass, BENCH PASS
   * - clock_slew
     - ``clkbuf_9_0_0__000776_``, which drives the adc_clk net of largest capacitance (0.167 pF at slow), changed from sg13g2_buf_16 to sg13g2_buf_1, with ``set_max_transition -clock_path 0.3 [all_clocks]`` added to both modes' constraints
     - clock_slew
     - 5 clock pins over the limit in 6 of 6 modes and corners, worst ``clkbuf_10_0__f__000776_/A`` 1.151 ns at slow
     - pass with the same constraints, worst 0.258 ns at slow (``u_pad_spi_sclk/p2c``)

Every bad input failed with exactly its expected pending keys, none of them by a check that could not run. The pending rows of the bad runs were::

    scan_shift_chains  404 flip-flops on no chain
    scan_shift_trace  adc_i[2]: chain stops without reaching an output
    scan_shift_chains  1 of 20 chains lose their pattern, first adc_i[0]
    reset_x_netlist  240 unknown control values after reset on the netlist
    reset_x_netlist_errors  1 errors or assertion failures after reset on the netlist
    adc_skew  adc_clk skew 1.174 ns at worst corner, limit 0.8 ns
    utilization_start  63.9% of the core, planned 53% +- 3
    utilization_macros  1 macros outside the core
    tm2_spacing  1 TM2.bR spacing faults
    bist_netlist  bench run test=bist fails on the final netlist: BENCH FAIL test bist: 5 failed checks
    clock_slew  5 clock pins over the clock-path slew limit, worst clkbuf_10_0__f__000776_/A 1.151 ns against 0.300 ns (func, slow)

The slowed leaf moved the latest adc_clk register from 2.013 to 2.725 ns at slow and left typical and fast as they were::

    corner  min latency ns  max latency ns  skew ns
    slow    1.551           2.725           1.174
    typ     0.979           1.285           0.305
    fast    0.647           0.872           0.225
    FAIL  adc_clk skew 1.174 ns, limit 0.8 ns

The weak buffer slows the inputs of the four buffers that it drives and its own output::

    func   slow    16854       1.151          0.300     clkbuf_10_0__f__000776_/A (adc_clk rise)  5
    func   typ     16854       0.682          0.300     clkbuf_10_0__f__000776_/A (adc_clk rise)  5
    func   fast    16854       0.398          0.300     clkbuf_10_0__f__000776_/A (adc_clk rise)  5
          func slow: clkbuf_9_0_0__000776_/X adc_clk rise 1.149 ns, limit 0.300 ns

clock_slew could not see a clock pin
------------------------------------

With the project's constraints the check measures nothing and passes, as before. Given a copy of the constraints with a clock-path limit, the check of commit 12738ee failed on the released netlist and on the netlist with the weak buffer alike, with the same 23 pins each time. These were the board pins of the 23 output pads over their Liberty limit of 1.2 ns at 10 pF (3.749 ns on the east outputs and wake_n, 3.160 ns on spi_miso), which sign-off judges apart. The slew of 1.151 ns at the weak buffer's loads was not among them. In a timer run of its own at slow in func mode, a limit of 0.03 ns on every clock, far below every clock slew, gave the same 23 pins. The same limit given with ``-data_path`` reported 193,422 pins, 8,657 of them CLK pins of flip-flops and clock gates, so the timer takes a propagated clock network for data and checks a clock-path limit on no pin. The timer's slew-limit code skips ideal clock pins as well, which was read in its source and not run.

The check now records each ``set_max_transition -clock_path`` limit by clock and edge as the constraints set it, and reads, in its timer run, the rising and falling slew at every pin of the clock network (16,854 pins in both modes, the clock pins of 7,384 flip-flops and 12 RAMs and both sides of every buffer, inverter, clock gate and pad on the way). The 8 board pins of the four clock pads and their bond pads are left out. A limit that covers no pin, or a pin without a slew, fails the check. CONSTRAINTS_DIR names the constraints folder, since the make target had no way to take another one, and defaults to ``constraints``.

.. list-table::
   :header-rows: 1

   * - clock_slew, 0.3 ns on every clock
     - commit 12738ee
     - commit a1b08a7
   * - released netlist
     - fail, 138 pins over a slew limit (the 23 output pads in each of 6 modes and corners)
     - pass, worst clock pin 0.258 ns at slow
   * - netlist with the weak buffer
     - fail, the same 138 pins
     - fail, 5 clock pins over the limit, worst 1.151 ns at slow
   * - project constraints, no limit
     - pass, nothing to measure
     - pass, nothing to measure

The utilization check's stray key
---------------------------------

The utilization check wrote a macro outside the core under macros_start, which does not begin with the check's name, so no later run of the check replaced the row. It now writes utilization_macros, with the number of macros outside the core as its figure. The floorplan check keeps floorplan_macros.

.. list-table::
   :header-rows: 1

   * - Pending list after the DEF with the pilot RAM above the core, then the good DEF
     - commit 12738ee
     - commit 3b3cafc
   * - after the bad DEF
     - ``macros_start  1 macros outside the core``
     - ``utilization_macros  1 macros outside the core``
   * - after the good DEF, in the same folder
     - ``macros_start  1 macros outside the core``, still listed
     - empty

What failed on the way
----------------------

The script failed three times before the run above, each time as it should. A first weak buffer, the clock leaf with the most sinks (``clkbuf_leaf_100__000769_``, 8 sinks) changed from sg13g2_buf_8 to sg13g2_buf_1, left every clock pin under 0.3 ns (the worst stayed 0.258 ns at ``u_pad_spi_sclk/p2c``). clock_slew passed on it, and the script reported ``the check passed``. It now weakens the buffer of the clock net of largest capacitance. A leaf resistance of 100 times the extracted one gave a skew of 0.592 ns at slow, under the limit, and the script failed the same way, so the factor is 500. A first choice of the TopMetal2 shape took a 22.5 um wide line that had another shape within 12 um, and the script stopped before writing the GDS. The grid's TopMetal2 straps are exactly 5 um wide and so are not wide lines, so the added 10 um line is the wide one.

Not covered
-----------

The latency count of adc_skew and the RTL run of reset_x have not been run on a bad input. The bad inputs are edits of the released files and were not themselves timed, proved equal to anything, or checked for DRC. The script needs a routed chip, so CI does not run it. A bench build in a checks folder is reused while it is newer than its netlist, whatever netlist a later run names, so the script keeps each good run in a folder of its own. That reuse is not changed here.
