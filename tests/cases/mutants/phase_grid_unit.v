module phase_grid_unit (
    input  wire        clk,
    input  wire        rst_n,
    input  wire [15:0] grid_step,
    input  wire        phase_valid,
    input  wire        phase_first,
    input  wire [15:0] phase_step,
    output wire        cross_valid,
    output wire [5:0]  cross_mu,
    output wire [9:0]  cross_index,
    output wire        grid_error
);

    // the core reset reaches the grid through the synchronizer, as in fsi_core with test_mode low
    wire rst_n_core;

    reset_sync u_core_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_n_sync (rst_n_core)
    );

    phase_grid #(.TAPS(4)) u_grid (
        .clk         (clk),
        .rst_n       (rst_n_core),
        .grid_step   (grid_step),
        .phase_valid (phase_valid),
        .phase_first (phase_first),
        .phase_step  (phase_step),
        .cross_valid (cross_valid),
        .cross_mu    (cross_mu),
        .cross_index (cross_index),
        .grid_error  (grid_error)
    );

endmodule
