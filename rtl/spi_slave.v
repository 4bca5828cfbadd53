module spi_slave (
    input  wire        sclk,
    input  wire        spi_rst_n,
    input  wire        mosi,
    output wire        miso,

    input  wire        clk,
    input  wire        rst_n,
    output reg         wr_valid,
    output reg  [14:0] wr_addr,
    output reg  [31:0] wr_data,
    output reg         rd_req,
    output reg  [14:0] rd_addr,
    input  wire [31:0] rd_data,
    input  wire        rd_ack
);

    localparam STAGE_HEADER = 2'd0;
    localparam STAGE_DUMMY  = 2'd1;
    localparam STAGE_DATA   = 2'd2;

    // core-side read answer seen by the spi domain
    reg        fetch_ack;
    reg [31:0] fetch_data;
    wire       ack_seen;

    sync_2ff u_ack_sync (
        .clk   (sclk),
        .rst_n (spi_rst_n),
        .d     (fetch_ack),
        .q     (ack_seen)
    );

    // frame sequencing
    reg [1:0]  stage;
    reg [4:0]  bit_count;
    reg        read_frame;
    reg [14:0] word_addr;
    reg [31:0] shift;
    reg        fetch_req;
    reg        fetch_wanted;

    wire header_end = (stage == STAGE_HEADER) & (bit_count == 5'd15);
    wire dummy_end = (stage == STAGE_DUMMY) & (bit_count == 5'd23);
    wire word_end = (stage == STAGE_DATA) & (bit_count == 5'd31);
    wire header_read = shift[14];
    wire load_word = read_frame ? (dummy_end | word_end) : 1'b0;
    wire [31:0] shift_next = {shift[30:0], mosi};
    wire [31:0] load_value = ack_seen ? fetch_data : 32'd0;

    always @(posedge sclk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            stage <= STAGE_HEADER;
            bit_count <= 5'd0;
            read_frame <= 1'b0;
            word_addr <= 15'd0;
            shift <= 32'd0;
        end else begin
            bit_count <= bit_count + 5'd1;
            shift <= load_word ? load_value : shift_next;
            if (header_end) begin
                read_frame <= header_read;
                word_addr <= shift_next[14:0];
                if (header_read) begin
                    stage <= STAGE_DUMMY;
                end else begin
                    stage <= STAGE_DATA;
                    bit_count <= 5'd0;
                end
            end
            if (dummy_end) begin
                stage <= STAGE_DATA;
                bit_count <= 5'd0;
            end
            if (dummy_end | word_end) begin
                word_addr <= word_addr + 15'd1;
            end
        end
    end

    // read fetch, a four-phase handshake with the core side; the address
    // is stable whenever fetch_req is high
    always @(posedge sclk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            fetch_req <= 1'b0;
            fetch_wanted <= 1'b0;
        end else begin
            if (header_end & header_read) begin
                fetch_req <= ~ack_seen;
                fetch_wanted <= ack_seen;
            end else if (load_word) begin
                fetch_req <= 1'b0;
                fetch_wanted <= 1'b1;
            end else if (fetch_wanted & ~ack_seen) begin
                fetch_req <= 1'b1;
                fetch_wanted <= 1'b0;
            end
        end
    end

    // output bit, changed after falling edges
    reg miso_reg;

    always @(negedge sclk or negedge spi_rst_n) begin
        if (!spi_rst_n) begin
            miso_reg <= 1'b0;
        end else begin
            miso_reg <= read_frame & (stage == STAGE_DATA) & shift[31];
        end
    end

    assign miso = miso_reg;

    // completed write words; cleared only by the core reset so that a
    // frame ending right after its last bit still delivers the word
    reg [14:0] hold_addr;
    reg [31:0] hold_data;
    reg        hold_toggle;

    always @(posedge sclk or negedge rst_n) begin
        if (!rst_n) begin
            hold_addr <= 15'd0;
            hold_data <= 32'd0;
            hold_toggle <= 1'b0;
        end else if (word_end & ~read_frame) begin
            hold_addr <= word_addr;
            hold_data <= shift_next;
            hold_toggle <= ~hold_toggle;
        end
    end

    // core side: write words
    wire write_toggle;
    reg  write_seen;

    sync_2ff u_write_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (hold_toggle),
        .q     (write_toggle)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_seen <= 1'b0;
            wr_valid <= 1'b0;
            wr_addr <= 15'd0;
            wr_data <= 32'd0;
        end else begin
            wr_valid <= 1'b0;
            if (write_toggle != write_seen) begin
                write_seen <= write_toggle;
                wr_valid <= 1'b1;
                wr_addr <= hold_addr;
                wr_data <= hold_data;
            end
        end
    end

    // core side: read words
    wire fetch_seen;
    reg  fetch_busy;

    sync_2ff u_fetch_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (fetch_req),
        .q     (fetch_seen)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_busy <= 1'b0;
            fetch_ack <= 1'b0;
            fetch_data <= 32'd0;
            rd_req <= 1'b0;
            rd_addr <= 15'd0;
        end else begin
            rd_req <= 1'b0;
            if (fetch_seen & ~fetch_ack & ~fetch_busy) begin
                fetch_busy <= 1'b1;
                rd_req <= 1'b1;
                rd_addr <= word_addr;
            end
            if (rd_ack) begin
                fetch_busy <= 1'b0;
                fetch_ack <= 1'b1;
                fetch_data <= rd_data;
            end else if (~fetch_seen & ~fetch_busy) begin
                fetch_ack <= 1'b0;
            end
        end
    end

endmodule
