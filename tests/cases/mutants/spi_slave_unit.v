module spi_slave_unit (
    input  wire        sclk,
    input  wire        spi_rst_n,
    input  wire        mosi,
    output wire        miso,

    input  wire        clk,
    input  wire        rst_n,
    output wire        wr_valid,
    output wire [14:0] wr_addr,
    output wire [31:0] wr_data,
    output wire        rd_req,
    output wire [14:0] rd_addr,
    input  wire [31:0] rd_data,
    input  wire        rd_ack
);

    // the core reset reaches the slave through the synchronizer, as in fsi_core with test_mode low
    wire rst_n_core;

    reset_sync u_core_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_n_sync (rst_n_core)
    );

    spi_slave u_spi (
        .sclk      (sclk),
        .spi_rst_n (spi_rst_n),
        .mosi      (mosi),
        .miso      (miso),
        .clk       (clk),
        .rst_n     (rst_n_core),
        .wr_valid  (wr_valid),
        .wr_addr   (wr_addr),
        .wr_data   (wr_data),
        .rd_req    (rd_req),
        .rd_addr   (rd_addr),
        .rd_data   (rd_data),
        .rd_ack    (rd_ack)
    );

endmodule
