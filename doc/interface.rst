radome-fsi interface
====================

This is what the host, the ADC and a tester see at the pins of ``radome_fsi`` and at the ports of ``fsi_core``, which has the same signal ports with the same names. The internal data path is described in *radome-fsi specification*.

It describes revision 3.0. Revision 1.2 lacked the ``SPAN_BAD`` event (``EVENTS`` bit 7 and ``IRQ_EN`` bit 7), which revision 1.3 added, and each revision reads its own ``ID``. Revision 3.0 also mends three faults of revision 2.0 (*radome-fsi specification*, *Revisions*). Everything else is the same in all four.

Ports
-----

===================== ===== ====== ===================================================================
port                  dir   side   function
===================== ===== ====== ===================================================================
``adc_clk``           in    west   ADC forwarded clock, 57.6 MHz, asynchronous to ``clk_core``
``adc_data[11:0]``    in    west   ADC word, two's complement, sampled on ``adc_clk`` rising edges;
                                   ``adc_data[7:0]`` are the scan inputs of chains 0 to 7 in test mode
``adc_frame``         in    west   high with slot 0 of each frame
``sweep_start``       in    west   asynchronous; a rising edge starts a sweep
``east_clk``          out   east   forwarded clock, ``clk_core`` divided by 2
``east_data[13:0]``   out   east   stream and trailer words; ``east_data[7:0]`` are the scan outputs
                                   of chains 0 to 7 in test mode
``east_valid``        out   east   high with each word
``spi_sclk``          in    north  SPI clock, up to 20 MHz, asynchronous
``spi_cs_n``          in    north  SPI chip select, low during a frame
``spi_mosi``          in    north  SPI data in
``spi_miso``          out   north  SPI data out
``irq``               out   north  interrupt, high while an enabled event is pending
``bist_done``         out   north  high from the end of a BIST run until the next start
``bist_fail``         out   north  high with ``bist_done`` when a macro failed
``clk_core``          in    south  core clock, 115.2 MHz; the scan clock in test mode
``rst_n``             in    south  asynchronous reset, low active
``test_mode``         in    south  0 in functional and BIST operation, 1 for scan
``scan_en``           in    south  scan shift enable; 0 in functional operation
===================== ===== ====== ===================================================================

Port timing
~~~~~~~~~~~

====================================== ====================================================
interface                              budget
====================================== ====================================================
ADC, against ``adc_clk`` at its pin    input delay 6.9 ns max, 1.0 ns min
east, against ``east_clk`` at its pin  output delay 8.7 ns max, 1.0 ns hold at the FPGA,
                                       10 pF on every east pin
SPI mode 0, against ``spi_sclk``       input and output delay 10 ns (40% of the half-period),
                                       ``spi_cs_n`` timed as ``spi_mosi`` (at most 10 ns after
                                       a falling edge of ``spi_sclk``) and high for at least
                                       25 ns between frames
====================================== ====================================================

``sweep_start``, ``rst_n``, ``test_mode`` and ``scan_en`` are asynchronous. ``sweep_start`` stays high and low for at least three ``clk_core`` cycles each.

ADC port
--------

The ADC delivers one 12-bit word per ``adc_clk`` cycle, with ``adc_frame`` high on slot 0 of each frame of eight words (slot order in *radome-fsi specification*, *Data path*). Words arriving while the ADC domain is held in reset (``rst_n`` low or ``CTRL.ADC_RESET`` set, and two ``adc_clk`` edges after the release) are not written. A word that finds the FIFO full is dropped and sets ``EVENTS.FIFO_OVERFLOW``.

East port
---------

One word leaves per ``east_clk`` period. ``east_data`` and ``east_valid`` change a quarter period after ``east_clk`` rises, and the host samples them on the next rising edge of ``east_clk``. Between words ``east_valid`` is low and ``east_data`` is 0.

During a sweep, every resampled point gives five words in this order: normalized gas, channel 0, channel 1, channel 2, channel 3. Each word is a 14-bit two's complement value from -8191 to 8191, and leaves exactly 32 ``clk_core`` cycles after the core popped the ADC sample that completed it (see *radome-fsi specification*, *Resampled latency*). The five words take five consecutive slots unless the FIFO ran empty during the point's frame.

After each sweep the port sends a trailer of 12 words in consecutive slots. No stream word is sent between the trailer's words. The trailer of a processed sweep follows the end of processing, and the trailer of a short sweep follows as soon as the old sweep's words have drained.

