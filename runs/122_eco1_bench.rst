122 Testbench of release 1.1
============================

The testbench of release 1.0.1 on the patched RTL of release 1.1 failed five of its twelve runs, at the two differences that Interface, Revisions gives::

    spi:    check failed: after reset: CHIP_ID reads 5451, expected 5450 (mask ffff)
    tps:    check failed: sync word missed, frame 3: EVENTS 004c, expected 000c (may also hold 0002)

The bist_fault run and both resets runs failed on CHIP_ID as spi did. The ECO's patch now holds the testbench, the reference model and the unit test of release 1.1, written from Interface (Registers, wake_n, Loss of lock, Concurrent requests, Revisions), Specification, SPI slave, register file and mode control (Register file, Mode control), and rows E1 to E10 of Design review. The released files are unchanged, and the copy's tb/run_test.sh builds the bench from the copy.

The register model gives CHIP_ID 0x5451, CONTROL[6] WAKE_ON_LOSS and EVENTS[6], and the rule of a loss event, which wakes only with WAKE_ON_LOSS as it stood in the loss cycle. Its self-check covers both settings, wake_n already low, and a CONTROL write, a release and an EVENTS read in the loss cycle, and it failed on two scratch copies of the model, one whose loss always wakes and one that applies a CONTROL write before the loss of the same cycle. model/check_model.py passes on the copy.

Chip testbench
--------------

Every check of release 1.0.1 stands. The register table takes CHIP_ID 0x5451 and 0x007F as the writable bits of CONTROL, so spi, resets and bist_fault compare release 1.1's reset values and settings. The two losses of release 1.0.1, both with AUTO_REACQUIRE and with WAKE_ON_LOSS at 0, now also expect EVENTS[6], and still no EVENTS[4] and wake_n high. The new cases join four runs.

.. list-table::
   :header-rows: 1

   * - Run
     - New case
     - Row
   * - spi
     - WAKE_ON_LOSS written alone reads 0x0040, 0xFFFF written to CONTROL reads 0x007F, and a write of 0x0010 clears bit 6 again
     - E10
   * - resets
     - rst_n with WAKE_ON_LOSS set returns CONTROL to 0x0010, with wake_n high
     -
   * - tps
     - a sync loss made by TEST_TPS blocks (two blocks to reach sync, then a missed sync word at LOCK_CFG 1) with WAKE_ON_LOSS and AUTO_REACQUIRE sets EVENTS[6], [4], [3] and [2], pulls wake_n low and restarts acquisition. The same with neither bit and wake_n already low sets EVENTS[6] and [2] alone and stays in tracking.
     - E2
   * - lockloss
     - a warm start on track2k with WAKE_ON_LOSS alone, the signal replaced by noise from the useful part of symbol 3. EVENTS is read after every transform start. It holds EVENTS[5] alone at starts 1 to 11, EVENTS[6], [5] and [4] with wake_n low at start 12, the 8th incoherent start because start 4 is coherent, and EVENTS[5] alone at starts 13 to 15, still in tracking.
     - E5, E9
   * - lockloss
     - the same outage reported again by a sync loss made by TEST_TPS bits in tracking, with EVENTS[6], [4] and [2] set again and wake_n already low
     - E2, E5, E8
   * - lockloss
     - AUTO_REACQUIRE then written with the pilot count at 8 restarts acquisition with EVENTS[3] alone, and wake_n stays low
     - E6

.. list-table::
   :header-rows: 1

   * - Route
     - WAKE_ON_LOSS
     - AUTO_REACQUIRE
     - Run
   * - sync
     - 0
     - 1
     - tps, release 1.0.1's case
   * - sync
     - 1
     - 1
     - tps
   * - sync
     - 0
     - 0
     - tps, wake_n low
   * - sync
     - 1
     - 0
     - lockloss, wake_n low
   * - pilot
     - 0
     - 1
     - lockloss, release 1.0.1's case
   * - pilot
     - 1
     - 0
     - lockloss

