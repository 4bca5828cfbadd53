# rtl/spi_slave.v
145d
152d
158a\
\
    always @(posedge clk)\
        if (write_toggle != write_seen)\
            write_seen <= write_toggle;
