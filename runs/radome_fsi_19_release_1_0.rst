radome_fsi 19: release 1.0
==========================

Release 1.0 is commit 2280cf0, the RTL of the freeze with the restart fix of design review R18 and the ECO's margin for the chip's fill (run radome_fsi_17). ``make release SIGNOFF_THREADS=8`` ran in a fresh clone of that commit, with an empty build folder, and ended with exit status 0 after 3,527 s. It built both levels from the RTL, ran each level's whole sign-off with ``--record``, the project's own checks on the routed design, the bench runs ``restart_end`` and ``restart_end_early``, and the faulty case of each check, then each level's sign-off under the release bars (``--release``) in a run of its own, beside ``make results``, ``make power_modes`` and ``make handoff`` with their faulty cases. ``.ci/run`` passed on a second fresh clone of the same commit with an empty ``HOME`` in 649 s. The partition is run fsi_core_13 and the chip run radome_fsi_19.

::

    SIGNOFF PASS fsi_core: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS radome_fsi: 30 passed; not applicable: frozen, rebuilt, faults, record
    flat_timing: PASS    view_flat_table: PASS    fill_timing: PASS
    restart_end: BENCH PASS    restart_end_early: BENCH PASS
    release runs:
    PASS  drc          3 of 3 items passed
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    SIGNOFF PASS fsi_core: 30 passed; not applicable: frozen, rebuilt, levels, faults
    PASS  goals        6 of 6 items passed
    PASS  record       23 of 23 items passed
    SIGNOFF PASS radome_fsi: 31 passed; not applicable: frozen, rebuilt, faults

Both levels are signed off in ``func``, ``shift`` and ``bist`` at the slow, typical and fast corners, with the die-area goals of the locked limits (2,736,075 um2 for the partition, 6,249,060 um2 for the chip). The whole runs ran the DRC with the kit's extra rules and found no marker.

Timing
------

Worst slack in every mode and corner. The partition's columns and the chip's view columns come from the release runs, the chip's flat columns from ``make flat_timing``, which reads the partition's netlist and parasitics inside the chip.

===== ====== ============== ============= ================ =============== =============== ==============
mode  corner fsi_core setup fsi_core hold chip views setup chip views hold chip flat setup chip flat hold
===== ====== ============== ============= ================ =============== =============== ==============
func  slow   +0.140         +0.431        +2.224           +0.858          +0.743          +0.406
func  typ    +0.680         +0.245        +2.847           +0.900          +2.665          +0.239
func  fast   +0.987         +0.132        +3.177           +0.688          +3.127          +0.136
shift slow   +4.319         +0.187        +5.686           +0.123          +5.559          +0.117
shift typ    +5.195         +0.245        +6.633           +0.420          +6.623          +0.239
shift fast   +5.696         +0.125        +6.718           +0.605          +6.714          +0.136
bist  slow   +0.140         +0.431        +2.224           +0.858          +0.743          +0.406
bist  typ    +0.680         +0.245        +2.847           +0.900          +2.665          +0.239
bist  fast   +0.987         +0.132        +3.177           +0.688          +3.127          +0.136
===== ====== ============== ============= ================ =============== =============== ==============

Worst paths at the slow and fast corners:

============== ======= ====== ======== ============================================== ==========================================
level, view    mode    check  slack    start                                          end
============== ======= ====== ======== ============================================== ==========================================
fsi_core       func    setup  +0.140   ``adc_data[4]`` (ADC budget, scan input)       ``u_cordic.g_iteration[0].x_reg[15]``/SCD
fsi_core       func    hold   +0.132   ``u_interpolator.product_low[1][0]``           ``u_interpolator.sum[1]`` (fast)
fsi_core       shift   setup  +4.319   ``u_spi.miso_reg`` (falling edge)              ``spi_miso``
fsi_core       shift   hold   +0.125   ``u_fifo.wr_gray[3]``                          ``u_fifo.rd_ptr[3]`` (fast)
chip, views    func    setup  +2.224   ``u_core``                                     ``east_data[9]``
chip, views    shift   hold   +0.123   ``adc_data[3]``                                ``u_core`` (slow)
chip, flat     func    setup  +0.743   ``u_distance_calc.low[0]``                     ``u_distance_calc.high[32]``
chip, flat     shift   hold   +0.117   ``adc_data[3]``                                ``u_cordic.g_iteration[0].x_reg[17]`` (slow)
============== ======= ====== ======== ============================================== ==========================================

