module reg_file (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        wr_valid,
    input  wire [14:0] wr_addr,
    input  wire [31:0] wr_data,
    input  wire        rd_req,
    input  wire [14:0] rd_addr,
    output wire [31:0] rd_data,
    output wire        rd_ack,

    output reg         host_spec_req,
    output wire [9:0]  host_spec_addr,
    input  wire        host_spec_ack,
    input  wire [31:0] host_spec_data,

    output wire        acq_en,
    output wire        freeze_req,
    output wire        adc_reset,
    output reg         bist_start_req,
    output reg  [15:0] grid_step,
    output reg  [9:0]  gas_win0_first,
    output reg  [9:0]  gas_win0_len,
    output reg  [9:0]  gas_win1_first,
    output reg  [9:0]  gas_win1_len,
    output reg  [8:0]  peak_first,
    output reg  [8:0]  peak_last,
    output reg  [15:0] scale,
    output reg         irq,

    input  wire [1:0]  state,
    input  wire [15:0] sweep_count,
    input  wire        frozen,
    input  wire [15:0] spec_sweep,
    input  wire [17:0] span,
    input  wire        span_bad,
    input  wire [27:0] dist0,
    input  wire [27:0] dist1,
    input  wire [27:0] dist2,
    input  wire [27:0] dist3,
    input  wire        dist_valid,

    input  wire        bist_done,
    input  wire        bist_fail,
    input  wire [7:0]  bist_fail_mask,
    input  wire [9:0]  bist_fail_addr0,
    input  wire [9:0]  bist_fail_addr1,
    input  wire [9:0]  bist_fail_addr2,
    input  wire [9:0]  bist_fail_addr3,
    input  wire [9:0]  bist_fail_addr4,
    input  wire [9:0]  bist_fail_addr5,
    input  wire [9:0]  bist_fail_addr6,
    input  wire [9:0]  bist_fail_addr7,

    input  wire        evt_sweep_done,
    input  wire        evt_bist_end,
    input  wire        evt_fifo_overflow,
    input  wire        evt_short_sweep,
    input  wire        evt_sweep_refused,
    input  wire        evt_bist_refused,
    input  wire        evt_grid_error
);

    localparam [4:0] ADDR_ID          = 5'h00;
    localparam [4:0] ADDR_CTRL        = 5'h01;
    localparam [4:0] ADDR_STATUS      = 5'h02;
    localparam [4:0] ADDR_EVENTS      = 5'h03;
    localparam [4:0] ADDR_IRQ_EN      = 5'h04;
    localparam [4:0] ADDR_GRID_STEP   = 5'h05;
    localparam [4:0] ADDR_GAS_WIN0    = 5'h06;
    localparam [4:0] ADDR_GAS_WIN1    = 5'h07;
    localparam [4:0] ADDR_PEAK_WIN    = 5'h08;
    localparam [4:0] ADDR_SCALE       = 5'h09;
    localparam [4:0] ADDR_SWEEP_COUNT = 5'h0a;
    localparam [4:0] ADDR_SPEC_SWEEP  = 5'h0b;
    localparam [4:0] ADDR_SPAN        = 5'h0c;
    localparam [4:0] ADDR_DIST0       = 5'h0d;
    localparam [4:0] ADDR_DIST1       = 5'h0e;
    localparam [4:0] ADDR_DIST2       = 5'h0f;
    localparam [4:0] ADDR_DIST3       = 5'h10;
    localparam [4:0] ADDR_BIST_FAIL   = 5'h11;
    localparam [4:0] ADDR_BIST_ADDR0  = 5'h12;
    localparam [4:0] ADDR_BIST_ADDR1  = 5'h13;
    localparam [4:0] ADDR_BIST_ADDR2  = 5'h14;
    localparam [4:0] ADDR_BIST_ADDR3  = 5'h15;
    localparam [4:0] ADDR_BIST_ADDR4  = 5'h16;
    localparam [4:0] ADDR_BIST_ADDR5  = 5'h17;
    localparam [4:0] ADDR_BIST_ADDR6  = 5'h18;
    localparam [4:0] ADDR_BIST_ADDR7  = 5'h19;

    // ID: product code "FSI" in [31:8], base layout revision in [7:4], metal revision in [3:0]
    localparam [23:0] ID_PRODUCT = 24'h46_5349;
    localparam [3:0] ID_BASE_REVISION = 4'h3;
    localparam [1:0] STATE_BIST = 2'd3;

    // the metal revision comes from tie cells, which a metal-only change can rewire
    wire [3:0] id_metal_revision;

    metal_revision #(
        .WIDTH (4)
    ) u_metal_revision (
        .value (id_metal_revision)
    );

    wire write_register = wr_valid & (wr_addr[14:5] == 10'd0);
    wire [4:0] write_index = wr_addr[4:0];

    // control and configuration
    reg [2:0] ctrl;
    reg [7:0] irq_en;

    assign acq_en = ctrl[0];
    assign freeze_req = ctrl[1];
    assign adc_reset = ctrl[2];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctrl <= 3'd0;
            bist_start_req <= 1'b0;
            irq_en <= 8'hff;
            grid_step <= 16'h4000;
            gas_win0_first <= 10'd100;
            gas_win0_len <= 10'd200;
            gas_win1_first <= 10'd600;
            gas_win1_len <= 10'd200;
            peak_first <= 9'd4;
            peak_last <= 9'd500;
            scale <= 16'h1000;
        end else begin
            bist_start_req <= write_register & (write_index == ADDR_CTRL) & wr_data[8];
            if (write_register) begin
                case (write_index)
                    ADDR_CTRL: begin
                        ctrl <= wr_data[2:0];
                    end
                    ADDR_IRQ_EN: begin
                        irq_en <= wr_data[7:0];
                    end
                    ADDR_GRID_STEP: begin
                        grid_step <= wr_data[15:0];
                    end
                    ADDR_GAS_WIN0: begin
                        gas_win0_first <= wr_data[9:0];
                        gas_win0_len <= wr_data[25:16];
                    end
                    ADDR_GAS_WIN1: begin
                        gas_win1_first <= wr_data[9:0];
                        gas_win1_len <= wr_data[25:16];
                    end
                    ADDR_PEAK_WIN: begin
                        peak_first <= wr_data[8:0];
                        peak_last <= wr_data[24:16];
                    end
                    ADDR_SCALE: begin
                        scale <= wr_data[15:0];
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

    // events, a new event wins over a clear in the same cycle
    // span_bad still holds the flag of the sweep whose trailer has just gone out
    wire evt_span_bad = evt_sweep_done & span_bad;
    wire [7:0] event_set = {evt_span_bad, evt_grid_error, evt_bist_refused, evt_sweep_refused, evt_short_sweep,
                            evt_fifo_overflow, evt_bist_end, evt_sweep_done};
    wire [7:0] event_clear = (write_register & (write_index == ADDR_EVENTS)) ? wr_data[7:0] : 8'd0;

    reg [7:0] events;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            events <= 8'd0;
            irq <= 1'b0;
        end else begin
            events <= (events & ~event_clear) | event_set;
            irq <= |(events & irq_en);
        end
    end

    // register read values
    reg [31:0] register_value;

    always @(*) begin
        case (rd_addr[4:0])
            ADDR_ID:          register_value = {ID_PRODUCT, ID_BASE_REVISION, id_metal_revision};
            ADDR_CTRL:        register_value = {29'd0, ctrl};
            ADDR_STATUS:      register_value = {24'd0, dist_valid, bist_fail, bist_done, frozen, 2'd0, state};
            ADDR_EVENTS:      register_value = {24'd0, events};
            ADDR_IRQ_EN:      register_value = {24'd0, irq_en};
            ADDR_GRID_STEP:   register_value = {16'd0, grid_step};
            ADDR_GAS_WIN0:    register_value = {6'd0, gas_win0_len, 6'd0, gas_win0_first};
            ADDR_GAS_WIN1:    register_value = {6'd0, gas_win1_len, 6'd0, gas_win1_first};
            ADDR_PEAK_WIN:    register_value = {7'd0, peak_last, 7'd0, peak_first};
            ADDR_SCALE:       register_value = {16'd0, scale};
            ADDR_SWEEP_COUNT: register_value = {16'd0, sweep_count};
            ADDR_SPEC_SWEEP:  register_value = {16'd0, spec_sweep};
            ADDR_SPAN:        register_value = {span_bad, 13'd0, span};
            ADDR_DIST0:       register_value = {dist_valid, 3'd0, dist0};
            ADDR_DIST1:       register_value = {dist_valid, 3'd0, dist1};
            ADDR_DIST2:       register_value = {dist_valid, 3'd0, dist2};
            ADDR_DIST3:       register_value = {dist_valid, 3'd0, dist3};
            ADDR_BIST_FAIL:   register_value = {24'd0, bist_fail_mask};
            ADDR_BIST_ADDR0:  register_value = {bist_fail_mask[0], 21'd0, bist_fail_addr0};
            ADDR_BIST_ADDR1:  register_value = {bist_fail_mask[1], 21'd0, bist_fail_addr1};
            ADDR_BIST_ADDR2:  register_value = {bist_fail_mask[2], 21'd0, bist_fail_addr2};
            ADDR_BIST_ADDR3:  register_value = {bist_fail_mask[3], 21'd0, bist_fail_addr3};
            ADDR_BIST_ADDR4:  register_value = {bist_fail_mask[4], 21'd0, bist_fail_addr4};
            ADDR_BIST_ADDR5:  register_value = {bist_fail_mask[5], 21'd0, bist_fail_addr5};
            ADDR_BIST_ADDR6:  register_value = {bist_fail_mask[6], 21'd0, bist_fail_addr6};
            ADDR_BIST_ADDR7:  register_value = {bist_fail_mask[7], 21'd0, bist_fail_addr7};
            default:          register_value = 32'd0;
        endcase
    end

    // host reads; rd_addr is held by the spi side until rd_ack.
    // spectrum words are not fetched while the macros belong to the bist
    wire read_register = (rd_addr[14:5] == 10'd0);
    wire read_spectrum = (rd_addr[14:10] == 5'b00100);

    reg register_ack;
    reg register_hit;
    reg spectrum_pending;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            register_ack <= 1'b0;
            register_hit <= 1'b0;
            spectrum_pending <= 1'b0;
            host_spec_req <= 1'b0;
        end else begin
            register_ack <= 1'b0;
            host_spec_req <= 1'b0;
            if (rd_req) begin
                if (read_spectrum & (state != STATE_BIST)) begin
                    host_spec_req <= 1'b1;
                    spectrum_pending <= 1'b1;
                end else begin
                    register_ack <= 1'b1;
                    register_hit <= read_register;
                end
            end
            if (host_spec_ack) begin
                spectrum_pending <= 1'b0;
            end
        end
    end

    assign host_spec_addr = rd_addr[9:0];
    assign rd_ack = register_ack | (spectrum_pending & host_spec_ack);
    assign rd_data = spectrum_pending ? host_spec_data
                   : register_hit ? register_value
                   : 32'd0;

endmodule
