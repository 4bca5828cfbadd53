radome-fsi pads and bonding
===========================

The chip ``radome_fsi`` has 58 bonded pads in one ring around the partition ``u_core``. Each interface sits on the side that faces the part it talks to: the ADC on the west, the host FPGA's stream input on the east, the SPI host on the north, and clock, reset and test on the south. Every side has one core supply pad, one core ground pad, one I/O supply pad and one I/O ground pad. The corner cells and the I/O fillers between pads are placed by the pad ring script and are not part of the netlist.

Pad cells
---------

======================== ========================================================== =====
cell                     use                                                        count
======================== ========================================================== =====
``sg13g2_IOPadIn``       every input                                                22
``sg13g2_IOPadOut30mA``  ``east_data[13:0]``, ``east_valid``, ``east_clk``           16
``sg13g2_IOPadOut16mA``  ``spi_miso``, ``irq``, ``bist_done``, ``bist_fail``         4
``sg13g2_IOPadVdd``      core supply, 1.2 V                                          4
``sg13g2_IOPadVss``      core ground                                                 4
``sg13g2_IOPadIOVdd``    I/O supply, 3.3 V                                           4
``sg13g2_IOPadIOVss``    I/O ground                                                  4
======================== ========================================================== =====

The east outputs use the 30 mA cell because it is the only output cell whose transition into the 10 pF board load stays within 2.5 ns, which the east port's quarter-period launch needs (*radome-fsi specification*, *Timing at the east port*).

The north outputs use the 16 mA cell. ``spi_miso`` changes after a falling edge of ``spi_sclk`` and must be valid 10 ns before the next rising edge, so at 20 MHz about 15 ns remain for the ``spi_sclk`` input pad, the clock mux and tree, the shift register and the output pad. The kit's slow-corner Liberty (1.08 V core, 3.0 V I/O, 125 C) gives these rising-edge figures into 10 pF, the east port's board load, which is assumed on the north pins too:

=================== ========== ===============
cell                delay (ns) transition (ns)
=================== ========== ===============
``IOPadOut4mA``     8.6        14.2
``IOPadOut16mA``    4.2        3.8
``IOPadOut30mA``    4.1        2.4
=================== ========== ===============

The 4 mA cell's transition is more than half of the 25 ns SCLK half period. The 30 mA cell is no faster into this load, and it would draw more switching current from the side's single I/O supply pair. ``irq``, ``bist_done`` and ``bist_fail`` are levels that the host polls, and they use the same cell as ``spi_miso`` so that the side has one output type.

The supply pads have no signal pins, and the top keeps them with the ``keep`` attribute so that synthesis does not remove them. Their supply pins are joined by the pad ring's abutted rails and are left open in the netlist.

Pad order
---------

The order counts along each side counterclockwise, seen from above: the west side from north to south, the south side from west to east, the east side from south to north and the north side from east to west. ``adc_clk`` and ``east_clk`` sit in the middle of their data pads, between the core supply and ground pads of their side, and ``clk_core`` sits between those of the south side. The lead is the package lead of the bond plan below.

