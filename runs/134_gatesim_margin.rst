134 Gate-level runs against their time-out
==========================================

On another machine of the same kind, the whole sign-off of release 1.1 at commit 3fe6d4a failed its gate-level check: the final netlist's lockloss run gave no verdict within the 20-minute time-out of a run from seed1, seed2, seed3 and all ones (2,276,495 clk_sys cycles, 22.1 ms simulated), and the same run alone afterwards took 1,227 s of one core. Release 1.0.1's lockloss (1,869,454 cycles) passed there but needs about 1,000 s at that speed. Run 129 on this machine had passed with 1,157 to 1,167 s, within 3% of the time-out.

Release 1.0.1's bench is frozen, so its level takes sign-off's own means: ``patience = 2`` in signoff/tpsmon.toml doubles every tool's time-out, so a gate-level run has 40 minutes. Release 1.1 takes the same setting, so its chip bench keeps all twelve runs and nothing leaves it (commit b68929f). The compact level, which runs release 1.1's bench, has it too.

Alone on one core
-----------------

The longest runs were repeated from the .cmd files of run 129's gate-level check, each pinned to a core of its own with taskset, four at a time, on an otherwise idle machine that was starting the layout of run 132. The simulator's own wall time:

.. list-table::
   :header-rows: 1

   * - Level, netlist, run
     - Wall time (s)
     - Share of 1,200 s
     - Share of 2,400 s
   * - release 1.1, final, lockloss from seed1
     - 1,073.2
     - 89.4%
     - 44.7%
   * - release 1.0.1, final, lockloss from seed1
     - 865.9
     - 72.2%
     - 36.1%
   * - release 1.1, final, acquisition from seed1
     - 471.4
     - 39.3%
     - 19.6%
   * - release 1.1, synthesized, lockloss from seed1
     - 413.7
     - 34.5%
     - 17.2%

With the doubled time-out, the longest run of each level ends within two thirds of it alone on one core (44.7% and 36.1%), and the other machine's 1,227 s is 51%.

Every run in a whole sign-off run
---------------------------------

``python3 flow/gatesim_times.py signoff/LEVEL.toml build/signoff/LEVEL --csv FILE`` reads the simulator's wall time from every run log of a sign-off run's gate-level check, on both netlists and from all four starts, with the time-out that the configuration gives, and fails on a log without a wall time (seen on a log cut short). runs/134_gatesim_tpsmon.csv and runs/134_gatesim_tpsmon_eco1.csv are its output for run 132, 96 runs a level. These runs shared the machine with the sign-off run's other checks on eight threads, and in release 1.1's case also with the project checks of release 1.0.1 and a gate-level run of the compact level on three threads, so they are slower than alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Longest run
     - Wall time (s)
     - Share of the 2,400 s time-out
     - Next longest
   * - release 1.0.1
     - final netlist, lockloss from seed1
     - 961.4
     - 40.1%
     - final acquisition 518.1 s, final modes 445.6 s, synthesized lockloss 373.2 s
   * - release 1.1
     - final netlist, lockloss from seed3
     - 1,275.2
     - 53.1%
     - final acquisition 556.7 s, synthesized lockloss 478.8 s, final modes 476.5 s

Release 1.1's lockloss on the final netlist took 1,251 to 1,275 s from its four starts in this run, more than the old time-out of 1,200 s, so under this load the run at commit 3fe6d4a would have failed here as well.
