module phase_grid_82_miter (
    input wire        clk,
    input wire        rst_n,
    input wire [15:0] grid_step,
    input wire        phase_valid,
    input wire        phase_first,
    input wire [15:0] phase_step
);

    wire       cross_valid_gold, cross_valid_mutant;
    wire [5:0] cross_mu_gold, cross_mu_mutant;
    wire [9:0] cross_index_gold, cross_index_mutant;
    wire       grid_error_gold, grid_error_mutant;

    phase_grid_unit gold (
        .clk         (clk),
        .rst_n       (rst_n),
        .grid_step   (grid_step),
        .phase_valid (phase_valid),
        .phase_first (phase_first),
        .phase_step  (phase_step),
        .cross_valid (cross_valid_gold),
        .cross_mu    (cross_mu_gold),
        .cross_index (cross_index_gold),
        .grid_error  (grid_error_gold)
    );

    phase_grid_unit_mutant mutant (
        .clk         (clk),
        .rst_n       (rst_n),
        .grid_step   (grid_step),
        .phase_valid (phase_valid),
        .phase_first (phase_first),
        .phase_step  (phase_step),
        .cross_valid (cross_valid_mutant),
        .cross_mu    (cross_mu_mutant),
        .cross_index (cross_index_mutant),
        .grid_error  (grid_error_mutant)
    );

    // reset at the pin for the first two cycles
    reg [1:0] cycle = 2'd0;

    always @(posedge clk)
        if (cycle != 2'd3)
            cycle <= cycle + 2'd1;

    always @*
        if (cycle < 2'd2)
            assume (!rst_n);

    // outputs
    always @* begin
        assert (cross_valid_gold == cross_valid_mutant);
        assert (cross_mu_gold == cross_mu_mutant);
        assert (cross_index_gold == cross_index_mutant);
        assert (grid_error_gold == grid_error_mutant);
    end

`ifndef OUTPUTS_ONLY
    // every register but index is shared
    always @* begin
        assert (gold.u_core_reset_sync.u_stage1 == mutant.u_core_reset_sync.u_stage1);
        assert (gold.u_core_reset_sync.u_stage2 == mutant.u_core_reset_sync.u_stage2);
        assert (gold.u_grid.step == mutant.u_grid.step);
        assert (gold.u_grid.acc == mutant.u_grid.acc);
        assert (gold.u_grid.grid == mutant.u_grid.grid);
        assert (gold.u_grid.crossed_before == mutant.u_grid.crossed_before);
        assert (gold.u_grid.finished == mutant.u_grid.finished);
        assert (gold.u_grid.tail == mutant.u_grid.tail);
        assert (gold.u_grid.grid_error == mutant.u_grid.grid_error);
        assert (gold.u_grid.remainder == mutant.u_grid.remainder);
        assert (gold.u_grid.divisor == mutant.u_grid.divisor);
        assert (gold.u_grid.divisor_triple == mutant.u_grid.divisor_triple);
        assert (gold.u_grid.quotient == mutant.u_grid.quotient);
        assert (gold.u_grid.step_count == mutant.u_grid.step_count);
        assert (gold.u_grid.dividing == mutant.u_grid.dividing);
    end

    // index stops at 1,024 in the original and may count once more in the mutant, in the one frame
    // that follows point 1,023 before finished is set
    wire [10:0] index_gold = gold.u_grid.index;
    wire [10:0] index_mutant = mutant.u_grid.index;

    always @* begin
        if (!index_gold[10]) begin
            assert (index_mutant == index_gold);
        end else begin
            assert (index_gold == 11'd1024);
            if (gold.u_grid.finished)
                assert (index_mutant == 11'd1024 || index_mutant == 11'd1025);
            else
                assert (gold.u_grid.tail == 2'd1 && index_mutant == 11'd1024);
        end
    end
`endif

endmodule
