module sample_fifo #(
    parameter WIDTH = 13
) (
    input  wire             wr_clk,
    input  wire             wr_rst_n,
    input  wire             wr_en,
    input  wire [WIDTH-1:0] wr_data,
    output wire             wr_full,

    input  wire             rd_clk,
    input  wire             rd_rst_n,
    input  wire             scan_en,
    input  wire             rd_pop,
    input  wire             rd_flush,
    output wire [WIDTH-1:0] rd_data,
    output wire [5:0]       rd_count
);

    localparam DEPTH = 32;

    reg  [5:0]       wr_ptr;
    reg  [5:0]       wr_gray;
    wire [5:0]       rd_gray_sync;
    wire [5:0]       wr_ptr_next = wr_ptr + 6'd1;
    wire             wr_accept = wr_en && !wr_full;

    reg  [5:0]       rd_ptr;
    reg  [5:0]       rd_gray;
    wire [5:0]       wr_gray_sync;
    wire [5:0]       wr_ptr_sync;
    wire [5:0]       rd_ptr_next = rd_ptr + 6'd1;

    wire [WIDTH-1:0] entry [0:DEPTH-1];

    // write pointer
    assign wr_full = wr_gray == {~rd_gray_sync[5:4], rd_gray_sync[3:0]};

    always @(posedge wr_clk or negedge wr_rst_n) begin
        if (!wr_rst_n) begin
            wr_ptr <= 6'd0;
            wr_gray <= 6'd0;
        end else if (wr_accept) begin
            wr_ptr <= wr_ptr_next;
            wr_gray <= wr_ptr_next ^ (wr_ptr_next >> 1);
        end
    end

    sync_2ff #(.WIDTH(6)) u_rd_gray_sync (
        .clk   (wr_clk),
        .rst_n (wr_rst_n),
        .d     (rd_gray),
        .q     (rd_gray_sync)
    );

    // storage
    // each entry is written once every 32 words, so each has its own clock gate
    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
            localparam [4:0] ADDRESS = index;
            wire             entry_clk;
            reg [WIDTH-1:0]  entry_data;

            clock_gate u_gate (
                .clk     (wr_clk),
                .enable  (wr_accept && wr_ptr[4:0] == ADDRESS),
                .scan_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_data <= wr_data;
            end

            assign entry[index] = entry_data;
        end
    endgenerate

    // read pointer
    sync_2ff #(.WIDTH(6)) u_wr_gray_sync (
        .clk   (rd_clk),
        .rst_n (rd_rst_n),
        .d     (wr_gray),
        .q     (wr_gray_sync)
    );

    generate
        for (index = 0; index < 6; index = index + 1) begin : g_gray_to_binary
            assign wr_ptr_sync[index] = ^wr_gray_sync[5:index];
        end
    endgenerate

    always @(posedge rd_clk or negedge rd_rst_n) begin
        if (!rd_rst_n) begin
            rd_ptr <= 6'd0;
            rd_gray <= 6'd0;
        end else if (rd_flush) begin
            rd_ptr <= wr_ptr_sync;
            rd_gray <= wr_gray_sync;
        end else if (rd_pop) begin
            rd_ptr <= rd_ptr_next;
            rd_gray <= rd_ptr_next ^ (rd_ptr_next >> 1);
        end
    end

    assign rd_count = wr_ptr_sync - rd_ptr;
    assign rd_data = entry[rd_ptr[4:0]];

endmodule