The pilot route with both bits set and with both clear was in lockloss at commit 03fc177 and was taken out at commit b553139. Each pilot-route loss takes about eight 2K symbols (2.1 ms of simulated time), and with both cases the bench's sum read 30.8 to 43.3 s in seven sign-off runs. The unit test has the pilot route at both values of AUTO_REACQUIRE, and the wake follows EVENTS[6] whichever route set it (Interface, Loss of lock). For the same reason tps lost two sync losses, with WAKE_ON_LOSS alone and wake_n low (commit 5970e31), which lockloss has, and with neither bit and wake_n high (commit b553139).

Bench sum
---------

Simulated time grows in lockloss and tps, and by a few frames in spi and resets. Each run was also timed alone on one core, the shorter of two runs, with the sign-off builds of the bench of commit b553139 and of release 1.0.1's bench, one after the other.

.. list-table::
   :header-rows: 1

   * - Run
     - clk_sys cycles, 1.0.1
     - clk_sys cycles, 1.1
     - Alone on one core, 1.0.1
     - Alone on one core, 1.1
   * - lockloss
     - 1,869,454
     - 2,276,496
     - 9.55 s
     - 12.28 s
   * - tps
     - 655,386
     - 743,082
     - 3.22 s
     - 3.78 s
   * - spi
     - 116,634
     - 118,457
     - 0.46 s
     - 0.47 s
   * - resets, both runs
     - 308,480
     - 310,394
     - 1.51 s
     - 1.73 s
   * - modes, unchanged
     - 860,524
     - 860,524
     - 4.67 s
     - 6.12 s
   * - all twelve
     -
     -
     - 26.3 s
     - 31.8 s

The bench sum of the twelve runs is 31.8 s against the limit of 40 s. The modes run is the same in both benches, so 1.45 s of the difference is the machine's. Sign-off's own figure, with four runs at a time, read 29.2, 30.0, 32.6, 32.8, 34.2 and 40.0 s in six runs of the bench of commits b553139 and cb19db0, and 26.8 to 34.5 s for release 1.0.1's bench between them. The run that read 40.0 s is over the limit, and the figure moves with the load of the machine.

Unit test
---------

control_loss_tb joins mode control and the register file as the core does. It hands write and read requests over as the SPI slave does and drives sync_lost, fft_start, pilot_ok and wake_event in given cycles. The cycles W and R are measured once from the ports, as the cycle before a register output or rd_data first shows the request, and every read checks that ack_toggle answers in R + 2. tests/unit/control/run.sh runs it, with the two released benches, from zeros and from two random start states, and all nine runs pass. The two released benches only take CHIP_ID 0x5451 and the new port. The builds go to build/tpsmon_eco1/unit, beside the copy, so that the patch made from the copy leaves them out.

Each check was seen to fail on a bad input, a scratch copy of the patched RTL with one term changed, which is not committed.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
     - Bad input that failed it
   * - loss and field-change wake in one cycle, both settings
     - one fall of wake_n, EVENTS[6], [4] and [2]
     - wake term of the register file with XOR in place of OR (E3)
   * - loss in W - 1 or W of a WAKE_CTRL release, both settings
     - wake_n stays low only for a loss in W with WAKE_ON_LOSS
     - release ahead of the loss wake, loss that wakes without WAKE_ON_LOSS
   * - loss in R - 1 or R of an EVENTS read
     - the read of R returns no EVENTS[6], and the next read does
     - the read clearing the events of its own cycle
   * - loss in W or W + 1 of a CONTROL write that flips WAKE_ON_LOSS
     - the loss in W takes the old value, the loss in W + 1 the new one
     - WAKE_ON_LOSS taken from the write in its own cycle
   * - two losses with wake_n low, both settings
     - EVENTS[6] each time, EVENTS[4] again only with WAKE_ON_LOSS (E2)
     - loss that wakes without WAKE_ON_LOSS, loss that wakes only while wake_n is high
   * - loss in W + 1 or W + 2 of a write of SOFT_RESET or RUN 0
     - recorded in W + 1, not in W + 2, idle from W + 2
     - loss dropped once a stop is written, loss also in idle, stop that needs both SOFT_RESET and RUN 0
   * - AUTO_REACQUIRE flipped in the loss cycle, both routes
     - the sync route acts on the old value, the pilot route on the new one (E6)
     - sync route registered a cycle late, pilot route also acting in the 8th start's cycle, pilot route acting only in that cycle
   * - AUTO_REACQUIRE written later with the pilot count at 8
     - acquisition with EVENTS[3] alone (E6)
     - pilot count cleared once it reaches 8
   * - sync loss in W + 1 or W + 2 of RUN 2 written in tracking, in every cycle of a start from idle, in the first cycle of tracking
     - EVENTS[2] alone in the start, W + 2 its first cycle, EVENTS[6] from the first cycle of tracking (E7)
     - loss also in start tracking, TRACKING to start tracking on the previous RUN, a start of three cycles
   * - EVENTS read 5 and 6 cycles after a sync loss, 6 and 7 after a pilot loss
     - EVENTS[3] first in the second read of each pair (E9)
     - sync route registered a cycle late, pilot route also acting in the 8th start's cycle
   * - lock_loss outside the tracking state, in every cycle
     - never
     - loss also in start tracking, loss also in idle
   * - the bench's own steps (request lags, warm start, lock, field-change wake, release, read answer)
     - as the specification gives them
     - WAKE_MASK from the high byte, start tracking that never ends, lock with int_found inverted, field-change wake outside acquisition and tracking, release on bit 1, plain reads never answered