====== =============================================================================
word   content
====== =============================================================================
0      header, 14'h2000 (-8192, a value that no stream word takes)
1      bit 0 ``DIST_VALID``, bit 1 ``SHORT``, bit 2 ``SPAN_BAD``, bits 13:4 sweep
       number bits 9:0
2, 3   span bits 27:14, then 13:0 (span in 1/256 grid point, zero-extended)
4-11   distances 0 to 3, each as bits 27:14 then bits 13:0
====== =============================================================================

A short sweep's trailer carries its own sweep number, ``SHORT`` 1 and every other bit 0, with zero span and distances. A short sweep leaves the ``SPAN`` and ``DIST`` registers and the spectrum buffers unchanged.

SPI port
--------

The SPI port works in mode 0: the chip samples ``spi_mosi`` on rising edges of ``spi_sclk`` and changes ``spi_miso`` after falling edges. Every field is sent most significant bit first. A frame begins when ``spi_cs_n`` falls and ends when it rises.

=========== ========= ==============================================================
field       bits      content
=========== ========= ==============================================================
command     1         1 for a read, 0 for a write
address     15        word address of the first word
dummy       8         reads only; ``spi_miso`` is 0, ``spi_mosi`` is ignored
data        32 each   one or more words at the address and the addresses after it
=========== ========= ==============================================================

A write word takes effect once its 32nd bit has been sampled, even when ``spi_cs_n`` rises right after that bit. A partial word is dropped. A read word is fetched while the dummy field (for the first word) or the previous word (for the next ones) is shifted, and its first bit appears on ``spi_miso`` after the falling edge that follows the 24th rising edge of the frame. ``spi_miso`` is 0 outside the data field. A frame that begins while the core is in reset is ignored until ``spi_cs_n`` rises. A frame is served once ``spi_cs_n`` has been high without a break over two rising edges of ``clk_core`` after the core reset ends, the second of them before ``spi_cs_n`` falls. The core reset ends at the second rising edge of ``clk_core`` after ``rst_n`` rises, so with ``spi_cs_n`` high through the release a frame whose ``spi_cs_n`` falls after the fourth rising edge is served whole, and one whose ``spi_cs_n`` falls before it is ignored until ``spi_cs_n`` rises. The port of a served frame leaves reset as ``spi_cs_n`` falls, or at the fifth edge when ``spi_cs_n`` fell before it, and so at most one core cycle after the fall, ahead of the first rising edge of ``spi_sclk``. A fall within the setup time of the fourth edge gives either outcome. The edges are counted from the first that meets the recovery time of ``rst_n``.

Address map
~~~~~~~~~~~

=================== ===========================================================
word address        content
=================== ===========================================================
0x0000 to 0x001F    registers
0x1000 to 0x11FF    ``u_spec0`` words 0 to 511 (read only)
0x1200 to 0x13FF    ``u_spec1`` words 0 to 511 (read only)
=================== ===========================================================

Other addresses read 0 and ignore writes. A spectrum read while BIST runs returns 0 and does not reach the buffers. A host read of a spectrum word always goes first. A magnitude write that meets it waits in a four-entry buffer, so the read returns the word as it was before that write.

Registers
~~~~~~~~~

======= =============== ====== ============ ===================================================================
address name            access reset        fields
======= =============== ====== ============ ===================================================================
0x00    ``ID``          RO     0x46534930   bits 31:8 product code 0x465349, bits 7:4 base revision (3),
                                            bits 3:0 metal revision (0); 0x46534920 in revision 2.0,
                                            0x46534931 in 1.2, 0x46534932 in 1.3
0x01    ``CTRL``        RW     0            bit 0 ``ACQ_EN``, bit 1 ``FREEZE``, bit 2 ``ADC_RESET``;
                                            bit 8 ``BIST_START`` (write 1 to start a run, reads 0)
0x02    ``STATUS``      RO     0            bits 1:0 state (0 idle, 1 acquisition, 2 processing, 3 BIST),
                                            bit 4 ``FROZEN``, bit 5 ``BIST_DONE``, bit 6 ``BIST_FAIL``,
                                            bit 7 ``DIST_VALID``
0x03    ``EVENTS``      RW1C   0            bit 0 ``SWEEP_DONE``, bit 1 ``BIST_END``, bit 2 ``FIFO_OVERFLOW``,
                                            bit 3 ``SHORT_SWEEP``, bit 4 ``SWEEP_REFUSED``,
                                            bit 5 ``BIST_REFUSED``, bit 6 ``GRID_ERROR``,
                                            bit 7 ``SPAN_BAD`` (since revision 1.3)
