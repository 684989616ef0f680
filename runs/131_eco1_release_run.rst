131 Release run of release 1.1 at the commit of run 129
=======================================================

The second clean checkout of run 127 was brought to commit 3d77250 (3fe6d4a, the commit of run 129, and its run records) with ``git pull --ff-only`` and no local change. ``make build/tpsmon/final.gds build/tpsmon_eco1/final.gds`` redid nothing (10 s), with the final DEFs of run 129 (13a5766cf4b9 and 53d451056ef8). ``signoff run signoff/tpsmon_eco1.toml --release -j 8 --out build/signoff/release_eco1`` started at 16:11 with the machine otherwise idle and ended after 58 minutes (exit 0)::

    SIGNOFF PASS tpsmon_eco1: 31 passed; not applicable: rebuilt, levels, faults

Every check of run 127 passed again with the same item counts. The run read the same 49 files as the ECO level's run in run 129, each with the same hash but final.gds, which is equal to run 129's by ``flow/gds_hash.py``. Every figure equals run 129's but the bench's run time (28.8 s against 29.9 s). The record check found the figures within 2% of runs/signoff.csv. What a release run leaves out is given in run 127.
