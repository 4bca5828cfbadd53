# rtl/fft_engine.v
290s/write_addr_b <= 9'd0;/write_addr_b <= 9'd4;/
