radome_fsi 04: flat timing of the chip on the 52% partition
===========================================================

The chip was assembled from the partition at the outline of 52% (partition run 07, rebuilt in the partition's own folder at commit a752fc4) with ``make chip_gds`` in 7 minutes, and timed flat with ``make flat_timing`` at commit c4539eb: the chip's routed netlist with the partition's netlist under ``u_core``, the chip's extracted parasitics and the partition's SPEF read with ``-path u_core``, each mode and corner in a session of its own.

The first flat run, on the chip of run 02 and the partition of run 06, failed in ``func`` and ``bist`` at the slow corner on two causes. The east outputs missed setup by up to 1.69 ns, because the partition's hold repair had put three delay cells on each of them for a tester output hold of 1 ns in shift mode, and because the east pins stood in the lowest third of the partition's edge. The scan inputs among the ADC pins reached chain heads in the SPI and core domains with no bound that allowed for the ADC's input delay. The tester's output hold is now 0 (commit 59efa7f), the pins face their pads (partition run 07), and the chip's constraints bound those scan inputs to one core period after the ADC's 6.9 ns (commit 69ff50d).

================ ============ ============ ============ ============
mode, corner     setup WNS    setup TNS    hold WNS     hold TNS
================ ============ ============ ============ ============
func, slow       +0.477       0            +0.395       0
func, fast       +2.987       0            +0.132       0
bist, slow       +0.477       0            +0.395       0
bist, fast       +2.987       0            +0.132       0
shift, slow      +5.757       0            +0.172       0
shift, fast      +6.800       0            +0.132       0
================ ============ ============ ============ ============

Every driver of both designs was annotated. The east port, against ``east_clk`` at its pin with 10 pF on each output, keeps 2.13 ns of setup and 2.89 ns of hold at the slow corner (3.14 ns and 2.82 ns at the fast corner), near the 1.9 ns and 3.5 ns that the plan derived. The worst functional SRAM read keeps 1.87 ns of setup at the slow corner (``u_spec1``), against the 0.43 ns required, and the worst macro input hold at the fast corner is 0.148 ns (``u_rec2``).

========================= ============= =============
port paths, func          slow setup    slow hold
========================= ============= =============
east outputs              +2.129        +2.891
ADC inputs                +6.244        +0.739
SPI inputs                +5.760        +2.154
``spi_miso``              +6.167        +31.213
========================= ============= =============

Sign-off's own chip timing reads the partition through its Liberty view, which has no arc to ``east_clk``, so this flat run stands in for the east port there (a ``tool:`` row of the pending list).
