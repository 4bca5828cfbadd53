radome_fsi 09: the partition's views per mode, and the chip's sign-off reading them
===================================================================================

Until this run the partition had one Liberty view a corner, written in ``func`` mode, and the chip's sign-off read it in every mode. ``make views`` now writes a view for each mode and corner (``fsi_core_MODE_CORNER.lib``), each in a session of its own and from that mode's constraints as the flow reads them, less the ``set_driving_cell`` lines. The chip's configuration gives ``shift`` and ``bist`` three corners of their own and names the partition's view by corner, so each mode is timed through its own view. The chip's flow reads the functional slow view. The runs below are of commit c773837 (views 5b790e6, chip 061c0d9 and ae80a54, comparison 83d0db0 and cda16b2, clock arcs c773837) and the delay check at f3a5b20, on the partition's layout of run fsi_core_11, which was not rebuilt.

Views
-----

The ``func`` and ``bist`` views carry the forwarded clock's arc and the 15 falling-edge east arcs. The shift views keep the model's own arcs, since in shift mode ``east_clk`` and the east outputs are scan data of ``scan_clk``. The ``bist`` views differ from the ``func`` views only in their library name, since the case on the BIST enable changes no boundary arc.

Each view holds its own corner's delays. ``make view_delays`` (``scripts/view_delays.py``) finds every delay arc of a mode at all three corners and slower at slow than at typ, and at typ than at fast: 100 arcs in func and bist and 88 in shift, with the least ratio 1.55 from slow to typ and 1.46 from typ to fast. ``make view_delays_bad`` gives the fast shift view the slow view's delays and fails on all 88 arcs. Late clock-to-output at the smallest input transition and load, from the views:

====== ====== ================ ============ ============
mode   corner ``east_data[0]`` ``east_clk`` ``spi_miso``
====== ====== ================ ============ ============
func   slow   3.012 ns         2.889 ns     1.238 ns
func   typ    1.862 ns         1.819 ns     0.783 ns
func   fast   1.222 ns         1.216 ns     0.528 ns
shift  slow   2.115 ns         2.872 ns     2.069 ns
shift  typ    1.328 ns         1.806 ns     1.316 ns
shift  fast   0.884 ns         1.206 ns     0.892 ns
====== ====== ================ ============ ============

In shift mode every arc starts at ``clk_core``, while the functional view times ``spi_miso`` from ``spi_sclk`` and the east outputs from the falling edge of ``clk_core``.

Chip sign-off
-------------

``signoff run signoff/radome_fsi.toml --only timing,layout,power,ir -j 4`` passed every check it ran:

::

    PASS  slack        54 of 54 items passed
    PASS  corners      21 of 21 items passed
    PASS  constrained  26 of 26 items passed
    PASS  macros       45 of 45 items passed
    PASS  ir           2 of 2 items passed
    figures: die_area_um2=6.2491e+06 core_area_um2=2.9698e+06 cell_area_um2=228.61 wire_length_um=7154.1
             power_mw=44.163 period_ns=8.68 setup_slack_ns=2.1572 hold_slack_ns=0.17814 timed_endpoints=124
             exceptions=19 excepted_endpoints=160 max_delays_ns=80.3 multicycles=3
    SIGNOFF PARTIAL radome_fsi (not signed off): 15 passed

The other checks of the groups (antenna, placement, routing, parasitics, electrical, grid, clocks, exceptions, sdc, power) passed too. The corners check finds a slow corner with max RC and a fast one with min RC in each mode (items ``span/func``, ``span/shift`` and ``span/bist``).

Worst slack at the slow corner, with the functional view in every mode (run radome_fsi_08) and with each mode's own view:

====== ======================= ======================= =============================================
mode   setup, 08 / 09          hold, 08 / 09           note
====== ======================= ======================= =============================================
func   +2.018 / +2.157 ns      +0.745 / +0.745 ns      east port, clock arcs without derates
bist   +2.018 / +2.157 ns      +0.745 / +0.745 ns      as func
shift  +5.021 / +5.883 ns      +0.178 / +0.178 ns      worst output was ``east_data[10]``, now ``spi_miso``
====== ======================= ======================= =============================================

