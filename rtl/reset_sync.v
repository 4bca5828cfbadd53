module reset_sync (
    input  wire clk,
    input  wire rst_n,
    output wire rst_n_sync
);

    reg u_stage1;
    reg u_stage2;

    // assert at once, release on the second edge after rst_n rises
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            u_stage1 <= 1'b0;
            u_stage2 <= 1'b0;
        end else begin
            u_stage1 <= 1'b1;
            u_stage2 <= u_stage1;
        end
    end

    assign rst_n_sync = u_stage2;

endmodule
