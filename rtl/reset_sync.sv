// Reset synchronizer
module reset_sync (
    input  logic clk,
    input  logic arst_n,
    input  logic test_mode,
    input  logic test_rst_n,
    output logic rst_n
);

    logic meta_q;
    logic sync_q;

    // Assert at once, release on the second edge
    always_ff @(posedge clk or negedge arst_n) begin
        if (!arst_n) begin
            meta_q <= 1'b0;
            sync_q <= 1'b0;
        end else begin
            meta_q <= 1'b1;
            sync_q <= meta_q;
        end
    end

    // Scan shift drives the tree from the chip reset
    assign rst_n = test_mode ? test_rst_n : sync_q;

endmodule
