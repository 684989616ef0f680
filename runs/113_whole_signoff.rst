Whole sign-off run of the routed chip
=====================================

The chip of commit 4ca1e75 (``make gds``: 58,859 standard cells, 977,051 um2, the fill of run 112) went through one whole ``make signoff SIGNOFF_ARGS=--record``, that is ``signoff run signoff/tpsmon.toml -j 8 --record`` followed by the project's checks on the same layout. The run took 76 minutes, about 55 of them in DRC with every extra deck, and ended open on the two pending rows::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  placement    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  bench        17 of 17 items passed
    PASS  crossings    8 of 8 items passed
    PASS  grid         11 of 11 items passed
    PASS  antenna      1 of 1 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   13 of 19 items passed
    PASS  slack        42 of 42 items passed
    PASS  corners      12 of 12 items passed
    PASS  clocks       19 of 19 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          24 of 24 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    OPEN  routing      4 of 5 items passed
    PASS  rtl          7 of 7 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  lvs          26 of 26 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  goals        1 of 1 items passed
    SIGNOFF OPEN tpsmon (not signed off): 27 passed; open: routing, electrical

The two open checks are the rows of signoff/pending. In electrical, spi_miso's three-state pad reads 10.25 pF against the 10 pF end of its delay tables, in both modes at every corner. In routing, the 51 signal ports are the bond pads, whose pins the kit draws on TopMetal2, above the locked top layer of Metal5, while every signal wire stays on Metal1 to Metal5. The kit's main deck also marked 887 Pad.fR shapes where its bond pads meet their I/O cells, which sign-off notes and does not count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack
     - +1.122 ns (func, slow), +2.389 ns (shift, slow)
   * - hold slack
     - +0.064 ns (func and shift, fast), +0.250 ns (func, slow)
   * - clock skew at the port registers, port skew
     - 0.524 ns, 0.225 ns
   * - worst clock slew at typical
     - 66.1 ps
   * - static IR drop at the acquisition workload's power (47.18 mW)
     - 0.48% on VDD (5.80 mV), 0.77% on VSS (9.26 mV)
   * - DRC
     - no counted marker in the main, density, front-end, well and six extra decks
   * - LVS
     - 26 of 26 items

The mutant check drew 32 mutants over all modules and 22 in control logic. Two of each were replaced, as proved equivalent or set aside, and the bench caught 27 of 30 and 17 of 20. Six survived. On the bench of commit de227a5, which adds a restart of acquisition 2^16 samples after the last peak, a run of ``--only lock,design,bench,coverage,mutants,gatesim`` caught one more (27 of 30 and 18 of 20), with all its other checks passing:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why it survives
   * - mbist_collar.v:108, fail_q of bank 5 inverted where a mismatch sets it
     - The flag changes only on a BIST read mismatch, and the bench's RAM model has no fault. The BIST unit test plants faults and sees the flag.
   * - pilot_tables.v:276, bit 1 of the 8K timing gain (9793 to 9795)
     - Changes a window move only where the timing accumulator lands within about 13 of 65,536. Reaching it needs an 8K tracking case with sample-clock drift and its expected window ends from the model, which the cases do not have yet.
   * - loop_filter.v:30, bit 10 of timing_clamped stuck at 1 in the comparison with one sample
     - Changes no output. Every value that the stuck bit could lift across 65,536 already has that bit set, which an enumeration of all 2^21 values confirmed. Sign-off's proof did not finish in its time.
   * - guard_correlator.v:985, have_last stuck at 1
     - Caught on the bench of commit de227a5, by the restart check of the acquisition run.
   * - fft_buffer.v:41, buffer B's move cleared by the wrong condition
     - Shows only after the timing loop moves the window in tracking. It needs a 2K tracking case with sample-clock drift (about 300 ppm over 12 symbols) and its window ends from the model.
   * - bch_decoder.v:109, the LOCATOR match stuck at 1 for degree_two
     - Changes no output. degree_two is read only in FINISH, and its inputs hold from LOCATOR to FINISH, so computing it in every state gives the same value.

The project's checks ran on the same layout, with the parasitics that the run extracted:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Result
   * - power
     - standard cells 30.77 mW in acquisition, 17.46 mW in tracking (56.7%), 1.42 mW idle (4.6%); 97.5% of 7,384 flip-flops behind clock gates; no RAM enable in idle and none to the correlator RAMs in tracking; the three workload runs pass on the routed netlist
     - pass
   * - adc_skew
     - 0.451 ns slow, 0.294 ns typical, 0.213 ns fast, limit 0.8 ns; pass-through latency 2 sample clocks
     - pass
   * - scan_shift
     - 7,384 flip-flops on 20 chains, every pattern shifted through; clk_sys chains of 404 and 405 flip-flops
     - pass
   * - reset_x
     - no control output or clock-gate enable unknown after reset, RTL and routed netlist
     - pass
   * - bist_netlist
     - the bist run passes on the routed netlist
     - pass
   * - tm2
     - 203 TopMetal2 shapes with lines over 5 um wide, none closer than 5 um to another over 50 um
     - pass
   * - floorplan, utilization, clock_slew
     - 53.1% starting utilization (753,580 um2 of standard cells); no clock-path transition limit is set, so clock_slew has nothing to measure
     - pass

Nothing was skipped. The run's whole report stays in build/signoff/tpsmon (report.json), which is not committed; runs/signoff.csv holds the figures that it recorded.

Equivalence job on this layout
------------------------------

At commit 9f8293a the equivalence job read spi_miso's three-state pad as the library's enable buffer and compared its enable in every state. On the placed netlist of this layout ``make equivalence`` proved the netlist equal to the RTL, and ``make equivalence_faults`` found both copies with a fault in the pad's enable unequal. The earlier job read the pad as the AND of data and enable, so it compared the enable only where the data was 1, and it passed the copy whose enable is also on wherever the data is 0.

.. list-table::
   :header-rows: 1

   * - Placed netlist
     - Earlier job, pad as the AND of data and enable
     - Job of commit 9f8293a
   * - as placed
     - not recorded
     - equal
   * - an inverter on spi_miso's pad enable
     - not recorded
     - unequal
   * - the enable also on wherever the data is 0
     - equal, so the fault went unseen
     - unequal

Power report and IR maps on this layout
---------------------------------------

The power report and the IR maps were first run on this layout. The power check's activity files had clk_sys high for 15.7%, 29.4% and 43.9% of the acquisition, tracking and idle windows, where the bench drives it at 50%. The simulator counts a net's high time inside the window only, but the duration from time zero, and the check had scaled both state times by the window over the duration. The RAM power and enable counts came out about three times low, while the workload ratios moved by under a point. The power report now corrects such a file from the clock's duty. From commit eaee802 the power check keeps the recorded high times, takes the low times as the window less them, and fails when clk_sys is not high for 45 to 55% of a window, which it does on the old scaled file.

The layout tool's own power report gave 25.5 mW of standard-cell power for the acquisition window, where the timer of the power report gave 30.5 mW on the same netlist, activity and parasitics. The IR maps therefore run in OpenROAD, so that the rails carry the reported power (commit 33d0175). The pad rows that the grid reached on this layout are given in run 114.
