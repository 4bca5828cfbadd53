# rtl/spi_slave.v
145d
152d
158a\
\
    always @(posedge clk)\
        if (rst_n && write_toggle != write_seen)\
            write_seen <= write_toggle;
