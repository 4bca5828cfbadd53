# rtl/gas_lines.v
141s/sweep_full_end \&\& searching_sweep/sweep_full_end \&\& !searching_sweep/
