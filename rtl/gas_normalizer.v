module gas_normalizer (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        sample_live,
    input  wire [2:0]  sample_slot,
    input  wire [11:0] sample_data,

    output reg  [13:0] gas_quotient
);

    localparam [13:0] LIMIT = 14'd8191;

    reg  [11:0] gas;
    reg  [10:0] remainder;
    reg  [10:0] divisor;
    reg  [11:0] quotient;
    reg  [3:0]  step_count;
    reg         next_bit;
    reg         dividing;
    reg         negative;
    reg         saturate;

    wire        start = sample_live && sample_slot == 3'd3;
    wire [11:0] power = sample_data;

    // gas of the frame
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            gas <= 12'd0;
        else if (sample_live && sample_slot == 3'd2)
            gas <= sample_data;
    end

    // set-up: |gas| >= 2 * power already gives a quotient above the limit
    wire [11:0] gas_magnitude = gas[11] ? -gas : gas;
    wire        power_positive = !power[11] && power != 12'd0;
    wire        too_large = {2'b00, gas_magnitude} >= {1'b0, power, 1'b0};

    // restoring division of |gas| * 4096 by power, 13 quotient bits
    wire [11:0] trial = {remainder, next_bit};
    wire [10:0] difference = trial[10:0] - divisor;
    wire        fits = trial >= {1'b0, divisor};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            remainder <= 11'd0;
            divisor <= 11'd0;
            quotient <= 12'd0;
            step_count <= 4'd0;
            next_bit <= 1'b0;
            dividing <= 1'b0;
            negative <= 1'b0;
            saturate <= 1'b0;
            gas_quotient <= 14'd0;
        end else if (start) begin
            remainder <= gas_magnitude[11:1];
            next_bit <= gas_magnitude[0];
            divisor <= power[10:0];
            step_count <= 4'd0;
            dividing <= 1'b1;
            negative <= gas[11] && power_positive;
            saturate <= !power_positive || too_large;
        end else if (dividing) begin
            remainder <= fits ? difference : trial[10:0];
            quotient <= {quotient[10:0], fits};
            next_bit <= 1'b0;
            step_count <= step_count + 4'd1;
            if (step_count == 4'd12) begin
                dividing <= 1'b0;
                if (saturate)
                    gas_quotient <= negative ? -LIMIT : LIMIT;
                else
                    gas_quotient <= negative ? -{quotient[11:0], fits} : {1'b0, quotient[11:0], fits};
            end
        end
    end

endmodule
