s/^library (fsi_core_shift_slow)/library (fsi_core_shift_fast)/
