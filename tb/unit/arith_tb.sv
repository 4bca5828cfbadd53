`timescale 1ns / 1ps

module arith_tb;

localparam MAX_POINTS = 4096;
localparam MAX_PRODUCTS = 1024;

reg clk = 1'b0;
reg rst_n = 1'b0;

always #4.34 clk = !clk;

reg point_start = 1'b0;
reg [17:0] left = 18'd0;
reg [17:0] center = 18'd0;
reg [17:0] right = 18'd0;
wire point_done;
wire [8:0] delta;

three_point u_three_point (
    .clk    (clk),
    .rst_n  (rst_n),
    .start  (point_start),
    .left   (left),
    .center (center),
    .right  (right),
    .done   (point_done),
    .delta  (delta)
);

reg product_start = 1'b0;
reg [16:0] peak = 17'd0;
reg [17:0] span = 18'd0;
reg [15:0] scale = 16'd0;
wire product_done;
wire [27:0] distance;

distance_calc u_distance_calc (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (product_start),
    .peak     (peak),
    .span     (span),
    .scale    (scale),
    .done     (product_done),
    .distance (distance)
);

reg [19:0] point_vectors [0:4 * MAX_POINTS - 1];
reg [31:0] product_vectors [0:4 * MAX_PRODUCTS - 1];
string vector_dir;
integer point_count;
integer product_count;
integer errors = 0;

initial begin : main
    integer i;
    integer file;
    integer scanned;
    if (!$value$plusargs("vectors=%s", vector_dir)) begin
        $error("missing +vectors=DIR");
        $finish;
    end
    file = $fopen($sformatf("%s/counts.txt", vector_dir), "r");
    if (file == 0) begin
        $error("missing %s/counts.txt", vector_dir);
        $finish;
    end
    scanned = $fscanf(file, "%d %d", point_count, product_count);
    $fclose(file);
    if (scanned != 2 || point_count < 1 || point_count > MAX_POINTS || product_count < 1 || product_count > MAX_PRODUCTS) begin
        $error("bad vector counts");
        $finish;
    end
    $readmemh($sformatf("%s/three_point.hex", vector_dir), point_vectors);
    $readmemh($sformatf("%s/distance.hex", vector_dir), product_vectors);

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    for (i = 0; i < point_count; i = i + 1) begin
        left <= point_vectors[4 * i][17:0];
        center <= point_vectors[4 * i + 1][17:0];
        right <= point_vectors[4 * i + 2][17:0];
        point_start <= 1'b1;
        @(posedge clk);
        point_start <= 1'b0;
        while (!point_done)
            @(posedge clk);
        if (delta !== point_vectors[4 * i + 3][8:0]) begin
            $error("three_point(%0d, %0d, %0d): got %0d, expected %0d", $signed(left), $signed(center), $signed(right),
                   $signed(delta), $signed(point_vectors[4 * i + 3][8:0]));
            errors = errors + 1;
        end
    end

    for (i = 0; i < product_count; i = i + 1) begin
        peak <= product_vectors[4 * i][16:0];
        span <= product_vectors[4 * i + 1][17:0];
        scale <= product_vectors[4 * i + 2][15:0];
        product_start <= 1'b1;
        @(posedge clk);
        product_start <= 1'b0;
        while (!product_done)
            @(posedge clk);
        if (distance !== product_vectors[4 * i + 3][27:0]) begin
            $error("distance(%0d, %0d, %0d): got %0d, expected %0d", peak, span, scale, distance,
                   product_vectors[4 * i + 3][27:0]);
            errors = errors + 1;
        end
    end

    $display("%0d interpolations and %0d distances checked", point_count, product_count);
    if (errors != 0) begin
        $error("FAIL: %0d errors", errors);
        $fatal(1);
    end
    $display("PASS");
    $finish;
end

endmodule
