124 Whole sign-off of both levels
=================================

A clean clone of commit 8f89369, with build/ linked to an empty folder, ran ``make signoff SIGNOFF_ARGS=--record``. make built both levels in 20 minutes: release 1.0.1 from synthesis to GDS, then the ECO from the rebuilt routed database of release 1.0.1 and its GDS. It then ran the sign-off command on the two levels side by side, six threads each, and each level's project checks.

What was compared
-----------------

The rebuilt final DEF of release 1.0.1 has the sha256 13a5766cf4b9 of the release's own rebuild (run 120, a clean checkout of aea1a3f, the database that run 123 started from), so the frozen level rebuilds byte for byte. The ECO level's final DEF equals that of run 123 (sha256 53d451056ef8), and both ECO logs give the same 21 cells, 32 fill cells out and 27 in, and 51 nets routed again. Both layouts were rebuilt again in a second clean clone of the same commit with the same hashes.

Release 1.0.1
-------------

The sign-off command ended::

    SIGNOFF PASS tpsmon: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check wrote the level's 16 figures, which are those of runs/signoff.csv as run 119 recorded them to the six digits of the file, so the file did not change for tpsmon: setup +1.094 ns (func, slow) and +3.111 ns (shift, slow), hold +0.082 ns (func, fast), 47.40 mW at acquisition, 58,485 placed cells, 4,288,518 um of signal wire. Every project check passed (``make checks``), with the figures of run 119.

Release 1.1
-----------

The ECO level's sign-off run was killed by the kernel's out-of-memory killer about 20 minutes in, after lock, design, bench, size, structure, placement, crossings, equiv, grid, parasitics, electrical, slack, corners, frozen, macros, clocks, constrained, sdc, exceptions, coverage and rtl had passed. Its process held 16.3 GB, the release's run as much, and the same machine was running the reports of release 1.1 in another checkout (power simulation and IR maps) and a third checkout's GDS stream, so memory ran out. make signoff therefore ended with exit 2. The level's sign-off was run again alone in the same checkout (run 125).

The ECO level's project checks (``make checks_eco1``) ran on the parasitics that the killed run had already extracted from the same layout, and every one passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
   * - floorplan
     - pass: 7,386 scan flip-flops on 20 chains, clk_sys chains of 404 to 407, utilization of the routed chip reported and not judged
   * - power
     - pass: tracking 56.9% and idle 4.5% of acquisition, 97.5% of the flip-flops gated, no RAM enabled in idle, no correlator RAM in tracking
   * - scan_shift, reset_x, tm2, layers, clock_slew, utilization
     - pass, as for release 1.0.1 (clock_slew has no clock-path limit to measure)
   * - adc_skew
     - pass: 0.461 ns at slow, pass-through latency 2 sample clocks
   * - bist_netlist
     - pass, with the bench of release 1.1
   * - equivalence_routed
     - pass: the routed netlist of release 1.1 (sha256 9c5724c5666b) against the patched RTL, functional mode

Not run in this record: the sign-off release run of the ECO level (``signoff run signoff/tpsmon_eco1.toml --release``), which needs the level's figures in runs/signoff.csv first.
