125 Sign-off of the ECO level, run again
========================================

The ECO level's sign-off run of run 124 was killed for lack of memory, so the same clean checkout of commit 8f89369, with both layouts as run 124 built them, ran ``signoff run signoff/tpsmon_eco1.toml -j 8 --record --out build/signoff/tpsmon_eco1`` alone, starting at 08:10.

It ended after 81 minutes::

    SIGNOFF PASS tpsmon_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

Every check passed, gatesim (24 items, the gate-level runs on both netlists from three random starts and all ones), mutants (29 of 30 and 19 of 20, survivors 31 and 108), drc (every deck with the extra rules) and goals (6 of 6) among them. The record check wrote the level's 16 figures to runs/signoff.csv: setup +1.094 ns, hold +0.082 ns, 47.40 mW at acquisition, 46,084 synthesized cells by sign-off's count, 4,290,805 um of signal wire. The frozen check gave 21 cells added, none removed, moved or resized, and 63 nets routed again, the figures of run 123. The bench's runs took 31.4 s together on the RTL.

Not run: the release run of the level, which compares these figures with runs/signoff.csv from a second clean checkout, for lack of time in the session.
