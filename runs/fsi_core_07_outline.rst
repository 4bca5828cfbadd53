fsi_core 07: outline at 52% utilization
=======================================

The partition moved from the first outline of 1500 x 1958.04 um to the outline at RTL freeze, 1450.56 x 1886.22 um (3,022 sites by 499 rows). The macro columns kept their widths. The 49.44 um of width came out of the front end (240 to 205 um) and the east strip (57.9 to 43.4 um), and the spectrum row now ends over the FFT column's east edge. The 71.82 um of height came out of the north-west region and the centre, because the south band and the macro columns stayed where they were. Every macro position is now derived in the settings from the column widths, the south band, the channel heights and the macros' sizes.

The pins were in alphabetical order, with all east pins in the lowest third of the east edge, so the chip's wires from the east pads ran up to 1.3 mm along the channel. The floorplan now keeps the order of the plan, and each west, south and east pin stands opposite its pad at the chip's lead pitch. The north pins stay in pad order west of the spectrum row. The TopMetal1 straps were centred on the narrower core (first strap at 16.53 um), since with the old offset the last strap would have stood across the east edge.

The front end lost more width than the east strip because the east strip was the busiest corridor of run 06. Global routing's usage of the vertical tracks (Metal2 and Metal4) beside the macro columns, from the routing guides, shows the east strip relieved by the spread east pins and the corridor between the columns as the busiest channel in both runs:

======================== ================ ================ ================ ================
region, y 300 to 1,020   run 06 mean      run 06 95%       run 07 mean      run 07 95%
======================== ================ ================ ================ ================
front end                0.14             0.56             0.21             0.67
corridor                 0.58             0.94             0.67             1.06
east strip               0.71             1.11             0.32             0.78
======================== ================ ================ ================ ================

The first attempt, with the pins off the routing tracks, ended global routing with 49 gcell edges over their adjusted capacity, all with free tracks and about half of them in the corridor. With the pins on tracks, the build below ended with one, on Metal3::

    [INFO GRT-9011] Tightest area (720.0, 144.0) (748.8, 172.8) um: 94% of what detailed routing can fill; 0.0% of the die is above 100%.

The build (``make gds views BUILD_DIR=build/outline52 THREADS=6``) took about 5 minutes 50 s from RTL. Detailed routing, the ECO and the final checks reported no violation and no antenna violation.

================================== ================== ==================
figure                             run 06             run 07
================================== ================== ==================
outline (um)                       1500 x 1958.04     1450.56 x 1886.22
utilization, placed                48.4 %             52.0 %
utilization, routed                49.4 %             52.9 %
cells, fill excluded               37,899             37,822
hold cells                         1,359              1,176
signal wire                        2.11 m             2.03 m
setup, func slow (sign-off)        0.541 ns           0.337 ns
hold, func fast (sign-off)         0.143 ns           0.124 ns
worst SRAM read setup, slow        1.81 ns            1.87 ns (``u_spec1``)
worst SRAM input hold, fast        0.17 ns            0.15 ns (``u_rec2``)
drop, sign-off, VDD / VSS          0.042 / 0.043 %    0.070 / 0.050 %
drop, flow, VDD / VSS              0.21 / 0.23 %      0.18 / 0.32 %
================================== ================== ==================

Sign-off's timing and layout groups on the first build (``--only timing,layout``, 4 jobs, 13 minutes 30 s) failed one item::

    port_buffers: 13 ports meet logic with no buffer or pad between: east_data[10], east_data[11], east_data[12], east_data[13], east_data[1] and 8 more

Each east output register had been placed at its own pin, which now stands opposite its pad, so placement's repair found no long wire to buffer. In run 06, with the east pins crowded into the lowest third of the edge, the check had passed. The tree repair now adds a held ``sg13g2_buf_4`` to every output that a register or gate drives directly, as it already did for the inputs, and the rebuilt layout passes all 15 checks of both groups::

    setup/func/slow_1p08V_125C 0.33672 ns (at least 0), adc_data[5] to u_stream.u_cordic.g_iteration[3].y_reg[14]$_DFF_P_/SCD
    hold/func/fast_1p32V_m40C 0.12443 ns (at least 0), u_flyback.u_fft_engine.y_imag2[9]$_DFF_P_/Q to u_flyback.u_fft_engine.y_imag3[9]$_DFF_P_/D
    drop/VDD 0.06975 % (at most 1.5), 0.837 mV at clkbuf_0_clk_core (594, 4.287)
    drop/VSS 0.0495 % (at most 1.5), 0.594 mV at clk_core_antenna (599.28, 7.56)

=============== ============ ============ ============ ============
mode            setup, slow  hold, slow   setup, fast  hold, fast
=============== ============ ============ ============ ============
``func``        0.337 ns     0.431 ns     1.081 ns     0.124 ns
``shift``       4.490 ns     0.267 ns     5.742 ns     0.124 ns
=============== ============ ============ ============ ============

BIST reads as the functional mode. The worst setup path is again a scan-data path from an ADC scan input, 0.20 ns below run 06, and hold lost 0.02 ns at the fast corner.

``make check_floorplan`` passes on the placed layout (core 1450.56 x 1886.22 um, aspect 1.300, utilization 52.0 %, eight chains of 736 to 737 flops), and ``make check_floorplan_bad`` still fails its bad case, now with 41 failures. ``make sram_paths`` on the final database with each corner's parasitics passes every macro.

Not run on this layout: sign-off's DRC and LVS decks, the function group, equivalence of the routed netlist and the chip build with the new abstract. The layout was built in ``build/outline52``, and ``build/fsi_core``, which the committed sign-off configuration reads, still holds the layout of run 06.