Every mode's worst setup and hold path at the slow and fast corners, as ``scripts/worst_paths.py`` gives them from the release runs' timing reports and the flat check's logs (slack in ns)::

    fsi_core  func  slow setup  0.140  adc_data[4] -> u_stream.u_cordic.g_iteration[0].x_reg[15]$_DFF_P_
    fsi_core  func  slow hold  0.431  u_flyback.u_fft_engine.y_real3[15]$_DFF_P_ -> u_flyback.u_fft_engine.y_real3[16]$_DFF_P_
    fsi_core  func  fast setup  0.987  adc_data[4] -> u_stream.u_cordic.g_iteration[0].x_reg[15]$_DFF_P_
    fsi_core  func  fast hold  0.132  u_stream.u_interpolator.product_low[1][0]$_DFF_P_ -> u_stream.u_interpolator.sum[1]$_DFFE_PP_
    fsi_core  shift slow setup  4.319  u_spi.miso_reg$_DFF_NN0_ -> spi_miso
    fsi_core  shift slow hold  0.187  adc_data[0] -> u_rec2.wdata_reg[1]$_DFF_PN0_
    fsi_core  shift fast setup  5.696  u_spi.miso_reg$_DFF_NN0_ -> spi_miso
    fsi_core  shift fast hold  0.125  u_stream.u_capture.u_fifo.wr_gray[3]$_DFFE_PN0P_ -> u_stream.u_capture.u_fifo.rd_ptr[3]$_DFFE_PN0P_
    fsi_core  bist  slow setup  0.140  adc_data[4] -> u_stream.u_cordic.g_iteration[0].x_reg[15]$_DFF_P_
    fsi_core  bist  slow hold  0.431  u_flyback.u_fft_engine.y_real3[15]$_DFF_P_ -> u_flyback.u_fft_engine.y_real3[16]$_DFF_P_
    fsi_core  bist  fast setup  0.987  adc_data[4] -> u_stream.u_cordic.g_iteration[0].x_reg[15]$_DFF_P_
    fsi_core  bist  fast hold  0.132  u_stream.u_interpolator.product_low[1][0]$_DFF_P_ -> u_stream.u_interpolator.sum[1]$_DFFE_PP_
    chip  func  slow setup  2.224  u_core -> east_data[9]
    chip  func  slow hold  0.858  adc_data[5] -> u_core
    chip  func  fast setup  3.177  u_core -> east_data[9]
    chip  func  fast hold  0.688  spi_cs_n -> u_core
    chip  shift slow setup  5.686  u_core -> spi_miso
    chip  shift slow hold  0.123  adc_data[3] -> u_core
    chip  shift fast setup  6.718  adc_data[2] -> u_core
    chip  shift fast hold  0.605  adc_data[0] -> u_core
    chip  bist  slow setup  2.224  u_core -> east_data[9]
    chip  bist  slow hold  0.858  adc_data[5] -> u_core
    chip  bist  fast setup  3.177  u_core -> east_data[9]
    chip  bist  fast hold  0.688  spi_cs_n -> u_core
    flat  func  slow setup  0.740  u_core/u_flyback.u_spectrum_peak.u_distance_calc.low[0]$_DFFE_PN0P_ -> u_core/u_flyback.u_spectrum_peak.u_distance_calc.high[32]$_DFFE_PN0P_
    flat  func  slow hold  0.410  u_core/u_flyback.u_fft_engine.magnitude_real[0]$_DFF_P_ -> u_core/u_wb0.b_wdata_reg[17]$_DFF_PN0_
    flat  func  fast setup  3.130  u_core/u_core_reset_sync.u_stage2$_DFF_PN0_ -> u_core/u_east.east_q90_reg$_DFF_NN0_
    flat  func  fast hold  0.140  u_core/u_stream.u_capture.u_fifo.g_entry[23].entry_data[3]$_DFF_P_ -> u_core/u_stream.u_capture.u_fifo.g_entry[22].entry_data[2]$_DFF_P_
    flat  shift slow setup  5.560  u_core/u_spi.miso_reg$_DFF_NN0_ -> spi_miso
    flat  shift slow hold  0.120  adc_data[3] -> u_core/u_stream.u_cordic.g_iteration[0].x_reg[17]$_DFF_P_
    flat  shift fast setup  6.710  adc_data[2] -> u_core/u_east.east_q90_reg$_DFF_NN0_
    flat  shift fast hold  0.140  u_core/u_stream.u_capture.u_fifo.g_entry[23].entry_data[3]$_DFF_P_ -> u_core/u_stream.u_capture.u_fifo.g_entry[22].entry_data[2]$_DFF_P_
    flat  bist  slow setup  0.740  u_core/u_flyback.u_spectrum_peak.u_distance_calc.low[0]$_DFFE_PN0P_ -> u_core/u_flyback.u_spectrum_peak.u_distance_calc.high[32]$_DFFE_PN0P_
    flat  bist  slow hold  0.410  u_core/u_flyback.u_fft_engine.magnitude_real[0]$_DFF_P_ -> u_core/u_wb0.b_wdata_reg[17]$_DFF_PN0_
    flat  bist  fast setup  3.130  u_core/u_core_reset_sync.u_stage2$_DFF_PN0_ -> u_core/u_east.east_q90_reg$_DFF_NN0_
    flat  bist  fast hold  0.140  u_core/u_stream.u_capture.u_fifo.g_entry[23].entry_data[3]$_DFF_P_ -> u_core/u_stream.u_capture.u_fifo.g_entry[22].entry_data[2]$_DFF_P_

