fsi_core 12: the chip's metal fill in the partition's parasitics
================================================================

The chip fills Metal1 to Metal5 and TopMetal1 over the partition, but the partition's SPEF, from which its own timing, its views and the chip's flat timing come, is extracted from the partition's database alone. Every signal wire of the partition therefore sees less capacitance in timing than on silicon. This run measures the difference with ``make fill_timing`` on the layout of commit 8337d0f (partition run fsi_core_11 and chip run radome_fsi_08), with the scripts of commit b95bb1c. The SRAM path and flat timing checks below ran at commit 55054dc, which holds the same checks.

Method
------

``scripts/fill_shapes.py`` reads the chip's filled GDS, takes the fill (datatype 22) of Metal1 to Metal5 and TopMetal1 that lies inside the partition's die area, moves it into the partition's frame and cuts it into boxes. ``scripts/fill_extract.tcl`` draws these boxes into a copy of ``final.odb`` as one special net of use ``GROUND`` and extracts it with the kit's rules as the flow's final stage does, including the corner spread of 1.12 (slow) and 0.88 (fast) on the capacitance. A control extraction of the same copy without the fill net gave the capacitance of the flow's ``final.spef`` on every net, so every difference below comes from the fill.

The fill is modelled as grounded. Floating fill couples each wire to its neighbours in series through the fill, so its effect lies between no fill and grounded fill. The two extractions bracket it, and the slack of each check is taken at the worse of the two. TopMetal2 fill is left out, since TopMetal1 lies between it and the highest signal layer (Metal5). No Activ or GatPoly fill is placed over the partition.

::

    Metal1: 64209 boxes, 502471 um2 over fsi_core
    Metal2: 160666 boxes, 957132 um2 over fsi_core
    Metal5: 92820 boxes, 999356 um2 over fsi_core
    fill_shapes: 478852 boxes in build/fill_timing/fill_timing/fill_shapes.txt
    wire capacitance, nominal: 296.82 pF on 38142 nets without fill, 342.23 pF on 38142 nets with fill (+15.3%)

``scripts/fill_timing.tcl`` then times ``func``, ``shift`` and ``bist`` at the slow and fast corners in one session for each set of parasitics, with the partition's own constraints and propagated clocks.

Results
-------

=====  ======  =====  =========  =========  =========  ================================================================================
mode   corner  check  no fill    with fill  change     worst path with fill
=====  ======  =====  =========  =========  =========  ================================================================================
func   slow    setup  +0.331 ns  +0.249 ns  -0.082 ns  ``adc_data[7]`` to ``u_cordic.g_iteration[6].y_reg[13]`` (SCD)
func   slow    hold   +0.395 ns  +0.369 ns  -0.026 ns  ``u_interpolator.g_history[2].value[2][4]`` to ``u_cordic.stage_valid[5]`` (SCD)
func   fast    setup  +1.080 ns  +1.067 ns  -0.013 ns  ``adc_data[5]`` to ``u_cordic.g_iteration[3].y_reg[14]`` (SCD)
func   fast    hold   +0.132 ns  +0.132 ns  0.000 ns   ``u_fft_engine.first_word[15]`` to ``u_fft_engine.y_real3[12]`` (SCD)
shift  slow    setup  +4.534 ns  +4.404 ns  -0.130 ns  ``u_spi.miso_reg`` to ``spi_miso``
shift  slow    hold   +0.275 ns  +0.208 ns  -0.067 ns  ``adc_data[4]`` to ``u_capture.capture_data[4]``
shift  fast    setup  +5.809 ns  +5.760 ns  -0.049 ns  ``u_spi.miso_reg`` to ``spi_miso``
shift  fast    hold   +0.132 ns  +0.132 ns  0.000 ns   as in ``func``
bist   slow    setup  +0.331 ns  +0.249 ns  -0.082 ns  as in ``func``
bist   slow    hold   +0.395 ns  +0.369 ns  -0.026 ns  as in ``func``
bist   fast    setup  +1.080 ns  +1.067 ns  -0.013 ns  as in ``func``
bist   fast    hold   +0.132 ns  +0.132 ns  0.000 ns   as in ``func``
=====  ======  =====  =========  =========  =========  ================================================================================

