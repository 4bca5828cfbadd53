radome_fsi 21: release 1.2
==========================

Release 1.2 is commit e766564. It differs from release 1.1 in one synthesis setting, made because CI failed on release 1.1. The RTL, the constraints and the layout flow are those of release 1.1.

Cause and fix
-------------

``.ci/run`` on release 1.1 failed at the floorplan check: 52.003% utilization at detailed placement (cells 643,221 um2, macros 779,620 um2, core 2,736,075 um2) against the 52% of the locked outline (run radome_fsi_20). The R19 fix adds one term to ``slot_mode``, but synthesis at its default effort gave 113 more cells than for release 1.0. ``make release`` does not run the floorplan check, so the release build did not show the failure.

The placed cell area is made up as follows (build of 0d531ec, 6_scan_stitch against 8_place_detail): the scan flops (369,149 um2) and the logic from synthesis, then a net 21,350 um2 from placement repair. The repair added 18,079 um2 of buffer trees for the fanout limit of 8 (reset, scan enable and 99 other nets) and 6,496 um2 in 895 tie cells, and its sizing took some of it back. Each of the 896 flops without a reset has its reset pin held by a tie cell of its own, since the repair keeps these nets short beside the reset pins. Neither is area to cut without a cost in noise or in slew. Synthesis itself reported that its estimate missed the 8.68 ns clock by 2.0% and that its high effort meets such misses more often. At high effort it gave 31,543 cells in place of 32,005, with the estimated miss down to 1.4%. Three settings were compared at placement on the same commit:

=================================== ========= ============ ================= =====================
synthesis setting                   cells     placed cells utilization       placement setup slack
                                              um2          at placement      after repair (ns)
=================================== ========= ============ ================= =====================
default effort (release 1.1)        32,005    643,221      52.003% (fail)    +1.172
area goal, default and high effort  31,968    649,709      52.2% (fail)      not read
high effort                         31,543    641,156      51.928% (pass)    +1.004
=================================== ========= ============ ================= =====================

The area goal came out larger after placement, so the high effort alone was taken (commit e766564, in the synthesis script). With high effort the synthesis warns (FLOW-064) that, in runs from power-up, some cells give x at the record banks' pins where both arms of an RTL choice in ``rtl/east_port.v:34`` agree. Sign-off's gate-level simulations (from random starts and from all ones) and the project's four-state check ``xcheck`` pass on this netlist. The floorplan check itself, the outline and the RTL are unchanged.

Build
-----

``make release SIGNOFF_THREADS=8`` ran in a fresh clone of e766564 with an empty build folder and ended with exit status 0 after about 9,000 s, on a machine shared with CI and a proof. The partition is run fsi_core_15, the chip run radome_fsi_21.

::

    SIGNOFF PASS fsi_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS radome_fsi: 30 passed; not applicable: frozen, rebuilt, faults, record
    fill_timing: PASS    fill_timing_bad: the check fails on negative setup slack
    start_edge_pop_bad: fails at the watchdog, as planned
    release runs:
    PASS  drc          3 of 3 items passed, 971 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS fsi_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS radome_fsi: 31 passed; not applicable: frozen, rebuilt, faults
    power_modes: PASS, 6 of 6 sessions reported
    handoff_bad: every faulty hand-off failed as it should

``.ci/run`` on e766564, in a fresh clone with an empty ``HOME`` and 4 threads, ended with exit status 0 after 1,925 s beside the release build. Its floorplan check reads::

    ok    utilization 51.9% (cells 641156 um2, macros 779620 um2), target 52%

Figures
-------

============================== ================ ================
figure                         release 1.1      release 1.2
============================== ================ ================
cells after synthesis          31,997           31,535
logic cells (sign-off count)   not recorded     30,137
utilization at placement       52.003%          51.928%
utilization routed             not recorded     52.9%
cell area at sign-off (um2)    672,946          668,614
wire length (m)                2.003            1.950
partition power, workload (mW) 27.7             27.4
chip power, workload (mW)      44.2             44.2
============================== ================ ================

Timing
------

Worst slack in ns, from the release runs and ``make flat_timing`` (``scripts/release_tables.py``):