``bist`` has the paths of ``func``. The partition's worst setup is still an ADC input into a scan input, timed in ``func`` by the port budget, whose 7.1 ns outside leave 1.58 ns inside. More margin there would come from a chain head nearer its scan-in port, or from a hold cell that stays beside the head. The hold figures near 0.12 ns are scan inputs in shift at the slow corner and a FIFO pointer path at the fast corner, where the flow's hold margin of 0.1 ns held. The functional SRAM read paths keep at least 1.927 ns (``u_spec1``, ``A_DOUT``) against the 0.43 ns that the specification asks for (``sram_paths``). With the chip's metal fill over the partition, the partition's worst setup is +0.093 ns and its worst hold +0.093 ns (``adc_data[0]`` into chain 0 in shift), and ``clk_core`` keeps +0.576 ns (``fill_timing``).

Power and static drop
---------------------

Each mode with its own activity, from ``make power_modes`` (method in run radome_fsi_12). The limit is 1.5% per rail at each level.

========== ===== ======== ======= ========== ========== ======
level      mode  power mW pads mW VDD drop % VSS drop % result
========== ===== ======== ======= ========== ========== ======
fsi_core   func  28.23    -       0.0733     0.0551     pass
fsi_core   shift 25.30    -       0.0159     0.0138     pass
fsi_core   bist  53.18    -       0.0733     0.0551     pass
radome_fsi func  44.89    16.66   0.0690     0.1234     pass
radome_fsi shift 39.93    14.63   0.0618     0.1106     pass
radome_fsi bist  62.32    9.14    0.1300     0.2325     pass
========== ===== ======== ======= ========== ========== ======

Sign-off's own power check gives 28.1 mW and 0.072% at the partition, and 44.2 mW and 0.120% (``VSS``) at the chip, for the workload. ``scripts/release_tables.py`` wrote the two tables above from the release reports, the flat timing report and the power report. It stops when a mode, a corner or a level is missing, and failed on a power report without its BIST rows.

BIST, scan and latencies
------------------------

``make results`` passed on the routed netlists, and ``make results_bad`` failed each faulty case for its planted reason.

