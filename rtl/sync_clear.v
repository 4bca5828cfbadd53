module sync_clear (
    input  wire clk,
    input  wire rst_n,
    input  wire clear_n,
    input  wire d,
    output wire q
);

    reg u_stage1;
    reg u_stage2;

    // clear_n resets the first stage alone and must carry the reset as well
    always @(posedge clk or negedge clear_n) begin
        if (!clear_n)
            u_stage1 <= 1'b0;
        else
            u_stage1 <= d;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            u_stage2 <= 1'b0;
        else
            u_stage2 <= u_stage1;
    end

    assign q = u_stage2;

endmodule
