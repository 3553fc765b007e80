// Beam position
module position #(
    parameter int TAG_WIDTH = 24
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  logic                 in_valid,
    input  logic [23:0]          in_magnitude,
    input  logic [TAG_WIDTH-1:0] in_tag,
    input  logic [71:0]          gains,
    input  logic                 cal_enable,
    input  logic [23:0]          pilot_ref,
    input  logic [3:0]           cal_shift,
    input  logic [71:0]          poly_x_coef,
    input  logic [71:0]          poly_y_coef,
    output logic                 poly_take,
    output logic [19:0]          boundary_turn,
    output logic                 cal_valid,
    output logic [1:0]           cal_channel,
    output logic [23:0]          cal_gained_pilot,
    output logic                 cal_settling,
    output logic                 cal_on,
    output logic [23:0]          cal_pilot_ref,
    output logic [3:0]           cal_shift_turn,
    output logic                 out_valid,
    output logic [19:0]          out_turn,
    output logic                 out_settling,
    output logic                 out_div_sat,
    output logic                 out_poly_sat,
    output logic                 out_cal_on,
    output logic [19:0]          out_x,
    output logic [19:0]          out_y,
    output logic [95:0]          out_amplitudes
);

    // Reject tags of another layout
    if (TAG_WIDTH != 24) begin : g_tag_width_check
        position_supports_only_a_24_bit_tag u_unsupported ();
    end

    // Split the tag
    logic [2:0]  in_index;
    logic [19:0] in_turn;
    logic        in_settling;
    logic        first_amplitude;
    logic        last_amplitude;

    assign in_index = in_tag[2:0];
    assign in_turn = in_tag[22:3];
    assign in_settling = in_tag[23];
    assign first_amplitude = in_valid & (in_index == 3'd0);
    assign last_amplitude = in_valid & (in_index == 3'd7);

    // Take the pending polynomial, then latch the turn's settings a cycle later
    logic        take_q;
    logic        settings_load_q;
    logic [19:0] boundary_turn_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            take_q <= 1'b0;
            settings_load_q <= 1'b0;
            boundary_turn_q <= 20'd0;
        end else begin
            take_q <= first_amplitude;
            settings_load_q <= take_q;

            if (first_amplitude) begin
                boundary_turn_q <= in_turn;
            end
        end
    end

    assign poly_take = take_q;
    assign boundary_turn = boundary_turn_q;

    // Hold the gains, polynomials and calibration settings of the turn, so that its gain update uses
    // one enable, one reference and one shift for all four channels
    logic [71:0] turn_gains_q;
    logic [71:0] turn_poly_x_q;
    logic [71:0] turn_poly_y_q;
    logic        turn_cal_on_q;
    logic [23:0] turn_pilot_ref_q;
    logic [3:0]  turn_cal_shift_q;

    always_ff @(posedge clk) begin
        if (settings_load_q) begin
            turn_gains_q <= gains;
            turn_poly_x_q <= poly_x_coef;
            turn_poly_y_q <= poly_y_coef;
            turn_cal_on_q <= cal_enable;
            turn_pilot_ref_q <= pilot_ref;
            turn_cal_shift_q <= cal_shift;
        end
    end

    // Collect the amplitudes, beams at 0 to 3 and pilots at 4 to 7
    logic [23:0] amplitude_q [8];

    always_ff @(posedge clk) begin
        if (in_valid) begin
            amplitude_q[in_index] <= in_magnitude;
        end
    end

    // Hand a full turn to the work registers
    logic [23:0] work_amplitude_q [8];
    logic [17:0] work_gain_q [4];
    logic [71:0] work_poly_x_q;
    logic [71:0] work_poly_y_q;
    logic [19:0] work_turn_q;
    logic        work_settling_q;
    logic        work_cal_on_q;
    logic [23:0] work_pilot_ref_q;
    logic [3:0]  work_cal_shift_q;
    logic        issue_active_q;
    logic [2:0]  issue_index_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_active_q <= 1'b0;
            issue_index_q <= 3'd0;
        end else if (last_amplitude) begin
            issue_active_q <= 1'b1;
            issue_index_q <= 3'd0;
        end else if (issue_active_q) begin
            issue_active_q <= issue_index_q != 3'd7;
            issue_index_q <= issue_index_q + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (last_amplitude) begin
            for (int i = 0; i < 7; i++) begin
                work_amplitude_q[i] <= amplitude_q[i];
            end
            work_amplitude_q[7] <= in_magnitude;
            for (int c = 0; c < 4; c++) begin
                work_gain_q[c] <= turn_gains_q[18*c +: 18];
            end
            work_poly_x_q <= turn_poly_x_q;
            work_poly_y_q <= turn_poly_y_q;
            work_turn_q <= in_turn;
            work_settling_q <= in_settling;
            work_cal_on_q <= turn_cal_on_q;
            work_pilot_ref_q <= turn_pilot_ref_q;
            work_cal_shift_q <= turn_cal_shift_q;
        end else if (issue_active_q) begin
            for (int i = 0; i < 7; i++) begin
                work_amplitude_q[i] <= work_amplitude_q[i+1];
            end
            work_gain_q[0] <= work_gain_q[1];
            work_gain_q[1] <= work_gain_q[2];
            work_gain_q[2] <= work_gain_q[3];
            work_gain_q[3] <= work_gain_q[0];
        end
    end

    // Multiply gain by amplitude on the shared multiplier
    logic        multiply_valid_q [2];
    logic [2:0]  multiply_index_q;
    logic [2:0]  gained_index_q;
    logic [43:0] product;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_valid_q[0] <= 1'b0;
            multiply_valid_q[1] <= 1'b0;
        end else begin
            multiply_valid_q[0] <= issue_active_q;
            multiply_valid_q[1] <= multiply_valid_q[0];
        end
    end

    always_ff @(posedge clk) begin
        multiply_index_q <= issue_index_q;
        gained_index_q <= multiply_index_q;
    end

    fir_mac #(
        .A_WIDTH  (25),
        .B_WIDTH  (19),
        .SUM_WIDTH(44)
    ) u_gain_multiply (
        .clk   (clk),
        .first (1'b1),
        .a     ({1'b0, work_amplitude_q[0]}),
        .b     ({1'b0, work_gain_q[0]}),
        .addend(44'sd0),
        .sum   (product)
    );

    // Drop 16 bits and clamp to 24 unsigned bits
    logic        gained_valid;
    logic [2:0]  gained_index;
    logic [23:0] gained;
    logic [15:0] unused_product_low;

    assign gained_valid = multiply_valid_q[1];
    assign gained_index = gained_index_q;
    assign gained = (product[43:40] != 4'd0) ? 24'hFFFFFF : product[39:16];
    assign unused_product_low = product[15:0];

    // Keep the gained beams and send the gained pilots to calibration
    logic [23:0] gained_amplitude_q [4];
    logic        cal_valid_q;
    logic [1:0]  cal_channel_q;
    logic [23:0] cal_gained_q;
    logic        sums_valid_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cal_valid_q <= 1'b0;
            sums_valid_q <= 1'b0;
        end else begin
            cal_valid_q <= gained_valid & gained_index[2];
            sums_valid_q <= gained_valid & (gained_index == 3'd3);
        end
    end

    always_ff @(posedge clk) begin
        if (gained_valid && !gained_index[2]) begin
            gained_amplitude_q[gained_index[1:0]] <= gained;
        end
        cal_channel_q <= gained_index[1:0];
        cal_gained_q <= gained;
    end

    assign cal_valid = cal_valid_q;
    assign cal_channel = cal_channel_q;
    assign cal_gained_pilot = cal_gained_q;
    assign cal_settling = work_settling_q;
    assign cal_on = work_cal_on_q;
    assign cal_pilot_ref = work_pilot_ref_q;
    assign cal_shift_turn = work_cal_shift_q;

    // Add the pairs of buttons
    logic        pairs_valid_q;
    logic [24:0] sum_ad_q;
    logic [24:0] sum_bc_q;
    logic [24:0] sum_ab_q;
    logic [24:0] sum_cd_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pairs_valid_q <= 1'b0;
        end else begin
            pairs_valid_q <= sums_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        sum_ad_q <= gained_amplitude_q[0] + gained_amplitude_q[3];
        sum_bc_q <= gained_amplitude_q[1] + gained_amplitude_q[2];
        sum_ab_q <= gained_amplitude_q[0] + gained_amplitude_q[1];
        sum_cd_q <= gained_amplitude_q[2] + gained_amplitude_q[3];
    end

    // Form the sum and the two differences
    logic               divide_start_q;
    logic [25:0]        total_q;
    logic signed [25:0] difference_x_q;
    logic signed [25:0] difference_y_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            divide_start_q <= 1'b0;
        end else begin
            divide_start_q <= pairs_valid_q;
        end
    end

    always_ff @(posedge clk) begin
        total_q <= sum_ad_q + sum_bc_q;
        difference_x_q <= $signed({1'b0, sum_ad_q}) - $signed({1'b0, sum_bc_q});
        difference_y_q <= $signed({1'b0, sum_ab_q}) - $signed({1'b0, sum_cd_q});
    end

    // Divide each difference by the sum
    logic               ratio_x_done;
    logic               ratio_y_done;
    logic signed [17:0] ratio_x;
    logic signed [17:0] ratio_y;
    logic               ratio_x_saturated;
    logic               ratio_y_saturated;

    divider #(
        .WIDTH(26)
    ) u_divide_x (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (divide_start_q),
        .numerator  (difference_x_q),
        .denominator(total_q),
        .done       (ratio_x_done),
        .ratio      (ratio_x),
        .saturated  (ratio_x_saturated)
    );

    divider #(
        .WIDTH(26)
    ) u_divide_y (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (divide_start_q),
        .numerator  (difference_y_q),
        .denominator(total_q),
        .done       (ratio_y_done),
        .ratio      (ratio_y),
        .saturated  (ratio_y_saturated)
    );

    // Correct each ratio with its polynomial
    logic               ratios_done;
    logic               x_done;
    logic               y_done;
    logic signed [19:0] x_value;
    logic signed [19:0] y_value;
    logic               x_saturated;
    logic               y_saturated;

    assign ratios_done = ratio_x_done & ratio_y_done;

    poly_correct u_poly_x (
        .clk          (clk),
        .rst_n        (rst_n),
        .in_valid     (ratios_done),
        .in_ratio     (ratio_x),
        .coef         (work_poly_x_q),
        .out_valid    (x_done),
        .out_value    (x_value),
        .out_saturated(x_saturated)
    );

    poly_correct u_poly_y (
        .clk          (clk),
        .rst_n        (rst_n),
        .in_valid     (ratios_done),
        .in_ratio     (ratio_y),
        .coef         (work_poly_y_q),
        .out_valid    (y_done),
        .out_value    (y_value),
        .out_saturated(y_saturated)
    );

    // Register the turn's result
    logic        results_done;
    logic        out_valid_q;
    logic [19:0] out_turn_q;
    logic        out_settling_q;
    logic        out_div_sat_q;
    logic        out_poly_sat_q;
    logic        out_cal_on_q;
    logic [19:0] out_x_q;
    logic [19:0] out_y_q;
    logic [95:0] out_amplitudes_q;

    assign results_done = x_done & y_done;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid_q <= 1'b0;
        end else begin
            out_valid_q <= results_done;
        end
    end

    always_ff @(posedge clk) begin
        if (results_done) begin
            out_turn_q <= work_turn_q;
            out_settling_q <= work_settling_q;
            out_div_sat_q <= ratio_x_saturated | ratio_y_saturated;
            out_poly_sat_q <= x_saturated | y_saturated;
            out_cal_on_q <= work_cal_on_q;
            out_x_q <= x_value;
            out_y_q <= y_value;
            out_amplitudes_q <= {gained_amplitude_q[3], gained_amplitude_q[2],
                                 gained_amplitude_q[1], gained_amplitude_q[0]};
        end
    end

    assign out_valid = out_valid_q;
    assign out_turn = out_turn_q;
    assign out_settling = out_settling_q;
    assign out_div_sat = out_div_sat_q;
    assign out_poly_sat = out_poly_sat_q;
    assign out_cal_on = out_cal_on_q;
    assign out_x = out_x_q;
    assign out_y = out_y_q;
    assign out_amplitudes = out_amplitudes_q;

endmodule
