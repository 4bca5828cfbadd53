radome_fsi 10: worst paths and margins of both levels in every mode
===================================================================

This record gives the worst setup and the worst hold path of each mode at the slow and fast corners, at both levels, and what sets each of them. No layout was changed. The figures come from three sources:

* the reports of the sign-off runs fsi_core_11 and radome_fsi_08 (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), made from the sources of commit 0cb5da9, whose layout sources equal those of 8337d0f
* the flat timing check, run again at commit 55054dc on the same chip and partition layout (the check is unchanged since 8337d0f), once with the partition's SPEF and once with the SPEF that includes the chip's fill (run fsi_core_12)
* the functional SRAM path check on the partition's ``final`` layout, at the same commit

``scripts/worst_paths.py`` took the worst path of each report and split it into launch and capture clock latency, cell and wire delay, port budget, library time and uncertainty. The column "set by" names the part that decides the slack. In every table ``bist`` gives the same paths and figures as ``func``, because the BIST enable only changes a case value that none of these paths passes, so its rows are left out.

Partition
---------

Sign-off run fsi_core_11 (commit 0cb5da9, layout of 8337d0f):

=====  ======  =====  =========  ==============================================================================  ============================
mode   corner  check  slack      startpoint to endpoint                                                          set by
=====  ======  =====  =========  ==============================================================================  ============================
func   slow    setup  +0.337 ns  ``adc_data[5]`` to ``u_cordic.g_iteration[3].y_reg[14]`` (SCD)                  port budget, hold delay cell
func   slow    hold   +0.431 ns  ``u_word_delay.g_stage[1].data[12]`` to ``u_writer.gas_point_value[13]`` (SCD)  clock skew
func   fast    setup  +1.081 ns  as at the slow corner                                                           port budget, hold delay cell
func   fast    hold   +0.124 ns  ``u_fft_engine.y_imag2[9]`` to ``u_fft_engine.y_imag3[9]``                      clock skew
shift  slow    setup  +4.490 ns  ``u_spi.miso_reg`` to ``spi_miso``                                              port budget
shift  slow    hold   +0.267 ns  ``adc_data[3]`` to ``u_cordic.g_iteration[0].x_reg[15]`` (SCD)                  capture clock latency
shift  fast    setup  +5.742 ns  ``u_spi.miso_reg`` to ``spi_miso``                                              port budget
shift  fast    hold   +0.124 ns  as in ``func``                                                                  clock skew
=====  ======  =====  =========  ==============================================================================  ============================

The worst setup path in ``func`` is the scan input of a chain head, idle in this mode but timed by the 8.68 ns bound on paths from ``adc_clk`` to ``clk_core``. After the 7.1 ns input delay it has 1.58 ns, of which the hold delay cell ``hold27802`` takes 0.62 ns, the input buffer 0.25 ns and the scan pin's setup 0.36 ns. The delay cell is there for the hold of the same path in ``shift``.

Both worst hold paths are a single clock-to-output between two flops whose clocks come from different branches. At the fast corner ``y_imag2[9]`` and ``y_imag3[9]`` hang below the FFT datapath's clock gate on two branches whose clocks differ by 0.113 ns (0.054 ns of it returned as reconvergence pessimism), against 0.14 ns of clock-to-output.

In ``shift`` the scan clock's half period of 20 ns, less 12 ns of output delay and 1.2 ns of uncertainty, sets the setup of ``spi_miso``, which the falling-edge ``u_spi.miso_reg`` launches 1.67 ns after the clock edge. The hold at the scan inputs is set by the capture clock, which reaches ``x_reg[15]`` 1.66 ns after the port edge through the CORDIC's clock gate, against the 1.0 ns minimum input delay. Two hold delay cells cover the difference.

With the chip's fill in the parasitics the worst ``clk_core`` register path becomes ``u_fft_engine.stage[0]`` to ``u_fft_engine.twiddle1[4]`` at +0.299 ns (slow), set by two long nets with small drivers, and the worst hold of ``shift`` at the slow corner falls to +0.208 ns (run fsi_core_12).

The functional SRAM paths, from ``make sram_paths CHECKS_STAGE=final`` with the functional and with the BIST constraints (``FUNC_SDC=sdc/fsi_core_bist.sdc``):

====  ===================================  ====================================  ====================================
mode  worst read setup                     worst input setup                     worst hold
====  ===================================  ====================================  ====================================
func  +1.872 ns (``u_spec1``, ``A_DOUT``)  +6.132 ns (``u_rec0``, ``A`` inputs)  +0.149 ns (``u_rec2``, ``A`` inputs)
bist  +1.872 ns (``u_spec1``, ``A_DOUT``)  +6.132 ns (``u_rec0``, ``A`` inputs)  +0.149 ns (``u_rec2``, ``A`` inputs)
====  ===================================  ====================================  ====================================

Every row passes the specification's floor of 0.43 ns of setup slack. The two modes agree, because the check times the macros' functional pins, and the macros' Liberty views time those pins whatever the BIST enable holds. The BIST pins are timed by sign-off among all paths, but no check of the project's reports them apart.

Chip through the partition's views
----------------------------------

Sign-off run radome_fsi_08 (commit 0cb5da9, layout of 8337d0f):

