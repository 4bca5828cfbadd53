# rtl/fft_engine.v
296s/magnitude_bin <= write_addr_a;/magnitude_bin <= write_addr_a ^ write_addr_b;/