===== ====== ============== ============= ================ =============== =============== ==============
mode  corner fsi_core setup fsi_core hold chip views setup chip views hold chip flat setup chip flat hold
===== ====== ============== ============= ================ =============== =============== ==============
func  slow   +0.757         +0.410        +2.046           +1.264          +0.709          +0.397
func  typ    +1.969         +0.242        +2.758           +0.875          +2.370          +0.235
func  fast   +2.643         +0.136        +3.135           +0.558          +2.933          +0.120
shift slow   +4.080         +0.377        +5.259           +0.484          +5.142          +0.397
shift typ    +5.088         +0.242        +6.752           +0.646          +6.742          +0.235
shift fast   +5.656         +0.136        +6.797           +0.773          +6.793          +0.120
bist  slow   +0.757         +0.410        +2.046           +1.264          +0.709          +0.397
bist  typ    +1.969         +0.242        +2.758           +0.875          +2.370          +0.235
bist  fast   +2.643         +0.136        +3.135           +0.558          +2.933          +0.120
===== ====== ============== ============= ================ =============== =============== ==============

The partition's setup margin fell from +1.518 ns to +0.757 ns. Its worst path is now the recovery check from the core reset synchronizer to ``east_q90_reg``, a falling-edge register of the forwarded clock that has half a period. The worst ``clk_core`` path of the flat chip is +0.709 ns, inside the interpolator. Hold is as before. Every mode's worst setup and hold path at the slow and fast corners, from ``scripts/worst_paths.py`` on the release runs' reports and the flat check's logs (slack in ns)::

    fsi_core func  slow setup 0.757  u_core_reset_sync.u_stage2 -> u_east.east_q90_reg (recovery)
    fsi_core func  slow hold  0.410  u_flyback.u_fft_engine.index2[2] -> u_flyback.u_fft_engine.index3[2]
    fsi_core func  fast setup 2.643  u_core_reset_sync.u_stage2 -> u_east.east_q90_reg (recovery)
    fsi_core func  fast hold  0.136  u_spec1.addr_reg[0] -> u_spec1.u_macro
    fsi_core shift slow setup 4.080  u_spi.miso_reg -> spi_miso
    fsi_core shift slow hold  0.377  adc_data[4] -> u_stream.u_cordic.g_iteration[0].y_reg[8]
    fsi_core shift fast setup 5.656  u_spi.miso_reg -> spi_miso
    fsi_core shift fast hold  0.136  u_spec1.addr_reg[0] -> u_spec1.u_macro
    chip     func  slow setup 2.046  u_core -> east_data[8]
    chip     func  slow hold  1.264  adc_data[4] -> u_core
    chip     func  fast setup 3.135  u_core -> east_data[3]
    chip     func  fast hold  0.558  spi_cs_n -> u_core
    chip     shift slow setup 5.259  u_core -> spi_miso
    chip     shift slow hold  0.484  adc_data[4] -> u_core
    chip     shift fast setup 6.797  adc_data[1] -> u_core
    chip     shift fast hold  0.773  adc_data[4] -> u_core
    flat     func  slow setup 0.710  u_stream.u_interpolator.pass_second -> u_stream.u_interpolator.sum[33]
    flat     func  slow hold  0.400  u_mbist.where_1[6] -> u_stream.u_writer.gas_point_value[13]
    flat     func  fast setup 2.930  u_core_reset_sync.u_stage2 -> u_east.east_q90_reg (recovery)
    flat     func  fast hold  0.120  u_spec1.addr_reg[0] -> u_spec1.u_macro
    flat     shift slow setup 5.140  u_spi.miso_reg -> spi_miso
    flat     shift slow hold  0.400  u_mbist.where_1[6] -> u_stream.u_writer.gas_point_value[13]
    flat     shift fast setup 6.790  adc_data[1] -> u_east.east_q90_reg
    flat     shift fast hold  0.120  u_spec1.addr_reg[0] -> u_spec1.u_macro

``bist`` has the paths of ``func``, and the flat rows name the partition's cells without the ``u_core/`` prefix. The recovery path is set by the half period of ``east_q90_reg``: more margin there would come from a copy of the synchronized reset placed beside the east port. The lowest hold figures, 0.120 to 0.136 ns at the fast corner, are the address of the spectrum bank ``u_spec1`` at its macro pin, where the flow's hold margin of 0.1 ns held; a larger hold margin into the macros would add to them. The functional SRAM read paths keep at least 1.972 ns (``u_spec1``, ``A_DOUT``) against the 0.43 ns of the specification (``sram_paths``), and the macro inputs at least 0.120 ns of hold.

With the chip's metal fill over the partition (``fill_timing``, wire capacitance +15.6%), ``clk_core`` setup at the slow corner goes from +0.709 ns to +0.538 ns, shift hold at the slow corner from +0.382 ns to +0.246 ns, and hold at the fast corner from +0.120 ns to +0.134 ns. Every mode passes.