The new checks of the chip testbench were seen to fail in the same way, on the RTL with one term changed: CHIP_ID 0x5450, CONTROL six bits wide, CONTROL reset 0x0050, a sticky CONTROL[6], wake_n reset low, a loss that wakes without WAKE_ON_LOSS, no sync route, a pilot step at the 7th start, a pilot step at every start from the 7th, a wake only by the sync route, a wake only while wake_n is high, a pilot count cleared at 8, a restart that releases wake_n, AUTO_REACQUIRE ignored by either route, and EVENTS[6] also set by a decoded block. The TPS sync, the tracking state before each sync loss and the transform count of the signal-loss case failed with them too.

Sign-off and the netlist
------------------------

``signoff run signoff/tpsmon_eco1.toml --only lock,design,bench,mutants,coverage -j 4 --out build/signoff/eco1_function`` on commit cb19db0 ended::

    PASS  design       14 of 14 items passed, 2 s
    PASS  bench        17 of 17 items passed, 100 s
    PASS  coverage     3 of 3 items passed, 112 s
    PASS  mutants      2 of 2 items passed, 624 s
    SIGNOFF PARTIAL tpsmon_eco1 (not signed off): 4 passed; not applicable: lock; not run: gatesim, ...

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.0.1 (run 119)
     - Release 1.1
   * - bench
     - 12 of 12 runs
     - 12 of 12 runs
   * - lines
     - 98.6%
     - 98.6% (3,677 of 3,729)
   * - branches
     - 97.9%
     - 97.9% (2,538 of 2,592)
   * - mutants, all
     - 29 of 30
     - 29 of 30
   * - mutants, control
     - 19 of 20
     - 19 of 20

The survivors are 31 and 108 of release 1.0.1, which the unit test tests/unit/mutant_proofs proves. The draw holds no mutant in the logic that release 1.1 adds, so the bad inputs above stand for it. Coverage leaves no line or branch of that logic out.

lockloss, spi and tps pass on the synthesized netlist of the patched RTL (46,116 cells, 7,386 registers), through the copy's ``tb/run_test.sh -n build/tpsmon_eco1/synth.v`` with the bench of commit b553139, with the same checks and clk_sys cycles as on the RTL.

Not run
-------

- E1 has no bench case, because it needs about 600 symbols (Design review).
- E4, the scan shift on the layout of release 1.1, belongs to the layout's checks and was not run here.
- FFT_HOLD in tracking (E8) is not run, as Design review states.
- Sign-off's gate-level runs, the other nine bench runs on a netlist, and the runs from random starts that CI gives resets, spi, bist_fault and lockloss were not run on release 1.1.
- The pilot route with WAKE_ON_LOSS and AUTO_REACQUIRE both set or both clear is not in the chip bench (see above).
