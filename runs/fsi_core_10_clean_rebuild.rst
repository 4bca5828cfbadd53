fsi_core 10: rebuilt from a clean checkout, and signed off again with the new bench checks
==========================================================================================

Two whole runs of the partition's sign-off.

The first rebuilt the partition from a clean clone of commit 7aa71ad with ``make signoff-core`` (8 threads), from synthesis to GDS and views, and then ran the whole sign-off. The flow took about five minutes and gave a DEF identical to that of run 09, byte for byte; the GDS differs only in its time stamps. Sign-off gave SIGNOFF PASS in 3,322 s with the figures of run 09.

The second ran in the working tree at commit 7ea92fd, after the bench gained the east launch-phase assertion, the check of reset entry and two more ``bist_fault`` runs (12 runs in all). Layout and RTL are those of run 09.

::

    PASS  bench        17 of 17 items passed, 191 s
    PASS  mutants      2 of 2 items passed, 1645 s
    PASS  drc          3 of 3 items passed, 2752 s
    SIGNOFF PASS fsi_core: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The run was made with ``--record``, and its 19 figures equal those already in ``runs/signoff.csv`` (setup 0.337 ns, hold 0.124 ns, 27.3 mW, 31,973 cells after synthesis).
