module mbist_ctrl (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        start,

    output wire        bist_en,
    output reg         bist_req,
    output reg         bist_we,
    output reg  [8:0]  bist_addr,
    output reg         bist_wbit,
    output reg         bist_port_b,

    input  wire [31:0] rdata_rec0,
    input  wire [31:0] rdata_rec1,
    input  wire [31:0] rdata_rec2,
    input  wire [31:0] rdata_rec3,
    input  wire [31:0] rdata_spec0,
    input  wire [31:0] rdata_spec1,
    input  wire [31:0] rdata_wb0_a,
    input  wire [31:0] rdata_wb0_b,
    input  wire [31:0] rdata_wb1_a,
    input  wire [31:0] rdata_wb1_b,

    output wire        busy,
    output reg         done,
    output reg         fail,
    output reg  [7:0]  fail_mask,
    output reg  [9:0]  fail_addr0,
    output reg  [9:0]  fail_addr1,
    output reg  [9:0]  fail_addr2,
    output reg  [9:0]  fail_addr3,
    output reg  [9:0]  fail_addr4,
    output reg  [9:0]  fail_addr5,
    output reg  [9:0]  fail_addr6,
    output reg  [9:0]  fail_addr7,
    output reg         evt_bist_end
);

    localparam STATE_IDLE  = 2'd0;
    localparam STATE_MARCH = 2'd1;
    localparam STATE_DRAIN = 2'd2;

    // the last read reaches the compare four cycles after it is issued
    localparam DRAIN_CYCLES = 3'd6;
    localparam ENABLE_OFF_AT = 3'd2;

    reg [1:0] state;
    reg       bist_en_reg;

    wire start_run = start & (state == STATE_IDLE);

    assign busy = (state != STATE_IDLE);
    assign bist_en = bist_en_reg;

    // datapath clock, running only for a run
    wire gclk;

    clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (start_run | busy),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    // march position: phase, element, operation, address
    reg       phase_b;
    reg [2:0] element;
    reg       second_op;
    reg [8:0] address_count;
    reg [2:0] drain_count;

    wire down_element = (element == 3'd3) | (element == 3'd4);
    wire single_op_element = (element == 3'd0) | (element == 3'd5);
    wire op_is_read = (element != 3'd0) & ~second_op;
    wire op_bit = op_is_read ? (element == 3'd2) | (element == 3'd4)
                             : (element == 3'd1) | (element == 3'd3);
    wire element_op_last = single_op_element | second_op;
    wire address_last = (address_count == 9'd511);
    wire element_last = element_op_last & address_last;
    wire phase_last = element_last & (element == 3'd5);
    wire march_last = phase_last & phase_b;

    // control
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            bist_en_reg <= 1'b0;
            done <= 1'b0;
            fail <= 1'b0;
            evt_bist_end <= 1'b0;
        end else begin
            evt_bist_end <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state <= STATE_MARCH;
                        bist_en_reg <= 1'b1;
                        done <= 1'b0;
                        fail <= 1'b0;
                    end
                end
                STATE_MARCH: begin
                    if (march_last) begin
                        state <= STATE_DRAIN;
                    end
                end
                default: begin
                    if (drain_count == ENABLE_OFF_AT) begin
                        bist_en_reg <= 1'b0;
                    end
                    if (drain_count == 3'd0) begin
                        state <= STATE_IDLE;
                        done <= 1'b1;
                        fail <= |fail_mask;
                        evt_bist_end <= 1'b1;
                    end
                end
            endcase
        end
    end

    // sequencer
    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            phase_b <= 1'b0;
            element <= 3'd0;
            second_op <= 1'b0;
            address_count <= 9'd0;
            drain_count <= 3'd0;
            bist_req <= 1'b0;
            bist_we <= 1'b0;
            bist_addr <= 9'd0;
            bist_wbit <= 1'b0;
            bist_port_b <= 1'b0;
        end else begin
            bist_req <= 1'b0;
            bist_we <= 1'b0;
            bist_wbit <= 1'b0;
            if (start_run) begin
                phase_b <= 1'b0;
                element <= 3'd0;
                second_op <= 1'b0;
                address_count <= 9'd0;
                bist_port_b <= 1'b0;
            end else if (state == STATE_MARCH) begin
                bist_req <= 1'b1;
                bist_we <= ~op_is_read;
                bist_wbit <= op_bit;
                bist_addr <= down_element ? ~address_count : address_count;
                bist_port_b <= phase_b;
                second_op <= ~element_op_last;
                if (element_op_last) begin
                    address_count <= address_count + 9'd1;
                end
                if (element_last) begin
                    element <= (element == 3'd5) ? 3'd0 : element + 3'd1;
                end
                if (phase_last) begin
                    phase_b <= 1'b1;
                end
                drain_count <= DRAIN_CYCLES;
            end else if (state == STATE_DRAIN) begin
                drain_count <= drain_count - 3'd1;
            end
        end
    end

    // read pipeline, matched to the wrapper stage, the macro and the capture register
    reg       check_1;
    reg       check_2;
    reg       check_3;
    reg       expect_1;
    reg       expect_2;
    reg       expect_3;
    reg [9:0] where_1;
    reg [9:0] where_2;
    reg [9:0] where_3;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            check_1 <= 1'b0;
            check_2 <= 1'b0;
            check_3 <= 1'b0;
            expect_1 <= 1'b0;
            expect_2 <= 1'b0;
            expect_3 <= 1'b0;
            where_1 <= 10'd0;
            where_2 <= 10'd0;
            where_3 <= 10'd0;
        end else begin
            check_1 <= bist_req & ~bist_we;
            check_2 <= check_1;
            check_3 <= check_2;
            expect_1 <= bist_wbit;
            expect_2 <= expect_1;
            expect_3 <= expect_2;
            where_1 <= {bist_port_b, bist_addr};
            where_2 <= where_1;
            where_3 <= where_2;
        end
    end

    // compare against the capture registers
    wire [31:0] expect_word = {32{expect_3}};
    wire        port_b_3 = where_3[9];

    wire [9:0] differs;
    assign differs[0] = |(rdata_rec0 ^ expect_word);
    assign differs[1] = |(rdata_rec1 ^ expect_word);
    assign differs[2] = |(rdata_rec2 ^ expect_word);
    assign differs[3] = |(rdata_rec3 ^ expect_word);
    assign differs[4] = |(rdata_wb0_a ^ expect_word);
    assign differs[5] = |(rdata_wb1_a ^ expect_word);
    assign differs[6] = |(rdata_spec0 ^ expect_word);
    assign differs[7] = |(rdata_spec1 ^ expect_word);
    assign differs[8] = |(rdata_wb0_b ^ expect_word);
    assign differs[9] = |(rdata_wb1_b ^ expect_word);

    // in phase b only the work banks are judged, on their b ports
    wire [7:0] mismatch_next = port_b_3 ? {2'b00, differs[9:8], 4'b0000}
                                        : differs[7:0];

    reg [7:0] mismatch;
    reg [9:0] mismatch_where;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            mismatch <= 8'd0;
            mismatch_where <= 10'd0;
        end else begin
            mismatch <= check_3 ? mismatch_next : 8'd0;
            mismatch_where <= where_3;
        end
    end

    // first failure of each macro
    wire [7:0] first_fail = mismatch & ~fail_mask;

    always @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
            fail_mask <= 8'd0;
            fail_addr0 <= 10'd0;
            fail_addr1 <= 10'd0;
            fail_addr2 <= 10'd0;
            fail_addr3 <= 10'd0;
            fail_addr4 <= 10'd0;
            fail_addr5 <= 10'd0;
            fail_addr6 <= 10'd0;
            fail_addr7 <= 10'd0;
        end else if (start_run) begin
            fail_mask <= 8'd0;
            fail_addr0 <= 10'd0;
            fail_addr1 <= 10'd0;
            fail_addr2 <= 10'd0;
            fail_addr3 <= 10'd0;
            fail_addr4 <= 10'd0;
            fail_addr5 <= 10'd0;
            fail_addr6 <= 10'd0;
            fail_addr7 <= 10'd0;
        end else begin
            fail_mask <= fail_mask | mismatch;
            if (first_fail[0]) begin
                fail_addr0 <= mismatch_where;
            end
            if (first_fail[1]) begin
                fail_addr1 <= mismatch_where;
            end
            if (first_fail[2]) begin
                fail_addr2 <= mismatch_where;
            end
            if (first_fail[3]) begin
                fail_addr3 <= mismatch_where;
            end
            if (first_fail[4]) begin
                fail_addr4 <= mismatch_where;
            end
            if (first_fail[5]) begin
                fail_addr5 <= mismatch_where;
            end
            if (first_fail[6]) begin
                fail_addr6 <= mismatch_where;
            end
            if (first_fail[7]) begin
                fail_addr7 <= mismatch_where;
            end
        end
    end

endmodule
