117 BIST fault run
==================

The bist run passes on RAM models without faults, so it cannot show the fail path, and the BIST collar's fail flag of fft RAM 5 survived the mutant set of run 115 (mutant 7). The bench run bist_fault (commit 0552228) sticks a read-data bit of one RAM at 0 and then at 1, in every RAM in turn, and each such run must fail that RAM alone in BIST_STATUS and BIST_FAIL. Its fault was a module of the bench bound into the PDK's core model. Sign-off's design check refused that bind (bench/inside), so the run was built only by ``tb/run_test.sh`` and stayed outside sign-off's bench.

Commit 38a0c14 moved the fault into a RAM model of the project's own (``tb/sram_models.v``), which signoff/tpsmon.toml names for both RAM macros. Commit d978635 put bist_fault among the twelve sign-off runs in place of bist, with seven fault sessions that show every RAM's fail flag and BIST_FAIL bit (Project checks, BIST fault run).

.. list-table::
   :header-rows: 1

   * - Figure
     - Bench of commit 5f74364
     - Bench of commit d978635
   * - in sign-off's bench
     - no, the design check refuses the bind
     - yes, in place of bist
   * - mutant 7 in sign-off's mutant set
     - survives (28 of 30 and 19 of 20 caught)
     - caught by bist_fault (29 of 30 and 19 of 20)
   * - the run on the RTL
     - 24 runs with a fault and three without, 252 checks in 335,825 clk_sys cycles
     - 91 checks in 130,004 clk_sys cycles (1.26 ms of chip time), 45 RAM faults applied

The runs below were made with the bench of commit 5f74364 on the RTL of commit 839bb8b and on the routed netlist of release 1.0 (commit 9eb648a), whose RTL is the same but for the assertions. A bench or configuration changed by hand to be wrong is named as such and was not committed.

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
   * - sign-off, ``--only design,bench,mutants``, on a copy with ``+test=bist_fault`` in place of ``+test=bist`` and RAM_FAULT set (not committed)
     - RTL
     - design fails on bench/inside, as above. The bench passes (the twelve runs 34.7 s together, bist_fault 2.2 s), and 29 of 30 and 19 of 20 mutants are caught, mutant 7 by bist_fault, in 638 s on four cores

In place of bist, bist_fault would add about 1.7 s to the twelve sign-off runs, whose sum moved between 20.9 and 39.1 s with the load of the machine, against the limit of 40 s (run 118).

The runs below were made with the bench of commit d978635 on the RTL and on the routed netlist of release 1.0.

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

Not run at these commits: sign-off's gate-level group as a whole. The project's check bist_netlist still runs ``+test=bist`` on the PDK's RAM models. Release 1.0.1 then ran bist_fault in sign-off's bench, in its gate-level group on the synthesized and routed netlists and in its mutant set, and every one passed, with mutant 7 caught (run 119).
