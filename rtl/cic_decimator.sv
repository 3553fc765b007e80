// CIC decimator
module cic_decimator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic [17:0] data_in,
    input  logic        point_strobe,
    output logic [23:0] data_out
);

    // Edges from reset release until the first counted sample leaves the mixer
    localparam int FILL_CYCLES = 8;

    logic [3:0]  fill_q;
    logic        filled;
    logic [32:0] extended;
    logic [32:0] integrator1_q;
    logic [32:0] integrator2_q;
    logic [32:0] integrator3_q;
    logic [4:0]  point_q;
    logic [32:0] comb1_q;
    logic [32:0] comb2_q;
    logic [32:0] delay1_q;
    logic [32:0] delay2_q;
    logic [32:0] delay3_q;
    logic [23:0] data_out_q;

    // Wait for the first counted sample
    // The mixer pipeline has no reset, so the integrators ignore whatever it holds from before the release.
    assign filled = fill_q == 4'(FILL_CYCLES);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_q <= 4'd0;
        end else if (!filled) begin
            fill_q <= fill_q + 4'd1;
        end
    end

    // Integrate
    assign extended = 33'(signed'(data_in));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integrator1_q <= 33'd0;
            integrator2_q <= 33'd0;
            integrator3_q <= 33'd0;
        end else begin
            if (filled) begin
                integrator1_q <= integrator1_q + extended;
            end
            integrator2_q <= integrator2_q + integrator1_q;
            integrator3_q <= integrator3_q + integrator2_q;
        end
    end

    // Follow the point sample through the integrators
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            point_q <= 5'd0;
        end else begin
            point_q <= {point_q[3:0], point_strobe};
        end
    end

    // Comb at the decimation points
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            comb1_q <= 33'd0;
            comb2_q <= 33'd0;
            delay1_q <= 33'd0;
            delay2_q <= 33'd0;
            delay3_q <= 33'd0;
            data_out_q <= 24'd0;
        end else begin
            if (point_q[2]) begin
                comb1_q <= integrator3_q - delay1_q;
                delay1_q <= integrator3_q;
            end
            if (point_q[3]) begin
                comb2_q <= comb1_q - delay2_q;
                delay2_q <= comb1_q;
            end
            if (point_q[4]) begin
                data_out_q <= 24'((comb2_q - delay3_q) >> 9);
                delay3_q <= comb2_q;
            end
        end
    end

    assign data_out = data_out_q;

endmodule
