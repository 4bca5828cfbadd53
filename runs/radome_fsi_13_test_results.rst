radome_fsi 13: BIST, scan and fixed-latency results on the routed design
========================================================================

``make results`` ran at commit 2c5657f on the final layouts of both levels, with two threads, and passed every check in 107 s. It passed again in 109 s at 886b00d, which only adds a guard against an empty case list. The layouts are those of the main build folder: the partition's ``final.v`` and ``final.def`` of 2026-12-21 14:37 and the chip's ``final.v`` of 17:49. The RTL, flow, constraints and tool scripts are unchanged from commit 8337d0f (runs fsi_core_11 and radome_fsi_08) to 2c5657f. ``make results_bad`` then ran the faulty cases, and each failed for its planted reason in 34 s.

::

    bist_faults       27 s  pass
    scan_results       5 s  pass
    test_clocks        3 s  pass
    grid_check         5 s  pass
    latency           67 s  pass

The netlist simulations run without delays (the cell models' timing is left out), so they show function and cycle counts, not timing, which sign-off covers.

BIST
----

Every case passed in the RTL and in the routed chip with the same figures. Each faulty run flagged its own macro alone in ``BIST_FAIL`` and ``bist_fail``, and the stuck cell's address and port in that macro's ``BIST_ADDR``. Every other ``BIST_ADDR`` read 0. A run takes 10,253 core cycles from the SPI edge that samples the last bit of the ``BIST_START`` write to ``bist_done``, against the 20,000 allowed. The chip bench gives the same figure.

============ =========================== ====================== =================== ========
case         stuck cell (address:bit:    ``BIST_FAIL``          ``BIST_ADDR`` of    cycles
             value)                                             the macro
============ =========================== ====================== =================== ========
clean        none                        0x00                   all 0               10,253
rec0_a       ``u_rec0`` 0:0:1            0x01                   0x80000000          10,253
rec1_a       ``u_rec1`` 511:31:0         0x02                   0x800001FF          10,253
rec2_a       ``u_rec2`` 37:5:1           0x04                   0x80000025          10,253
rec3_a       ``u_rec3`` 256:16:0         0x08                   0x80000100          10,253
wb0_a        ``u_wb0`` 300:7:0, port A   0x10                   0x8000012C          10,253
wb0_b        ``u_wb0`` 77:12:1, port B   0x10                   0x8000024D          10,253
wb1_a        ``u_wb1`` 1:20:1, port A    0x20                   0x80000001          10,253
wb1_b        ``u_wb1`` 510:3:0, port B   0x20                   0x800003FE          10,253
spec0_a      ``u_spec0`` 200:30:1        0x40                   0x800000C8          10,253
spec1_a      ``u_spec1`` 128:9:0         0x80                   0x80000080          10,253
============ =========================== ====================== =================== ========

The faults sit in the behavioural SRAM models, so the check covers the BIST controller, the wrappers' BIST stage and the register file as routed, not the kit's macros. Only single stuck cells were tried.

Scan
----

The chains traced from the routed netlist and from the final DEF agree: eight chains, 5,891 of 5,891 scan cells stitched, spread 0.1%. ``scan_sim`` shifted 64 to 66 random bits through the whole of each chain before and after one capture edge, and every bit left at its chain's shift latency.

===== ================ ================= ====== ======= ====== =============== ============
chain scan input       scan output       length falling shift  captured known  macro bits
===== ================ ================= ====== ======= ====== =============== ============
0     ``adc_data[0]``  ``east_data[0]``  737    0       737    609 of 609      128
1     ``adc_data[1]``  ``east_data[1]``  737    0       737    737 of 737      0
2     ``adc_data[2]``  ``east_data[2]``  737    1       736    608 of 608      128
3     ``adc_data[3]``  ``east_data[3]``  736    0       736    736 of 736      0
4     ``adc_data[4]``  ``east_data[4]``  736    0       736    736 of 736      0
5     ``adc_data[5]``  ``east_data[5]``  736    0       736    736 of 736      0
6     ``adc_data[6]``  ``east_data[6]``  736    1       735    735 of 735      0
7     ``adc_data[7]``  ``east_data[7]``  736    0       736    672 of 672      64
===== ================ ================= ====== ======= ====== =============== ============

The two falling-edge cells are ``u_east.east_q90_reg`` and ``u_spi.miso_reg``, each at the head of its chain. The macro bits capture read data, which is unknown after shift and is not judged.

In test mode every clock pin of the routed partition comes from ``clk_core`` and every reset pin from ``rst_n`` or a tie-high cell, as ``test_clocks`` traced them:

=============================== ====== ==================================================
clock pins                      count  path from ``clk_core``
=============================== ====== ==================================================
flop, rising edge               3,165  tree
flop, rising edge               2,151  tree, clock gate (``SCE`` from ``scan_en``)
flop, rising edge               41     ``u_clk_adc_mux``
flop, rising edge               416    ``u_clk_adc_mux``, clock gate
flop, rising edge               101    ``u_clk_spi_mux``
flop, rising edge               15     ``u_clk_east_mux``
flop, falling edge              1      tree (``east_q90_reg``)
flop, falling edge              1      ``u_clk_spi_mux`` (``miso_reg``)
macro ``A_CLK``, ``A_BIST_CLK`` 8, 8   tree
macro ``B_CLK``, ``B_BIST_CLK`` 2, 2   tree
=============================== ====== ==================================================

=============================== ====== ==================================================
reset pins                      count  path
=============================== ====== ==================================================
from ``rst_n``                  3,348  ``u_core_reset_mux``
from ``rst_n``                  60     ``u_spi_reset_mux``
from ``rst_n``                  39     ``u_adc_reset_mux``
from ``rst_n``                  2      ``u_core_reset_mux`` and the gate that masks
                                       ``CTRL.ADC_RESET`` in test mode (the ADC reset
                                       synchronizer)
from ``rst_n``                  2      direct (the core reset synchronizer)
tie-high                        2,440  flops without a reset
=============================== ====== ==================================================

Fixed latencies
---------------

The chip bench measured every stream word at 32 core cycles from its completing pop to the east slot register, in the RTL and in the routed chip:

========== ======= ============ ============ =======================
run        words   RTL          netlist      peak FIFO level
========== ======= ============ ============ =======================
workload   10,240  32 to 32     32 to 32     4
ppm_fast   10,240  32 to 32     32 to 32     15
ppm_slow   5,120   32 to 32     32 to 32     4
========== ======= ============ ============ =======================

``grid_check`` compared ``acc``, ``grid`` and ``index`` of ``phase_grid`` with a reference that applies each sampled phase step in the same cycle, on every core cycle of the smoke case from reset to the sweep's last point. Both views matched on all 35,241 cycles, over 2,152 phase steps and 1,024 crossings. The case has no interval with two grid points, so the restart rule was not exercised, and the frames after point 1,023 are not compared.

Faulty cases
------------

========================== ==========================================================================
case                       failed with
========================== ==========================================================================
``bist_faults_bad``        ``BIST_FAIL read 00000002, expected 00000000`` (a stuck cell told clean),
                           a first address one off, port A for a port-B fault, and no ``bist_done``
                           within a 5,000-cycle limit, each in both views
``grid_check_bad``         ``acc 3544 ... reference 7640`` from cycle 825, accumulator bit 12 stuck
``test_clocks_bad``        ADC flops reaching ``adc_clk`` and core resets from the reset synchronizer
``latency_bad``            32 cycles measured against an expected 33
========================== ==========================================================================

Not run: gate-level simulation with delays, the chip bench's other runs on the routed chip (sign-off's own netlist simulation runs them), and faults other than single stuck cells.