=====  ======  =====  =========  ===============================  =======================
mode   corner  check  slack      startpoint to endpoint           set by
=====  ======  =====  =========  ===============================  =======================
func   slow    setup  +2.018 ns  ``u_core`` to ``east_data[10]``  output pad, port budget
func   slow    hold   +0.745 ns  ``adc_data[4]`` to ``u_core``    port budget
func   fast    setup  +3.091 ns  ``u_core`` to ``east_data[10]``  output pad, port budget
func   fast    hold   +0.778 ns  ``spi_cs_n`` to ``u_core``       port budget
shift  slow    setup  +5.021 ns  ``u_core`` to ``east_data[10]``  view arc, output pad
shift  slow    hold   +0.178 ns  ``adc_data[3]`` to ``u_core``    view hold time
shift  fast    setup  +6.804 ns  ``adc_data[2]`` to ``u_core``    port budget
shift  fast    hold   +0.602 ns  ``adc_data[3]`` to ``u_core``    view hold time
=====  ======  =====  =========  ===============================  =======================

The east port is launched by the partition on the falling core edge and captured against the forwarded ``east_clk``. At the slow corner the view's arc to ``east_data[10]`` takes 3.30 ns and the 30 mA pad 4.41 ns into the 10 pF board load. The forwarded clock takes 2.64 ns in the view and 3.92 ns in its own pad, so most of the pad delay cancels, and the 8.7 ns output delay and 0.52 ns of uncertainty set the rest. The hold paths are input ports against their own clock pads. At ``spi_cs_n`` the view's hold time is -0.90 ns, and at ``adc_data[3]`` in ``shift`` it is +0.66 ns, which is the partition's scan-input hold above seen from the pin.

Chip, flat
----------

``make flat_timing`` at commit 55054dc on the radome_fsi_08 chip and the fsi_core_11 partition. The check's design table gives three digits and its path logs two, so the paths are named from the logs:

=====  ======  =====  =========  =========  ============================================================================  =====================
mode   corner  check  no fill    with fill  worst path without fill                                                       set by
=====  ======  =====  =========  =========  ============================================================================  =====================
func   slow    setup  +0.477 ns  +0.299 ns  ``u_interpolator.pass_first`` to ``u_interpolator.product_low[0][24]``        logic depth
func   slow    hold   +0.395 ns  +0.369 ns  ``u_cordic.z_start_reg[4]`` to ``u_cordic.g_iteration[0].z_reg[4]``           clock skew
func   fast    setup  +2.987 ns  +2.948 ns  ``u_east.east_data_reg[13]`` to ``u_spec1.rdata_reg[31]`` (SCD)               half period
func   fast    hold   +0.132 ns  +0.132 ns  ``u_fifo.g_entry[18].entry_data[9]`` to ``u_fifo.g_entry[19].entry_data[9]``  clock skew
shift  slow    setup  +5.757 ns  +5.606 ns  ``u_spi.miso_reg`` to ``spi_miso``                                            port budget
shift  slow    hold   +0.172 ns  +0.103 ns  ``adc_data[3]`` to ``u_cordic.g_iteration[0].x_reg[15]`` (SCD)                capture clock latency
shift  fast    setup  +6.800 ns  +6.801 ns  ``adc_data[2]`` to ``u_east.east_q90_reg`` (SCD)                              port budget
shift  fast    hold   +0.132 ns  +0.132 ns  ``u_cordic.z_start_reg[4]`` to ``u_cordic.g_iteration[0].z_reg[4]``           clock skew
=====  ======  =====  =========  =========  ============================================================================  =====================

The flat ``func`` setup is a register path of 37 cells and 7.45 ns in the interpolator, which the partition's own sign-off shows behind the scan-input path above. The fast-corner setup path is a scan hop launched by ``east_q90`` on the falling core edge, so it has half a period. With fill the worst setup path of ``func`` becomes ``u_fft_engine.stage[0]`` to ``twiddle1[4]``, and the worst hold of ``shift`` at the slow corner ``adc_data[4]`` to ``u_capture.capture_data[4]``. The east port keeps +2.002 ns of setup with fill (+2.129 ns without).

Next steps for margin
---------------------

In ``func`` the partition's worst path is the idle route from a scan input to its chain head. A shorter hold delay cell there, as far as the hold of ``shift`` allows, or chain heads placed next to the west pins would gain the most. Among register paths the FFT twiddle decode comes first once the fill is counted, and in the chip the east port's margin rests on the 30 mA pad into 10 pF.

In ``shift`` the hold at the scan inputs is set by 1.66 ns of clock latency against the 1.0 ns minimum input delay. Scan-input flops on an earlier tap of the tree, or a hold margin of 0.15 ns in the repair after the tree, would raise it. The fast corner's +0.124 ns comes from the skew between two branches below the FFT datapath's clock gate, which one shared leaf buffer for the pipeline stages would remove.

In ``bist`` the paths are those of ``func``, so the same steps apply. The memories' BIST pins should also get rows of their own in the SRAM path check, which today covers the functional pins only.

Not run
-------

Sign-off was not run again, and the typical corner was not looked at. The chip's figures through the views leave out the fill, because the views were not rebuilt from the filled SPEF.