====================== ===== ===== ======================= ================= ====
pad                    side  order cell                    signal            lead
====================== ===== ===== ======================= ================= ====
``u_pad_iovss_west``   west  1     ``sg13g2_IOPadIOVss``   I/O ground        1
``u_pad_adc_data_11``  west  2     ``sg13g2_IOPadIn``      ``adc_data[11]``  2
``u_pad_adc_data_10``  west  3     ``sg13g2_IOPadIn``      ``adc_data[10]``  3
``u_pad_adc_data_9``   west  4     ``sg13g2_IOPadIn``      ``adc_data[9]``   4
``u_pad_adc_data_8``   west  5     ``sg13g2_IOPadIn``      ``adc_data[8]``   5
``u_pad_adc_data_7``   west  6     ``sg13g2_IOPadIn``      ``adc_data[7]``   6
``u_pad_adc_data_6``   west  7     ``sg13g2_IOPadIn``      ``adc_data[6]``   7
``u_pad_vss_west``     west  8     ``sg13g2_IOPadVss``     core ground       8
``u_pad_adc_clk``      west  9     ``sg13g2_IOPadIn``      ``adc_clk``       9
``u_pad_vdd_west``     west  10    ``sg13g2_IOPadVdd``     core supply       10
``u_pad_adc_data_5``   west  11    ``sg13g2_IOPadIn``      ``adc_data[5]``   11
``u_pad_adc_data_4``   west  12    ``sg13g2_IOPadIn``      ``adc_data[4]``   12
``u_pad_adc_data_3``   west  13    ``sg13g2_IOPadIn``      ``adc_data[3]``   13
``u_pad_adc_data_2``   west  14    ``sg13g2_IOPadIn``      ``adc_data[2]``   14
``u_pad_adc_data_1``   west  15    ``sg13g2_IOPadIn``      ``adc_data[1]``   15
``u_pad_adc_data_0``   west  16    ``sg13g2_IOPadIn``      ``adc_data[0]``   16
``u_pad_adc_frame``    west  17    ``sg13g2_IOPadIn``      ``adc_frame``     17
``u_pad_sweep_start``  west  18    ``sg13g2_IOPadIn``      ``sweep_start``   18
``u_pad_iovdd_west``   west  19    ``sg13g2_IOPadIOVdd``   I/O supply        19
``u_pad_iovss_south``  south 1     ``sg13g2_IOPadIOVss``   I/O ground        27
``u_pad_vss_south``    south 2     ``sg13g2_IOPadVss``     core ground       28
``u_pad_clk_core``     south 3     ``sg13g2_IOPadIn``      ``clk_core``      29
``u_pad_vdd_south``    south 4     ``sg13g2_IOPadVdd``     core supply       30
``u_pad_rst_n``        south 5     ``sg13g2_IOPadIn``      ``rst_n``         31
``u_pad_test_mode``    south 6     ``sg13g2_IOPadIn``      ``test_mode``     32
``u_pad_scan_en``      south 7     ``sg13g2_IOPadIn``      ``scan_en``       33
``u_pad_iovdd_south``  south 8     ``sg13g2_IOPadIOVdd``   I/O supply        34
``u_pad_iovss_east``   east  1     ``sg13g2_IOPadIOVss``   I/O ground        41
``u_pad_east_data_0``  east  2     ``sg13g2_IOPadOut30mA`` ``east_data[0]``  42
``u_pad_east_data_1``  east  3     ``sg13g2_IOPadOut30mA`` ``east_data[1]``  43
``u_pad_east_data_2``  east  4     ``sg13g2_IOPadOut30mA`` ``east_data[2]``  44
``u_pad_east_data_3``  east  5     ``sg13g2_IOPadOut30mA`` ``east_data[3]``  45
``u_pad_east_data_4``  east  6     ``sg13g2_IOPadOut30mA`` ``east_data[4]``  46
``u_pad_east_data_5``  east  7     ``sg13g2_IOPadOut30mA`` ``east_data[5]``  47
``u_pad_east_data_6``  east  8     ``sg13g2_IOPadOut30mA`` ``east_data[6]``  48
``u_pad_vss_east``     east  9     ``sg13g2_IOPadVss``     core ground       49
``u_pad_east_clk``     east  10    ``sg13g2_IOPadOut30mA`` ``east_clk``      50
``u_pad_vdd_east``     east  11    ``sg13g2_IOPadVdd``     core supply       51
``u_pad_east_data_7``  east  12    ``sg13g2_IOPadOut30mA`` ``east_data[7]``  52
``u_pad_east_data_8``  east  13    ``sg13g2_IOPadOut30mA`` ``east_data[8]``  53
``u_pad_east_data_9``  east  14    ``sg13g2_IOPadOut30mA`` ``east_data[9]``  54
``u_pad_east_data_10`` east  15    ``sg13g2_IOPadOut30mA`` ``east_data[10]`` 55
``u_pad_east_data_11`` east  16    ``sg13g2_IOPadOut30mA`` ``east_data[11]`` 56
``u_pad_east_data_12`` east  17    ``sg13g2_IOPadOut30mA`` ``east_data[12]`` 57
``u_pad_east_data_13`` east  18    ``sg13g2_IOPadOut30mA`` ``east_data[13]`` 58
``u_pad_east_valid``   east  19    ``sg13g2_IOPadOut30mA`` ``east_valid``    59
``u_pad_iovdd_east``   east  20    ``sg13g2_IOPadIOVdd``   I/O supply        60
``u_pad_iovss_north``  north 1     ``sg13g2_IOPadIOVss``   I/O ground        65
``u_pad_spi_sclk``     north 2     ``sg13g2_IOPadIn``      ``spi_sclk``      66
``u_pad_spi_cs_n``     north 3     ``sg13g2_IOPadIn``      ``spi_cs_n``      67
``u_pad_spi_mosi``     north 4     ``sg13g2_IOPadIn``      ``spi_mosi``      68
``u_pad_spi_miso``     north 5     ``sg13g2_IOPadOut16mA`` ``spi_miso``      69
``u_pad_vss_north``    north 6     ``sg13g2_IOPadVss``     core ground       70
``u_pad_vdd_north``    north 7     ``sg13g2_IOPadVdd``     core supply       71
``u_pad_irq``          north 8     ``sg13g2_IOPadOut16mA`` ``irq``           72
``u_pad_bist_done``    north 9     ``sg13g2_IOPadOut16mA`` ``bist_done``     73
``u_pad_bist_fail``    north 10    ``sg13g2_IOPadOut16mA`` ``bist_fail``     74
``u_pad_iovdd_north``  north 11    ``sg13g2_IOPadIOVdd``   I/O supply        75
====================== ===== ===== ======================= ================= ====

Bond plan
---------

The chip is bonded into an 80-lead QFN with 20 leads a side. Lead 1 is the northmost lead of the west side, and the leads are numbered counterclockwise, in the same direction as the pad order. Each pad is bonded to the lead opposite it, so the leads of a side are used in pad order and no bond wire crosses another. A side with fewer pads than leads uses the middle leads and leaves the rest not connected.

====== ======== ============= =====================
side   leads    bonded leads  not connected
====== ======== ============= =====================
west   1-20     1-19          20
south  21-40    27-34         21-26, 35-40
east   41-60    41-60         none
north  61-80    65-75         61-64, 76-80
====== ======== ============= =====================

Of the 80 leads, 58 are bonded and 22 are not connected.
