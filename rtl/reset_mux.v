module reset_mux (
    input  wire rst_n_func,
    input  wire rst_n_test,
    input  wire test_mode,
    output wire rst_n_out
);

    sg13g2_mux2_2 u_cell (
        .A0 (rst_n_func),
        .A1 (rst_n_test),
        .S  (test_mode),
        .X  (rst_n_out)
    );

endmodule
