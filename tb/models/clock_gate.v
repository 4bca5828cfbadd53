module clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire scan_en,
    output wire gclk
);

reg enable_latch;

always_latch begin
    if (!clk)
        enable_latch = enable || scan_en;
end

assign gclk = clk && enable_latch;

endmodule
