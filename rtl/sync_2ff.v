module sync_2ff #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire             rst_n,
    input  wire [WIDTH-1:0] d,
    output wire [WIDTH-1:0] q
);

    reg [WIDTH-1:0] u_stage1;
    reg [WIDTH-1:0] u_stage2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            u_stage1 <= {WIDTH{1'b0}};
            u_stage2 <= {WIDTH{1'b0}};
        end else begin
            u_stage1 <= d;
            u_stage2 <= u_stage1;
        end
    end

    assign q = u_stage2;

endmodule
