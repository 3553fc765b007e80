// Raw sample pass-through
module raw_passthrough (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [65:0] raw_in,
    output logic [65:0] raw_out
);

    logic        west_valid_q;
    logic [64:0] west_q;
    logic        east_valid_q;
    logic [64:0] east_q;

    // Hold valid low in reset
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            west_valid_q <= 1'b0;
            east_valid_q <= 1'b0;
        end else begin
            west_valid_q <= raw_in[65];
            east_valid_q <= west_valid_q;
        end
    end

    // Pass marker and data
    always_ff @(posedge clk) begin
        west_q <= raw_in[64:0];
        east_q <= west_q;
    end

    assign raw_out = {east_valid_q, east_q};

endmodule
