128 Whole sign-off of both levels side by side, killed for memory
================================================================

A clean clone of commit 06c17ba, with build/ linked to an empty folder, ran ``make signoff SIGNOFF_ARGS=--record`` at 10:57 with the machine otherwise idle. make built both levels from synthesis to GDS in 24 minutes, with the final DEFs of run 124 (release 1.0.1 sha256 13a5766cf4b9, release 1.1 53d451056ef8), and at 11:21 started the two levels' sign-off runs side by side, six threads each, as make signoff then did.

At 11:49 the kernel's out-of-memory killer ended the ECO level's sign-off process, which held 17.2 GB. The release level's process held about as much, and the DRC decks with the kit's extra rules of both levels held another 18 GB between them (six klayout processes of 1.3 to 5.3 GB). Nothing else ran on the machine, so two whole sign-off runs side by side do not fit in its 47 GB, whatever else runs; run 124 had blamed the other work on the machine.

Before the kill the ECO level's run had passed lock, design, size, structure, placement, crossings, grid, bench, antenna, equiv, parasitics, electrical, corners, slack, clocks, constrained, sdc, exceptions, frozen, macros, coverage, routing and rtl (the log interleaves both levels, and the killed run wrote no report). Its project checks (``make checks_eco1``) then ran on the parasitics the run had extracted and all passed: floorplan, power, scan_shift, reset_x, adc_skew, utilization, tm2, bist_netlist, clock_slew, layers and equivalence_routed (routed netlist sha256 9c5724c5666b). make marked the level failed.

The release level's run was stopped by hand at 12:48, in its gate-level runs and extra DRC decks with every check so far passed, so that make signoff could run the levels one after the other (commit 3fe6d4a) in the same checkout (run 129). runs/signoff.csv was not written.
