Partition sign-off, third run
=============================

``signoff run signoff/pimc_part.toml --record`` (6 cores) at commit
0400fd2, on the partition of route_part_r2 with its GDS streamed again by
the stage of commit 2f7becb (the stream now places hardened blocks from the
DEF; the partition has none, so only the file's date changed). The top
reads this GDS, and its levels check wants a whole run of the partition on
it. The run took about 40 minutes beside the top's sign-off run::

    SIGNOFF PASS pimc_part: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    figures: ... setup_slack_ns=0.002144 hold_slack_ns=0.000245 power_mw=30.102 ...

The figures equal those of signoff_part_r2, and ``runs/signoff.csv`` was
written again by this run.