Every slack stays positive, and the check passes. The figures without fill are those of the flow's extraction (``final.rpt``), which differ by a few picoseconds from the sign-off's own (+0.337 ns setup and +0.124 ns hold in run fsi_core_11). The worst setup path of ``func`` and ``bist`` is the idle scan input of a chain head, timed by the crossing bound from ``adc_clk``. The core clock's own register paths lose most:

============  ============  ==========  ==========  =========
mode, corner  path group    no fill     with fill   change
============  ============  ==========  ==========  =========
func, slow    ``clk_core``  +0.477 ns   +0.299 ns   -0.178 ns
func, slow    ``east_clk``  +2.893 ns   +2.776 ns   -0.117 ns
func, slow    asynchronous  +1.516 ns   +1.411 ns   -0.105 ns
shift, slow   asynchronous  +14.005 ns  +13.602 ns  -0.403 ns
============  ============  ==========  ==========  =========

The worst ``clk_core`` path with fill runs from ``u_fft_engine.stage[0]`` to ``u_fft_engine.twiddle1[4]`` through the twiddle address decode. A report of that path and its nets in a session of its own (``report_checks`` and ``report_net`` on the same database and SPEF) gives +0.681 ns without fill and +0.299 ns with it. Two long nets driven by small cells take most of the loss:

====================================  =============  ==========  ===================  ================
driver                                wire, no fill  wire, fill  cell delay, no fill  cell delay, fill
====================================  =============  ==========  ===================  ================
``rebuffer27434`` (``sg13g2_buf_2``)  121 fF         152 fF      0.486 ns             0.559 ns
``remap27036`` (``sg13g2_nand2_1``)   109 fF         124 fF      1.052 ns             1.204 ns
====================================  =============  ==========  ===================  ================

The repair after routing saw these nets without fill, so a NAND2 of the smallest size was left to drive about 0.12 pF. The fix belongs at that cause. Either the partition's layout carries fill of the chip's pattern before its final extraction, so that repair, views and sign-off all see it, or the repair after routing keeps a setup margin of about 0.2 ns on the ``clk_core`` paths, which would upsize or buffer such drivers. Neither was done in this run, because both change flow stages and the layout.

The functional SRAM paths were timed with ``make sram_paths CHECKS_STAGE=final``, once with each set of parasitics. The read paths gain a little and the input paths lose a little, which fits a later clock at the memories, every setup slack stays far above the specification's floor of 0.43 ns, and every hold slack is positive:

=================  =============================  ==============================
figure             no fill                        with fill
=================  =============================  ==============================
worst read setup   +1.872 ns (``u_spec1``)        +1.890 ns (``u_spec1``)
worst input setup  +6.132 ns (``u_rec0``)         +6.017 ns (``u_rec0``)
worst hold         +0.149 ns (``u_rec2`` inputs)  +0.167 ns (``u_spec0`` inputs)
=================  =============================  ==============================

The chip's flat timing (``make flat_timing`` with the partition's SPEF replaced by that with fill) moves from +0.477 ns to +0.299 ns of setup and from +0.132 ns to +0.103 ns of hold. The worst hold is then ``adc_data[4]`` to ``u_core/u_capture.capture_data[4]`` in ``shift`` at the slow corner. The top's own wires were extracted without fill in both runs.

The faulty case ``make fill_timing_bad`` reads ``tests/cases/fill_timing_bad.sdc``, which raises the setup uncertainty of ``clk_core`` by 0.6 ns. The check then fails as it should::

    FAIL before func slow setup: slack -0.123 ns
    FAIL after func slow setup: slack -0.301 ns
    fill_timing: 4 failures

Not run
-------

* The typical corner, and sign-off itself with the fill. The sign-off command extracts its own parasitics without the fill, so its figures are unchanged.
* The partition's timing views were not rebuilt from the filled SPEF, so the chip's timing through the views (+2.018 ns, +0.178 ns) still leaves the fill out. The flat figures above include it for the partition.
* No floating-fill extraction was made. Its slack lies between the two columns, and in every row the column with fill is the lower one or equal.
* The fill is that of the current chip GDS. A change of the partition's routing changes the fill, so ``make fill_timing`` must run again after ``make chip_gds``.
