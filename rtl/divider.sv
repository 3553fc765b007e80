// Ratio divider
module divider #(
    parameter int WIDTH = 26
) (
    input  logic                    clk,
    input  logic                    rst_n,
    input  logic                    start,
    input  logic signed [WIDTH-1:0] numerator,
    input  logic [WIDTH-1:0]        denominator,
    output logic                    done,
    output logic signed [17:0]      ratio,
    output logic                    saturated
);

    localparam int QUOTIENT_BITS = 18;
    localparam logic [16:0] RATIO_LIMIT = '1;

    // Count the quotient bits
    logic       busy_q;
    logic [4:0] bit_count_q;
    logic       finish_q;
    logic       done_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy_q <= 1'b0;
            bit_count_q <= 5'd0;
            finish_q <= 1'b0;
            done_q <= 1'b0;
        end else begin
            if (start) begin
                busy_q <= 1'b1;
                bit_count_q <= 5'd0;
            end else if (busy_q) begin
                busy_q <= bit_count_q != 5'(QUOTIENT_BITS - 1);
                bit_count_q <= bit_count_q + 5'd1;
            end

            finish_q <= busy_q & (bit_count_q == 5'(QUOTIENT_BITS - 1));
            done_q <= finish_q;
        end
    end

    // Load the magnitude, then compare, subtract and shift once per bit
    // The first bit is the 2^17 place. It is set only when the ratio is at
    // least one, which then saturates.
    logic [WIDTH:0]           remainder_q;
    logic [WIDTH-1:0]         divisor_q;
    logic                     negative_q;
    logic                     zero_divisor_q;
    logic [WIDTH+1:0]         difference;
    logic                     fits;
    logic [QUOTIENT_BITS-1:0] quotient_q;

    assign difference = {1'b0, remainder_q} - {2'b00, divisor_q};
    assign fits = ~difference[WIDTH+1];

    always_ff @(posedge clk) begin
        if (start) begin
            remainder_q <= {1'b0, numerator[WIDTH-1] ? -numerator : numerator};
            divisor_q <= denominator;
            negative_q <= numerator[WIDTH-1];
            zero_divisor_q <= denominator == '0;
        end else if (busy_q) begin
            remainder_q <= (fits ? difference[WIDTH:0] : remainder_q) << 1;
            quotient_q <= {quotient_q[QUOTIENT_BITS-2:0], fits};
        end
    end

    // Limit the ratio and apply the sign
    logic               limited;
    logic [16:0]        magnitude;
    logic signed [17:0] ratio_q;
    logic               saturated_q;

    assign limited = quotient_q[QUOTIENT_BITS-1];
    assign magnitude = zero_divisor_q ? 17'd0 : (limited ? RATIO_LIMIT : quotient_q[16:0]);

    always_ff @(posedge clk) begin
        if (finish_q) begin
            ratio_q <= negative_q ? -$signed({1'b0, magnitude}) : $signed({1'b0, magnitude});
            saturated_q <= zero_divisor_q | limited;
        end
    end

    assign done = done_q;
    assign ratio = ratio_q;
    assign saturated = saturated_q;

endmodule
