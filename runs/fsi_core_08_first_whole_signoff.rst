fsi_core 08: first whole sign-off of the partition
==================================================

The whole sign-off ran on the routed partition of run 06 (commit a2488ac, the plan's outline of 1500 x 1958.04 um), with 6 jobs, in 55 minutes. DRC with the kit's extra rules took 55 minutes of that and the mutation check 45.

Every check that judges the design passed. The failures were rows of the pending list that no longer covered anything, and three items that the run itself had caused or could not yet judge::

    PASS  slack        60 of 60 items passed
    PASS  clocks       27 of 27 items passed
    PASS  electrical   28 of 28 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    FAIL  drc          3 of 4 items passed      (stale row only)
    FAIL  lvs          11 of 12 items passed    (stale row only)
    FAIL  gatesim      20 of 21 items passed    (stale row only)
    OPEN  crossings    6 of 9 items passed
    FAIL  sdc          30 of 31 items passed
    figures: power_mw=27.541 setup_slack_ns=0.5412 hold_slack_ns=0.14329 synth_cells=31973

Crossings listed 723 paths with no entry: the FIFO's Gray pointers and words, the SPI request and acknowledge toggles with their held words, the chip select, and the domain resets. Each now has an entry with its reason (commit 51f1431), and the crossings check passes on its own. The failing ``sdc`` and ``exceptions`` items came from the shift constraints, which were edited while the run read them (the tester's output hold changed from 1 ns to 0, commit 59efa7f); the run judged the new file against the old limits and stale line numbers. The ``record`` item needs a run with ``--record``, which the next whole run makes.

================================== ============ ============
figure                             sign-off     limit
================================== ============ ============
worst setup slack (ns)             +0.541       0
worst hold slack (ns)              +0.143       0
power at the workload (mW)         27.5
static drop, VDD / VSS             0.04% / 0.04% 1.5%
DRC markers                        0            0
LVS                                clean
mutants, all / control             26/30, 17/20 26, 14
line / branch coverage             98.7% / 97.9% 90%
================================== ============ ============

The partition has since moved to the outline at 52% (run 07), and the next whole run judges that layout.