Through the functional view, shift mode left ``spi_miso`` and the inputs ``adc_data[1]``, ``adc_data[6]``, ``adc_data[8]`` to ``adc_data[11]``, ``adc_frame`` and ``spi_mosi`` untimed, because their arcs start at ``adc_clk`` or ``spi_sclk``, which are held low in that mode. It also launched the east outputs on falling edges of ``scan_clk``, half a period early: the east outputs had at worst +5.02 ns of setup and +27.34 ns of hold, against +26.63 ns and +5.90 ns through the shift view and +26.53 ns and +5.99 ns flat. The slack rows of the shift corner went from 61 to 79, and ``timed_endpoints`` from 115 to 124.

Forwarded clock arc
-------------------

The first comparison showed the east port through the view 111 ps (setup) and 185 ps (hold) short of flat timing at the slow corner. The model's arcs are nominal, and the chip derates them, but ``flow/clock_arcs.tcl`` measured the arrival at ``east_clk`` with the partition's derates in force, so the forwarded clock was derated twice. The views now reset the derates to 1.0 before the clock arcs are measured. The arc from ``clk_core`` to ``east_clk`` went from 3.034 ns to 2.889 ns (late, slow corner), and the east port now lies within 28 ps of flat.

Views against flat timing
-------------------------

``make view_flat`` (``scripts/view_flat_table.py``) takes the worst slack of each group of the partition's pins from the sign-off run's ``timing`` folder and from the rows of ``make flat_timing``, which gained rows for ``east_clk``, the status outputs, the asynchronous and test inputs and, in shift, the scan ports (``adc_data[7:0]`` and ``east_data[7:0]``). Slack in ns, view against flat, differences over 50 ps marked; ``none`` where neither run has a path. The ``bist`` rows equal the ``func`` rows to the picosecond.

====== ====== ========== ======== ======== ======== ======== ======== ========
mode   corner group      setup    setup    diff     hold     hold     diff
                         view     flat              view     flat
====== ====== ========== ======== ======== ======== ======== ======== ========
func   slow   adc        7.534    6.244    +1.290*  0.745    0.739    +0.006
func   slow   east data  2.157    2.129    +0.028   2.863    2.891    -0.028
func   slow   spi in     7.266    5.799    +1.467*  2.130    2.117    +0.013
func   slow   spi_miso   6.293    6.167    +0.126*  31.112   31.212   -0.100*
func   slow   status     8.934    10.480   -1.546*  none     none
func   slow   async      7.557    6.221    +1.336*  none     none
func   fast   adc        8.229    7.706    +0.523*  0.868    0.866    +0.002
func   fast   east data  3.148    3.140    +0.008   2.799    2.818    -0.019
func   fast   spi in     8.135    7.530    +0.605*  0.778    0.774    +0.004
func   fast   spi_miso   10.419   10.346   +0.073*  27.352   27.406   -0.054*
func   fast   status     13.964   14.591   -0.627*  none     none
func   fast   async      8.222    7.695    +0.527*  none     none
shift  slow   adc        6.702    6.691    +0.011   0.178    0.172    +0.006
shift  slow   scan in    6.702    6.691    +0.011   0.178    0.172    +0.006
shift  slow   east data  26.625   26.531   +0.094*  5.898    5.987    -0.089*
shift  slow   scan out   26.666   26.574   +0.092*  5.925    6.015    -0.090*
shift  slow   east_clk   25.891   25.794   +0.097*  6.748    6.839    -0.091*
shift  slow   spi in     25.031   25.000   +0.031   0.673    0.664    +0.009
shift  slow   spi_miso   5.883    5.757    +0.126*  26.733   26.833   -0.100*
shift  slow   status     24.930   24.831   +0.099*  6.413    6.488    -0.075*
shift  slow   async      14.989   13.516   +1.473*  none     none
shift  slow   test       14.364   13.131   +1.233*  none     none
shift  fast   adc        6.804    6.800    +0.004   0.601    0.599    +0.002
shift  fast   scan in    6.804    6.800    +0.004   0.601    0.599    +0.002
shift  fast   east data  30.721   30.665   +0.056*  2.260    2.320    -0.060*
shift  fast   scan out   30.733   30.677   +0.056*  2.265    2.327    -0.062*
shift  fast   east_clk   30.400   30.343   +0.057*  2.601    2.662    -0.061*
shift  fast   spi in     26.121   26.110   +0.011   0.799    0.795    +0.004
shift  fast   spi_miso   10.400   10.327   +0.073*  22.627   22.680   -0.053*
shift  fast   status     30.223   30.166   +0.057*  2.435    2.478    -0.043
shift  fast   async      18.104   17.490   +0.614*  none     none
shift  fast   test       17.779   17.261   +0.518*  none     none
====== ====== ========== ======== ======== ======== ======== ======== ========

