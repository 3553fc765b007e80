// Numerically controlled oscillator
module nco (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        marker,
    input  logic [15:0] step,
    output logic        table_csb,
    output logic [8:0]  table_addr,
    input  logic [31:0] table_data,
    output logic [15:0] lo_cos,
    output logic [15:0] lo_sin
);

    logic [15:0] phase_q;
    logic [8:0]  address_q;
    logic [31:0] word_q;

    // Advance the phase, restarting at each turn
    // The step comes from core_clk without a synchronizer because it is written only while this domain is in reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase_q <= 16'd0;
        end else if (marker) begin
            phase_q <= 16'd0;
        end else begin
            phase_q <= phase_q + step;
        end
    end

    // Register the table address
    // The address flops have no reset, so no reset net reaches a macro pin.
    always_ff @(posedge clk) begin
        address_q <= phase_q[15:7];
    end

    assign table_csb = 1'b0;
    assign table_addr = address_q;

    // Register the table word
    always_ff @(posedge clk) begin
        word_q <= table_data;
    end

    assign lo_cos = word_q[31:16];
    assign lo_sin = word_q[15:0];

endmodule