* BIST: a fault-free run passes all eight macros. One stuck cell in each macro, on port A of every macro and on port B of both work banks, is reported failing for that macro alone with its first failing address, in the RTL and on the routed chip netlist (22 runs pass). A run takes 10,253 core cycles.
* Scan: eight chains from ``adc_data[0..7]`` to ``east_data[0..7]`` of 737, 737, 737, 737, 737, 736, 736 and 736 flops, 5,893 in all (spread 0.1%). Load, capture and unload passed through every chain on the routed partition netlist. In test mode all 5,913 clock pins trace to ``clk_core`` through the test-mode clock multiplexers, and every reset pin to ``rst_n`` through the reset multiplexers or to a tie (0 unexpected drivers).
* Resampled word latency: 32 core cycles for every word in the runs ``workload``, ``ppm_fast`` and ``ppm_slow``, in the RTL and on the routed chip netlist (10,240, 10,240 and 5,120 words). The bench predicts each word's completing pop from the pins and takes the edge at which the east slot register loads it.
* Phase accumulation and grid index: the routed partition matches the one-cycle reference over 35,241 cycles, 2,152 phase steps and 1,024 crossings, with no mismatch.

Hand-off
--------

``make handoff`` filled ``build/handoff/fsi_core`` (GDS, abstract LEF, Liberty per mode and corner, netlists with and without physical cells, SPEF per corner, SDC per mode) and ``build/handoff/radome_fsi`` (the sealed and filled GDS, netlists, SPEF per corner, SDC per mode), each with ``manifest.csv``. Every view was opened again in its own session, and ``make handoff_bad`` failed on the empty view, the missing views and the renamed pin. *radome-fsi chip integration*, *Hand-off* lists the files.

Mutants
-------

The release's draws leave four survivors at the partition (28/30 of all modules, 18/20 of the control logic) and three at the chip (29/30, 18/20), with line and branch coverage of 99.1% and 98.2%. Every survivor of this and the earlier draws, with its answer:

======================== ======= ===================================================== ========
mutant                   level   answer                                                run
======================== ======= ===================================================== ========
``sweep_ctrl.v:73``      chip    killed, bench run ``events``                          11
``mbist_ctrl.v:104``     chip    killed, ``bist_fail`` only with ``bist_done``         11
``record_writer.v:63``   core    proved by the equivalence checker                     11
``sram_tp_512x32.v:133`` core    killed, SRAM model enable check                       15
``sram_tp_512x32.v:114`` chip    killed, SRAM model enable check                       15
``sram_sp_512x32.v:28``  core    killed, SRAM model enable check                       15
``sram_tp_512x32.v:130`` core    killed, SRAM model enable check                       16
``spi_slave.v:143``      core    proved by the equivalence checker on its unit         14
``adc_capture.v:28``     core    proved by k-induction on its unit                     14
``phase_grid.v:82``      chip    proved by k-induction on its unit                     14
``slot_reader.v:24``     chip    proved by k-induction on its unit                     14
``gas_lines.v:140``      core    proved on the fixed RTL, checker and k-induction      18
``fft_engine.v:288``     core    proved at the macro pins, resting on the macro        18
                                 ignoring its address while ``MEN`` is low
``gas_lines.v:77``       chip    miss, the partition's proof undecided at 484 s        18
======================== ======= ===================================================== ========

The enable checks sit in the SRAM models, not in the bench, because sign-off's design check refuses a bench that reaches inside the design (run radome_fsi_15). ``gas_lines.v:77`` stays without a test or a proof.

Open items
----------

``signoff/pending`` holds one row, which did not block the release:

.. list-table::
   :header-rows: 1
   :widths: 14 62 24

   * - item
     - cause
     - figure
   * - ``cells_limit``
     - the locked limit of 64,000 cells is twice the specification's planned 32,000, so sign-off's size check would pass up to 96,000; the project's own count holds synthesis to 1.5 times 32,000
     - 30,957 logic cells, 31,884 after synthesis

Not run: the kit's extra DRC rules in the release runs, which leave them out above 10,000 cells, and the kit's own run of the full rule deck on the final GDS. What was not analyzed for the hand-off is listed in *radome-fsi chip integration*, *Not analyzed*.

Correction: this record first said that density was not run and that sign-off does not check it. The chip's locked limits have set ``density = true`` under ``[decks]`` since they were first taken (commit c8167a8), so the chip's DRC runs the kit's density deck on the filled GDS, as it did when it failed ``M1Fil.h`` to ``M5Fil.h`` over the unfilled partition in run radome_fsi_05. Only the partition's reports note ``"density was not checked"``, since its own limits name no density. The reports of this build were not read again for this correction. Those of release 1.2, with the same limits, read ``"ran 863 KLayout rules, density"`` with 0 markers at the chip (run radome_fsi_21, *Density*).
