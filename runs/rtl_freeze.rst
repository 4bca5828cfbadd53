RTL freeze
==========

The RTL is frozen at the sources of commit 994537f, which later commits leave unchanged. Every later change to ``rtl/`` needs a reason from a report, a review finding or a failing test, and is recorded here.

State at the freeze
-------------------

=========================================== ==============================================
item                                        value
=========================================== ==============================================
bench runs                                  10 of 10 pass at both levels
line coverage                               98.7% (1,807 of 1,830 lines)
branch coverage                             97.9% (977 of 998 branches)
mutants, all modules                        26 of 30 caught (bar 26)
mutants, control logic                      17 of 20 caught (bar 14)
cells after synthesis                       31,981 (``TAPS`` = 4)
placed standard-cell area                   641,897 um2 (run fsi_core_03)
macro area                                  779,620 um2
=========================================== ==============================================

Coverage comes from the sign-off command's coverage check at commit 50a2376, and the mutation scores from its run after the bench's test-mode and slow-ADC checks (commit 8ae67d0). The four mutants that survive change nothing at any pin: a read enable that is also high during BIST writes (the kit allows this as write-through), a record word written once early and then overwritten, a capture register whose reset value never enters the FIFO, and an idle work-bank address during the split pass.

Outline at 52% utilization
--------------------------

Utilization counts standard cells (fill, decap and tap excluded) and macros over the core. With the placed area above, 52% gives a core of 2,733,687 um2, and a core 1.3 tall to 1 wide is 1450.1 um by 1885.2 um. On the placement grid (0.48 um sites, 3.78 um rows) that is 3,022 sites by 499 rows, 1450.56 um by 1886.22 um, at 51.95%.

The chip keeps its ring of 420 um on each side (seal ring, bond pads, pad cells and the channel around the partition), so the ``radome_fsi`` die for this core is 2290.56 um by 2728.18 um.

================ =================== =================== ===============
level            outline now (um)    outline at 52% (um) utilization now
================ =================== =================== ===============
``fsi_core``     1500 x 1958.04      1450.56 x 1886.22   48.4% placed, 49.4% routed
``radome_fsi``   2340 x 2800         2290.56 x 2728.18
================ =================== =================== ===============

The layouts so far use the outline of the plan's floorplan table. Moving to the outline at 52% shortens the front end and the east strip by about 25 um each and the north-west region by about 72 um; the macro columns keep their widths.
