module sg13g2_mux2_2 (
    input  wire A0,
    input  wire A1,
    input  wire S,
    output wire X
);

    assign X = S ? A1 : A0;

endmodule

module sg13g2_buf_4 (
    input  wire A,
    output wire X
);

    assign X = A;

endmodule

// the enable is latched while CLK is low, as in the kit's integrated clock gate
module sg13g2_slgcp_1 (
    input  wire CLK,
    input  wire GATE,
    input  wire SCE,
    output wire GCLK
);

    reg enable_latch;

    always @*
        if (!CLK)
            enable_latch = GATE || SCE;

    assign GCLK = CLK && enable_latch;

endmodule

module sg13g2_tielo (
    output wire L_LO
);

    assign L_LO = 1'b0;

endmodule

module sg13g2_tiehi (
    output wire L_HI
);

    assign L_HI = 1'b1;

endmodule
