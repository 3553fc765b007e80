// Gain calibration loop
module cal_loop (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic [23:0] pilot_ref,
    input  logic [3:0]  shift,
    input  logic        in_valid,
    input  logic [1:0]  in_channel,
    input  logic [23:0] in_gained,
    input  logic        in_settling,
    input  logic        gain_write,
    input  logic [1:0]  gain_channel,
    input  logic [17:0] gain_value,
    output logic [71:0] gains
);

    localparam logic [33:0] UNITY = 34'd1 << 32;
    localparam logic [33:0] FULL_SCALE = '1;

    // Form the shifted error
    logic signed [24:0] error;
    logic               step_valid_q;
    logic [1:0]         step_channel_q;
    logic signed [39:0] step_q;

    assign error = $signed({1'b0, pilot_ref}) - $signed({1'b0, in_gained});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_valid_q <= 1'b0;
        end else begin
            step_valid_q <= in_valid & enable & ~in_settling;
        end
    end

    always_ff @(posedge clk) begin
        step_channel_q <= in_channel;
        step_q <= 40'(error) <<< shift;
    end

    // Add the step to the channel's integrator and clamp
    logic [33:0]        integrator_q [4];
    logic signed [40:0] updated;
    logic [33:0]        clamped;

    assign updated = $signed({7'd0, integrator_q[step_channel_q]}) + 41'(step_q);

    assign clamped = (updated < 0) ? 34'd0 : (updated > $signed({7'd0, FULL_SCALE})) ? FULL_SCALE : updated[33:0];

    // Apply updates and host writes, the host write last
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int c = 0; c < 4; c++) begin
                integrator_q[c] <= UNITY;
            end
        end else begin
            if (step_valid_q) begin
                integrator_q[step_channel_q] <= clamped;
            end

            if (gain_write) begin
                integrator_q[gain_channel] <= {gain_value, 16'd0};
            end
        end
    end

    // Gains in Q2.16
    for (genvar c = 0; c < 4; c++) begin : g_gain
        assign gains[18*c +: 18] = integrator_q[c][33:16];
    end

endmodule