Two causes account for the marked differences.

Paths bounded by ``set_max_delay -ignore_clock_latency`` differ by the partition's clock insertion delay: the crossings from ``adc_clk`` and ``spi_sclk`` into ``clk_core`` (the worst ``adc`` and ``spi in`` setup rows in func), ``rst_n`` and ``sweep_start``, ``scan_en`` in shift, and the status outputs. The view folds the insertion delay from its clock pin to the registers into the setup arcs of the inputs and the clock-to-output arcs of the outputs, where the bound cannot leave it out. The views list this delay in their clock tree path arcs, for ``clk_core`` at the slow corner between 0.44 and 2.89 ns over the tables' range of transition and load. Inputs therefore show more slack through the view than flat, by 1.23 to 1.47 ns at the slow corner and 0.52 to 0.61 ns at the fast one, and the status outputs less. This is a limit of timing through a view, and for these groups flat timing, which passes, is the reference.

Outputs captured by an ideal clock at the chip's port (``spi_miso`` in every mode, every output in shift) differ by the chip's own nets between the pads and the ports, which the two runs extract differently. For ``spi_miso`` at the slow corner the flat report has ``0.28 25.28 v spi_sclk (in)`` and ``0.09 32.33 ^ spi_miso (out)``, the sign-off report ``0.2463 25.2463 v spi_sclk (in)`` and ``0.0000 32.2074 ^ spi_miso (out)``, while the partition's arcs agree within 0.06 ns. The difference is 0.08 to 0.13 ns at the slow corner and 0.05 to 0.07 ns at the fast one, and it is not the view's. In func the east port is launched and captured through such nets alike, so there it cancels.

``make view_flat_bad`` replaces the status outputs' setup rows of the flat run in func mode by ``none`` and fails on them (``FAIL func slow status max: paths in one run only``); it is part of ``checks_bad``. The script fails on a missing folder or file, an unparsed line, and a group with paths in one run only or, where paths are expected, in neither.

Not run, and open points
------------------------

- The partition's ``corners`` and ``rebuilt`` checks were run alone: ``PASS corners 15 of 15 items passed``, ``rebuilt`` not applicable. No check of the partition reads its views, and its configuration lists no ``[[rebuilt]]`` view.
- No whole sign-off run was made. Against ``runs/signoff.csv`` the chip's ``setup_slack_ns`` moves from 2.018 to 2.157 ns (6.9%) and ``timed_endpoints`` from 115 to 124, so the ``record`` check fails until a whole run records them. DRC, LVS and the function checks of the chip were not run; ``make chip_gds`` reran only the chip's synthesis and timing report, with an unchanged netlist, and its layout stages found their inputs unchanged.
- The sign-off's kit-named corners read the OpenROAD platform's cell Liberty (revision 0.1.3), while the flow, the views and the flat timing read the PDK's (revision 0.1.4). The shift and BIST corners name the platform's copy, so that all three modes read the same library at the chip. With the PDK's copy, BIST differed from func by up to 5 ps.
- ``final_views.sdc``, which the final stage writes, is no longer read. ``make signoff`` runs ``view_flat_bad`` but not ``view_flat`` itself.