0x04    ``IRQ_EN``      RW     0xFF         one enable for each ``EVENTS`` bit; resets to 0x7F in
                                            revision 1.2
0x05    ``GRID_STEP``   RW     0x4000       bits 15:0 grid step in 1/65536 turn, nonzero
0x06    ``GAS_WIN0``    RW     0x00C80064   bits 9:0 first point, bits 25:16 length in points
0x07    ``GAS_WIN1``    RW     0x00C80258   as ``GAS_WIN0``
0x08    ``PEAK_WIN``    RW     0x01F40004   bits 8:0 first bin, bits 24:16 last bin
0x09    ``SCALE``       RW     0x1000       bits 15:0 distance scale
0x0A    ``SWEEP_COUNT`` RO     0            bits 15:0 sweeps started since reset; a sweep's number is
                                            this count after its start
0x0B    ``SPEC_SWEEP``  RO     0            bits 15:0 number of the sweep whose magnitudes the spectrum
                                            buffers hold; a BIST run leaves it unchanged
0x0C    ``SPAN``        RO     0            bits 17:0 span of the last processed sweep, bit 31 ``SPAN_BAD``
0x0D    ``DIST0``       RO     0            bits 27:0 distance of channel 0, bit 31 valid
0x0E    ``DIST1``       RO     0            channel 1, as ``DIST0``
0x0F    ``DIST2``       RO     0            channel 2, as ``DIST0``
0x10    ``DIST3``       RO     0            channel 3, as ``DIST0``
0x11    ``BIST_FAIL``   RO     0            bits 7:0 one bit a macro: 0 to 3 ``u_rec0`` to ``u_rec3``,
                                            4 and 5 ``u_wb0`` and ``u_wb1``, 6 and 7 ``u_spec0`` and ``u_spec1``
0x12    ``BIST_ADDR0``  RO     0            macro 0: bits 8:0 first failing address, bit 9 port (0 A, 1 B),
                                            bit 31 set when the macro failed
0x13-19 ``BIST_ADDR1``   RO    0            macros 1 to 7, as ``BIST_ADDR0``
        to ``7``
======= =============== ====== ============ ===================================================================

Bits that the table does not list read 0 and ignore writes.

``irq`` is high while any bit of ``EVENTS`` and ``IRQ_EN`` is set in both. Writing 1 to an ``EVENTS`` bit clears it. An event that occurs in the same cycle as the write that clears it stays set.

``CTRL.FREEZE`` is a request. It takes effect, and ``STATUS.FROZEN`` follows it, only while no sweep is processed. A change written during processing waits until processing ends.

``SWEEP_DONE`` is set when the trailer of a processed sweep has been sent, and ``BIST_END`` when a BIST run ends. ``DIST_VALID`` and the ``SPAN`` and ``DIST`` registers describe the last processed sweep.

``SPAN_BAD`` is set in the same cycle as ``SWEEP_DONE`` when the trailer just sent has its ``SPAN_BAD`` bit set, that is, when the gas-cell result of that processed sweep failed. The host can then take the interrupt instead of reading ``SPAN`` after every sweep. It is cleared like the other bits, and a ``SPAN_BAD`` event in the cycle of a write that clears the bit leaves it set. These cases meet the event:

=========================================== ==========================================================
case                                        outcome
=========================================== ==========================================================
short sweep                                 never sets ``SPAN_BAD``, since its trailer carries
                                            ``SPAN_BAD`` 0 and it sets no ``SWEEP_DONE``
refused sweep                               sets ``SWEEP_REFUSED`` only; the sweep in progress
                                            goes on and may set ``SPAN_BAD`` when its trailer is sent
processed sweep with a good span            sets ``SWEEP_DONE`` alone; an earlier ``SPAN_BAD``
                                            stays set until the host clears it
``rst_n`` low                               clears ``EVENTS``, and ``IRQ_EN`` returns to 0xFF
``CTRL.ADC_RESET``                          resets the ADC domain only; ``EVENTS`` and ``IRQ_EN``
                                            keep their values
write of 1 to bit 7 with no event           clears ``SPAN_BAD``; ``irq`` falls one core cycle later
                                            unless another enabled bit is set
=========================================== ==========================================================

In revision 1.2, bit 7 of ``EVENTS`` and ``IRQ_EN`` reads 0 and ignores writes.
