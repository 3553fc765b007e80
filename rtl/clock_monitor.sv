// Clock activity monitor
module clock_monitor (
    input  logic mon_clk,
    input  logic mon_rst_n,
    input  logic clk,
    input  logic rst_n,
    output logic running,
    output logic stop
);

    // Cycles of clk without a change that make a stop
    localparam logic [2:0] STOP_CYCLES = 3'd6;

    logic toggle_q;
    logic toggle_seen;
    logic last_seen_q;
    logic change;
    logic [2:0] idle_q;
    logic stop_q;

    // Toggle on every monitored edge; mon_rst_n comes from the chip reset alone, so the soft resets
    // never stop the toggle while the monitored clock runs
    always_ff @(posedge mon_clk or negedge mon_rst_n) begin
        if (!mon_rst_n) begin
            toggle_q <= 1'b0;
        end else begin
            toggle_q <= ~toggle_q;
        end
    end

    sync_bit u_toggle_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (toggle_q),
        .q    (toggle_seen)
    );

    // Count cycles since the last change
    assign change = toggle_seen ^ last_seen_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_seen_q <= 1'b0;
            idle_q <= STOP_CYCLES;
            stop_q <= 1'b0;
        end else begin
            last_seen_q <= toggle_seen;
            if (change) begin
                idle_q <= 3'd0;
            end else if (idle_q != STOP_CYCLES) begin
                idle_q <= idle_q + 3'd1;
            end
            stop_q <= ~change & (idle_q == STOP_CYCLES - 3'd1);
        end
    end

    assign running = idle_q != STOP_CYCLES;
    assign stop = stop_q;

endmodule