Power and static drop
---------------------

From ``make power_modes``, each mode with its own activity; the limit is 1.5% per rail at each level:

========== ===== ======== ======= ========== ========== ======
level      mode  power mW pads mW VDD drop % VSS drop % result
========== ===== ======== ======= ========== ========== ======
fsi_core   func  27.50    -       0.0614     0.0544     pass
fsi_core   shift 24.78    -       0.0159     0.0136     pass
fsi_core   bist  52.70    -       0.0614     0.0544     pass
radome_fsi func  44.16    16.66   0.0673     0.1203     pass
radome_fsi shift 39.31    14.54   0.0606     0.1083     pass
radome_fsi bist  61.84    9.14    0.1288     0.2304     pass
========== ===== ======== ======= ========== ========== ======

Results, mutants and hand-off
-----------------------------

``make results`` passed (BIST in 10,253 cycles with each planted cell fault found in its macro alone, scan shift and capture through all eight chains, test-mode clocking, a latency of 32 cycles for every one of 10,240 words in the RTL and on the routed netlist), and each faulty case failed for its planted reason. ``make handoff`` and ``make pin_budgets`` (now reading the partition's view of each mode) ran on this build, and the port-budget table of *radome-fsi chip integration* comes from them.

Sign-off's mutation draw gives 90% (all modules) and 90% (control) at the partition, and 96.7% and 90% at the chip. Its survivors are ``record_writer.v:63``, ``adc_capture.v:28``, ``fft_engine.v:288``, ``spi_slave.v:143`` and ``gas_lines.v:140`` at the partition, and ``gas_lines.v:77``, ``slot_reader.v:24`` and ``phase_grid.v:82`` at the chip. Each has a proof, and every proof passes on this RTL (runs radome_fsi_11, 14, 18 and 22). The proof of ``slot_reader.v:24`` had to be mended for the register that the R18 fix added (run radome_fsi_22).

Density
-------

This record first listed density as not run. The chip's locked limits set ``density = true`` under ``[decks]`` (``signoff/radome_fsi.limits.toml``), and the chip's DRC ran the kit's density deck on the filled, sealed GDS in the whole run and again in the release run. The deck item of both chip reports reads::

    "name": "deck", "status": "pass",
    "text": "ran 863 KLayout rules, density; markers in .../signoff/radome_fsi/drc"
    "drc_violations": {"value": 0, ...}

The density deck ran its 37 rules (``AFil.g`` to ``AFil.g3``, ``GFil.g``, ``M1.j`` to ``M5.k``, ``M1Fil.h`` to ``M5Fil.k``, ``TM1.c`` to ``TM2.d``, ``LBE.i`` and ``Slt.i_M1`` to ``Slt.i_TM2``) over the die of 6,249,059.98 um2 in 1,187 s (1,215 s in the release run), and ``density.lyrdb`` holds no marker in either run. The window rules (``AFil.g2``, ``AFil.g3``, ``M1Fil.h`` to ``M5Fil.k``, 800 um windows at a 400 um step, 25% to 65% of Activ and 25% to 75% of each metal) found no window out of bounds. The global figures of ``density.log``, the same in both runs:

========== ======= ======= =======
layer      density minimum maximum
========== ======= ======= =======
Activ      39.15%  35%     55%
GatPoly    22.43%  15%
Metal1     44.11%  35%     60%
Metal2     42.64%  35%     60%
Metal3     49.26%  35%     60%
Metal4     51.98%  35%     60%
Metal5     53.43%  35%     60%
TopMetal1  43.36%  25%     70%
TopMetal2  58.48%  25%     70%
LBE        0.00%           20%
========== ======= ======= =======

The partition's limits name no density, since the partition carries no metal fill of its own, and both of its reports note ``"density was not checked"``. Its area is counted in the chip's run, whose GDS holds the partition under the chip's fill. The note on the extra rules in the build's output above is the partition's release run (590 rules). The chip's release run ran the extra rules as well, 863 rules in all.

Open items
----------

* ``signoff/pending`` holds the row ``cells_limit`` of release 1.0.
* The floorplan check holds utilization to at most 52% and has no lower bound. Its faulty case passes the utilization line at 26.6% and fails on the outline instead.
* Not run: the kit's extra DRC rules in the partition's release run (left out above 10,000 cells; the whole runs and the chip's release run ran them) and the kit's own run of the full rule deck on the final GDS. Density was checked at the chip (above).
