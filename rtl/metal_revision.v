// The metal revision field of ID. Each bit is wired to the low tie of a pair of tie
// cells that stand side by side; a metal-only revision moves a bit's wire to the high
// tie of its pair. Release 2.0 reads 0 in every bit.
module metal_revision #(
    parameter WIDTH = 4
) (
    output wire [WIDTH-1:0] value
);

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin : g_bit
            /* verilator lint_off UNUSEDSIGNAL */
            wire spare_high;
            /* verilator lint_on UNUSEDSIGNAL */

            sg13g2_tielo u_low (
                .L_LO (value[bit_index])
            );

            sg13g2_tiehi u_high (
                .L_HI (spare_high)
            );
        end
    endgenerate

endmodule
