// Multiply-accumulate
module fir_mac #(
    parameter int A_WIDTH   = 24,
    parameter int B_WIDTH   = 18,
    parameter int SUM_WIDTH = 46
) (
    input  logic                        clk,
    input  logic                        first,
    input  logic signed [A_WIDTH-1:0]   a,
    input  logic signed [B_WIDTH-1:0]   b,
    input  logic signed [SUM_WIDTH-1:0] addend,
    output logic signed [SUM_WIDTH-1:0] sum
);

    // One row per bit of b, plus the two rows of the running sum
    localparam int ROWS = B_WIDTH + 2;

    // Count the rows of each level of the reduction tree
    function automatic int tree_levels();
        int rows;
        int levels;
        rows = ROWS;
        levels = 0;
        while (rows > 2) begin
            rows = rows - rows / 3;
            levels++;
        end
        return levels;
    endfunction

    function automatic int rows_at(input int level);
        int rows;
        rows = ROWS;
        for (int l = 0; l < level; l++) begin
            rows = rows - rows / 3;
        end
        return rows;
    endfunction

    localparam int LEVELS = tree_levels();

    logic [SUM_WIDTH-1:0] wide_a;
    logic [SUM_WIDTH-1:0] saved_q;
    logic [SUM_WIDTH-1:0] carried_q;
    logic [SUM_WIDTH-1:0] tree_saved;
    logic [SUM_WIDTH-1:0] tree_carried;

    assign wide_a = SUM_WIDTH'(a);

    for (genvar l = 0; l <= LEVELS; l++) begin : g_level
        localparam int IN_ROWS = rows_at(l);

        logic [SUM_WIDTH-1:0] rows [IN_ROWS];

        if (l == 0) begin : g_products
            // Form the partial products
            // The sign bit of b weighs -2^(B_WIDTH-1): its row is inverted and
            // the missing +1 goes into bit 0 of the carry row, which is always 0.
            for (genvar i = 0; i < B_WIDTH - 1; i++) begin : g_product
                assign rows[i] = b[i] ? (wide_a << i) : '0;
            end

            assign rows[B_WIDTH-1] = b[B_WIDTH-1] ? ~(wide_a << (B_WIDTH - 1)) : '0;

            // Add the running sum, or the addend at the first product
            assign rows[B_WIDTH] = first ? addend : saved_q;
            assign rows[B_WIDTH+1] = {first ? '0 : carried_q[SUM_WIDTH-1:1], b[B_WIDTH-1]};
        end else begin : g_reduce
            // Reduce three rows to two
            localparam int GROUPS = rows_at(l - 1) / 3;

            for (genvar g = 0; g < GROUPS; g++) begin : g_group
                logic [SUM_WIDTH-1:0] x;
                logic [SUM_WIDTH-1:0] y;
                logic [SUM_WIDTH-1:0] z;

                assign x = g_level[l-1].rows[3*g];
                assign y = g_level[l-1].rows[3*g+1];
                assign z = g_level[l-1].rows[3*g+2];
                assign rows[2*g] = x ^ y ^ z;
                assign rows[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
            end

            for (genvar r = 2 * GROUPS; r < IN_ROWS; r++) begin : g_pass
                assign rows[r] = g_level[l-1].rows[r+GROUPS];
            end
        end
    end

    assign tree_saved = g_level[LEVELS].rows[0];
    assign tree_carried = g_level[LEVELS].rows[1];

    // Keep the running sum in carry-save form
    always_ff @(posedge clk) begin
        saved_q <= tree_saved;
        carried_q <= tree_carried;
    end

    // Resolve the two rows
    logic [SUM_WIDTH-1:0] sum_q;

    always_ff @(posedge clk) begin
        sum_q <= saved_q + carried_q;
    end

    assign sum = sum_q;

endmodule
