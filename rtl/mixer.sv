// I/Q mixer
module mixer (
    input  logic        clk,
    input  logic [13:0] sample,
    input  logic [15:0] lo_cos,
    input  logic [15:0] lo_sin,
    output logic [17:0] i_out,
    output logic [17:0] q_out
);

    logic signed [13:0] sample_q;
    logic signed [15:0] cos_q;
    logic signed [15:0] sin_q;
    logic signed [29:0] i_product_q;
    logic signed [29:0] q_product_q;

    // Copy sample and LO next to the multipliers
    always_ff @(posedge clk) begin
        sample_q <= sample;
        cos_q <= lo_cos;
        sin_q <= lo_sin;
    end

    // Multiply
    always_ff @(posedge clk) begin
        i_product_q <= sample_q * cos_q;
        q_product_q <= sample_q * sin_q;
    end

    // Round to 18 bits
    always_ff @(posedge clk) begin
        i_out <= 18'((i_product_q + 30'sd2048) >>> 12);
        q_out <= 18'((q_product_q + 30'sd2048) >>> 12);
    end

endmodule
