module slot_reader (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        east_slot,
    input  wire        slot_mode,
    input  wire        adc_reset,

    input  wire [5:0]  fifo_count,
    input  wire [11:0] head_data,
    input  wire        head_frame,
    output wire        pop,

    output reg         word_valid,
    output reg  [11:0] word_data,
    output reg         word_frame,
    output reg  [2:0]  word_slot
);

    // pop rules
    // a sweep pops only on slot cycles, so that every capture lines up with an east slot
    wire fifo_nonempty = fifo_count != 6'd0;
    wire fifo_above_two = fifo_count > 6'd2;

    assign pop = !adc_reset && (slot_mode ? east_slot && fifo_nonempty : fifo_above_two);

    // capture and slot number
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_valid <= 1'b0;
            word_data <= 12'd0;
            word_frame <= 1'b0;
            word_slot <= 3'd0;
        end else begin
            word_valid <= pop;
            if (pop) begin
                word_data <= head_data;
                word_frame <= head_frame;
                word_slot <= head_frame ? 3'd0 : word_slot + 3'd1;
            end
        end
    end

endmodule
