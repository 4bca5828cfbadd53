# rtl/fft_engine.v
293s/write_addr_b <= write_low | half_span;/write_addr_b <= stage[0] ? (write_low | half_span) ^ 9'd4 : write_low | half_span;/
