fsi_core 06: layout that passes sign-off's timing and layout groups
====================================================================

The three open items of run 05 were fixed (commits 380dd0e and a2488ac) and the partition was built again from RTL with ``make gds views`` on 8 threads in 6 minutes 18 s, of which the clock tree took 94 s and detailed routing 116 s. The input buffers and the ``east_clk`` delay cell are now held with ``set_dont_touch``, because the first rebuild's setup repair had taken the new buffer on ``sweep_start`` out again.

Sign-off's timing and layout groups (``--only timing,layout``, 8 jobs, 9 minutes 51 s)::

    drop/VDD 0.042083 % (at most 1.5), 0.505 mV at clk_core_antenna (617.52, 3.78)
    drop/VSS 0.042583 % (at most 1.5), 0.511 mV at u_spec1_macro_clkbuf0 (717.36, 793.41)
    setup/func/slow_1p08V_125C 0.5412 ns (at least 0), adc_data[5] to u_stream.u_cordic.g_iteration[2].z_reg[12]$_DFF_P_/SCD
    hold/func/fast_1p32V_m40C 0.1433 ns (at least 0), u_flyback.u_fft_engine.y_imag3[3]$_DFF_P_/Q to u_flyback.u_fft_engine.y_imag4[3]$_DFF_P_/D

Every item of placement, macros, grid, routing, antenna, power, drop, corners, parasitics, slack, clocks, electrical, constraints and exceptions passed. Each of these checks still reports one failure, a row of the pending list under which nothing fails any more.

========================== ========== ========== ========== ==========
worst slack (ns)           run 05     run 06     run 05     run 06
                           setup      setup      hold       hold
========================== ========== ========== ========== ==========
func slow                  0.354      0.541      0.346      0.434
func fast                  1.140      1.167      0.127      0.143
shift slow                 4.564      4.562      0.193      0.159
shift fast                 5.834      5.792      0.114      0.143
parasitics, missing nets   12         0
slew over the limit        7 pins     0
ports without a buffer     1          0
========================== ========== ========== ========== ==========

The slacks of run 05 are the flow's, on its own extraction, and those of run 06 are sign-off's (run 05 read 0.389 ns setup and 0.144 ns hold there). BIST reads as the functional mode at every corner. The worst setup path is a scan-data path from an ADC scan input, and the worst functional SRAM path keeps far more than the 0.43 ns required (``make sram_paths`` on the final database with the slow corner's parasitics):

=================== ========== ========== =====================
path kind           setup (ns) hold (ns)  worst macro
=================== ========== ========== =====================
read (``*_DOUT``)   1.806      1.728      ``u_spec1``, ``u_rec3``
write and address   5.633      0.166      ``u_rec3``, ``u_spec1``
=================== ========== ========== =====================

The drop was computed by sign-off at the workload's 27.5 mW, fed over the 41 VDD and 40 VSS TopMetal1 pin shapes. The flow's own analysis at the typical corner with default activity (110 mW), fed every 5 um along the same pins, gives 0.21 % on VDD and 0.23 % on VSS. Neither reproduces the 4.9 % that an earlier grid gave, so the grid was left as it is.

The layout holds 37,899 cells on 670,007 um2 (49.4 % with the macros), among them 1,120 clock buffers and 1,359 hold cells, of which about 880 came from the ECO on the macro inputs. The plan's area estimate allows 1,000. Global routing left 7 gcell edges over their adjusted capacity with free tracks, and detailed routing and the ECO's incremental route ended with no violation.

Not run: sign-off's DRC and LVS decks, equivalence of the routed netlist and the function group. The last rebuild (commit 7bec7b3) only added fillers under the wider halos, after the sign-off run above.
