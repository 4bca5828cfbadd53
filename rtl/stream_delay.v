module stream_delay #(
    parameter WIDTH = 14,
    parameter STAGES = 4
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire             scan_en,
    input  wire             step,

    input  wire             in_valid,
    input  wire [WIDTH-1:0] in_data,

    output reg              out_valid,
    output reg  [WIDTH-1:0] out_data
);

    // stages move on every second edge, when step is high, and only while they hold a word
    reg  [STAGES-1:0] stage_valid;
    wire [WIDTH-1:0]  stage_data [0:STAGES-1];
    wire              stage_clk;
    wire              occupied = in_valid || stage_valid != {STAGES{1'b0}};

    clock_gate u_gate (
        .clk     (clk),
        .enable  (step && occupied),
        .scan_en (scan_en),
        .gclk    (stage_clk)
    );

    always @(posedge stage_clk or negedge rst_n) begin
        if (!rst_n)
            stage_valid <= {STAGES{1'b0}};
        else
            stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end

    genvar index;
    generate
        for (index = 0; index < STAGES; index = index + 1) begin : g_stage
            reg [WIDTH-1:0] data;

            if (index == 0) begin : g_first
                always @(posedge stage_clk) begin
                    data <= in_data;
                end
            end else begin : g_next
                always @(posedge stage_clk) begin
                    data <= stage_data[index-1];
                end
            end

            assign stage_data[index] = data;
        end
    endgenerate

    // output register, one edge after the last stage
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_data <= {WIDTH{1'b0}};
        end else begin
            out_valid <= !step && stage_valid[STAGES-1];
            if (!step && stage_valid[STAGES-1])
                out_data <= stage_data[STAGES-1];
        end
    end

endmodule
