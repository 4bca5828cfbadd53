fsi_core 03: placed timing in every mode
========================================

After run 02 the placed design had a single failing endpoint in ``func``::

    Startpoint: adc_data[6] (input port clocked by adc_clk)
    Endpoint: u_spi.miso_reg$_DFF_NN0_ (rising edge-triggered flip-flop clocked by spi_sclk')
              -9.49   slack (VIOLATED)

The path is the scan input of chain 6, whose head is the SPI output register, a falling-edge flop placed first in its chain. The kit's scan flops give the scan-data setup check no enable condition, so the timer keeps the path although ``scan_en`` is held at 0, and no constraint related ``adc_clk`` to ``spi_sclk``. It is now bounded to one core period like the other crossings, with its reason in the constraints (commit b9b2428). In the same commit the flow changed to the platform's technology and cell LEFs, which sign-off reads.

The placed design of commit a0aeb86 (``make place``, 4 threads, 50 s from RTL) was then timed in each mode at the slow corner with ideal clocks, placement parasitics, 3% setup uncertainty and 5% derates (``make timing_modes``)::

    mode fsi_core_func    wns max 0.00  tns max 0.00  worst slack max 0.49  worst slack min -0.67
    mode fsi_core_bist    wns max 0.00  tns max 0.00  worst slack max 0.49  worst slack min -0.67
    mode fsi_core_shift   wns max 0.00  tns max 0.00  worst slack max 5.82  worst slack min -0.67

================================ ======== ======== ========
figure                           func     bist     shift
================================ ======== ======== ========
worst setup slack (ns)           +0.49    +0.49    +5.82
TNS (ns)                         0        0        0
worst hold slack, no tree (ns)   -0.67    -0.67    -0.67
================================ ======== ======== ========

Utilization is 48.4% (standard cells 641,897 um2 with scan, repair and buffers, macros 779,620 um2, over a 1500 x 1958.04 um core). The eight chains hold 737 or 736 flops each. ``make sram_paths`` gives a worst read-path setup slack of 1.17 ns (two-port) and 1.36 ns (single-port) against the 0.43 ns kept; hold into the macro inputs at the fast corner is -0.22 to -0.27 ns with ideal clocks, which the early macro clock and hold repair after the tree must close. Hold was not repaired at this stage and no clock tree was built.
