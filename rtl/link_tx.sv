// Link transmitter
module link_tx (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [63:0] in_word,
    input  logic        soft_reset,
    output logic        link_hold,
    output logic        link_out_of_reset,
    output logic [31:0] dropped,

    input  logic        link_clk,
    // The link reset is also sampled into the core to report it
    /* verilator lint_off SYNCASYNCNET */
    input  logic        link_rst_n,
    /* verilator lint_on SYNCASYNCNET */
    input  logic        link_fifo_rst_n,
    input  logic        link_ready,
    output logic        link_valid,
    output logic [63:0] link_word
);

    localparam int DEPTH_LOG2 = 3;
    localparam int DEPTH = 1 << DEPTH_LOG2;

    // Count four core cycles (0 to 3) while the read pointer crosses its two synchronizer stages
    localparam logic [1:0] SETTLE_LAST = 2'd3;

    typedef enum logic [1:0] {
        HOLD_IDLE,
        HOLD_HALT,
        HOLD_SETTLE,
        HOLD_HELD
    } hold_state_t;

    logic                  fifo_write;
    logic                  fifo_flush;
    logic                  fifo_full;
    logic [DEPTH_LOG2:0]   fifo_space;
    logic                  fifo_read;
    logic [63:0]           head_word;
    logic [63:0]           next_word;
    logic                  fifo_empty;
    logic [DEPTH_LOG2:0]   fifo_level;

    // Link side reset as seen from the core
    sync_bit u_link_reset_seen (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (link_rst_n),
        .q    (link_out_of_reset)
    );

    // Soft reset sequence
    hold_state_t hold_state_q;
    logic [1:0]  settle_count_q;
    logic        halt_q;
    logic        hold_q;
    logic        request_q;
    logic        halted;
    logic        settled;

    assign settled = hold_state_q == HOLD_SETTLE && settle_count_q == SETTLE_LAST;

    // Hold the link side in reset only once it reports the halt, so the asynchronous reset never meets an
    // offer or a read while link_clk can run. With link_clk stopped the sequence waits for its restart: the
    // word on offer stays until the halt withdraws it at a link_clk edge. A new request waits until the
    // previous halt report has dropped, so a stale report never stands for the new one, and is kept
    // until then.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_state_q <= HOLD_IDLE;
            settle_count_q <= 2'd0;
            halt_q <= 1'b0;
            hold_q <= 1'b0;
            request_q <= 1'b0;
        end else begin
            case (hold_state_q)
                HOLD_IDLE: begin
                    if ((soft_reset || request_q) && !halted) begin
                        halt_q <= 1'b1;
                        request_q <= 1'b0;
                        hold_state_q <= HOLD_HALT;
                    end else if (soft_reset) begin
                        request_q <= 1'b1;
                    end
                end
                HOLD_HALT: begin
                    if (halted) begin
                        hold_q <= 1'b1;
                        settle_count_q <= 2'd0;
                        hold_state_q <= HOLD_SETTLE;
                    end
                end
                HOLD_SETTLE: begin
                    settle_count_q <= settle_count_q + 2'd1;
                    if (settled) begin
                        hold_state_q <= HOLD_HELD;
                    end
                end
                HOLD_HELD: begin
                    if (!soft_reset) begin
                        halt_q <= 1'b0;
                        hold_q <= 1'b0;
                        hold_state_q <= HOLD_IDLE;
                    end
                end
                default: begin
                    hold_state_q <= HOLD_IDLE;
                end
            endcase
        end
    end

    assign link_hold = hold_q;

    // Empty the queue once the delivery pointer has reached the core
    assign fifo_flush = settled;

    // Drop and count words that cannot be queued
    logic        drop;
    logic [3:0]  flushed;
    logic [31:0] dropped_q;

    assign drop = in_valid & (halt_q | ~link_out_of_reset | fifo_full);
    assign fifo_write = in_valid & ~drop;
    assign flushed = settled ? 4'(DEPTH) - fifo_space : 4'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dropped_q <= 32'd0;
        end else if (drop || settled) begin
            dropped_q <= dropped_q + 32'(drop) + 32'(flushed);
        end
    end

    assign dropped = dropped_q;

    // Link FIFO
    cdc_fifo #(
        .WIDTH     (64),
        .DEPTH_LOG2(DEPTH_LOG2)
    ) u_link_fifo (
        .wr_clk      (clk),
        .wr_rst_n    (rst_n),
        .wr_en       (fifo_write),
        .wr_data     (in_word),
        .wr_flush    (fifo_flush),
        .wr_full     (fifo_full),
        .wr_space    (fifo_space),
        .rd_clk      (link_clk),
        .rd_rst_n    (link_fifo_rst_n),
        .rd_en       (fifo_read),
        .rd_data     (head_word),
        .rd_data_next(next_word),
        .rd_empty    (fifo_empty),
        .rd_level    (fifo_level)
    );

    // Halt request seen on the link side
    logic halt_link;
    logic halt_done_q;

    sync_bit u_halt_sync (
        .clk  (link_clk),
        .rst_n(link_fifo_rst_n),
        .d    (halt_q),
        .q    (halt_link)
    );

    // Offer a copy of the head and pop it only when it is taken
    logic        valid_q;
    logic [63:0] word_q;
    logic        accept;

    assign accept = valid_q & link_ready;
    assign fifo_read = accept;

    // Withdraw the offer once halted; a word taken on that same edge still counts as delivered
    always_ff @(posedge link_clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            valid_q <= 1'b0;
        end else if (halt_link) begin
            valid_q <= 1'b0;
        end else if (!valid_q) begin
            valid_q <= ~fifo_empty;
        end else if (accept) begin
            valid_q <= fifo_level > 4'(1);
        end
    end

    // Load only entries that the synchronized pointer shows as written
    always_ff @(posedge link_clk) begin
        if (!valid_q && !fifo_empty) begin
            word_q <= head_word;
        end else if (accept && fifo_level > 4'(1)) begin
            word_q <= next_word;
        end
    end

    assign link_valid = valid_q;
    assign link_word = word_q;

    // Report the halt once no offer is left
    always_ff @(posedge link_clk or negedge link_fifo_rst_n) begin
        if (!link_fifo_rst_n) begin
            halt_done_q <= 1'b0;
        end else begin
            halt_done_q <= halt_link & ~valid_q;
        end
    end

    sync_bit u_halt_done_sync (
        .clk  (clk),
        .rst_n(rst_n),
        .d    (halt_done_q),
        .q    (halted)
    );

endmodule
