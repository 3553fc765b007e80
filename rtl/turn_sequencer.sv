// Turn sequencer
module turn_sequencer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         flush_rst_n,
    input  logic         entry_empty,
    input  logic [196:0] entry,
    output logic         entry_read,
    input  logic         adc_stop,
    input  logic [2:0]   window_gray,
    input  logic         fir_idle,
    output logic         dl_write,
    output logic [1:0]   dl_channel,
    output logic [3:0]   dl_slot,
    output logic [23:0]  dl_i,
    output logic [23:0]  dl_q,
    output logic         turn_start,
    output logic         turn_start_next,
    output logic [3:0]   turn_slot,
    output logic [19:0]  turn_number,
    output logic         turn_settling,
    output logic [19:0]  next_turn,
    output logic [31:0]  gap_count
);

    localparam logic [2:0] CLEAN_FULL = 3'd7;

    logic         write_active_q;
    logic [1:0]   write_channel_q;
    logic [3:0]   write_slot_q;
    logic         write_pairs_q;
    logic         turn_waiting_q;
    logic         turn_start_q;
    logic [2:0]   turn_index_q;
    logic [3:0]   turn_slot_q;
    logic         turn_settling_q;
    logic [19:0]  next_turn_q;
    logic [31:0]  gap_count_q;
    logic         holding_copy_q;
    logic [191:0] samples_q;

    logic         holding_q;
    logic         held_clean_q;
    logic [2:0]   clean_count_q;
    logic [7:0]   stop_mark_q;

    // Read the head entry when no burst or turn is waiting
    assign entry_read = ~entry_empty & ~write_active_q & ~turn_waiting_q;

    // Mark the first window that completes after a stop
    // The window count has passed its synchronizer long before the monitor reports the stop.
    logic [2:0] stop_window;
    logic [2:0] entry_window;
    logic       entry_clean;
    logic       entry_half;

    assign stop_window = {window_gray[2], window_gray[2] ^ window_gray[1],
                          window_gray[2] ^ window_gray[1] ^ window_gray[0]};
    assign entry_window = entry[196:194];
    assign entry_clean = entry[193] & ~stop_mark_q[entry_window];
    assign entry_half = entry[192];

    // Pair the halves of one turn
    logic       pair;
    logic       drop;
    logic       turn_clean;
    logic       unclean_turn;
    logic       holding_next;
    logic [2:0] clean_count_next;

    assign pair = entry_read & entry_half & holding_q;
    assign drop = entry_read & (entry_half ^ holding_q);
    assign turn_clean = held_clean_q & entry_clean;
    assign unclean_turn = pair & ~turn_clean;
    assign holding_next = entry_read ? ~entry_half : holding_q;

    always_comb begin
        clean_count_next = clean_count_q;
        if (drop || unclean_turn) begin
            clean_count_next = 3'd0;
        end else if (pair && clean_count_q != CLEAN_FULL) begin
            clean_count_next = clean_count_q + 3'd1;
        end
    end

    // Count a held half that a flush cleared
    logic lost_half;

    assign lost_half = holding_copy_q & ~holding_q;

    // Start the turn once its last write is done and the FIR is free
    logic last_write;
    logic turn_ready;
    logic start_now;

    assign last_write = write_active_q & (write_channel_q == 2'd3);
    assign turn_ready = turn_waiting_q | (last_write & write_pairs_q);
    assign start_now = turn_ready & fir_idle;

    // Hold the pairing state and stop marks, cleared by every flush
    always_ff @(posedge clk or negedge flush_rst_n) begin
        if (!flush_rst_n) begin
            holding_q <= 1'b0;
            held_clean_q <= 1'b0;
            clean_count_q <= 3'd0;
            stop_mark_q <= 8'h00;
        end else begin
            holding_q <= holding_next;
            clean_count_q <= clean_count_next;

            if (entry_read && !entry_half) begin
                held_clean_q <= entry_clean;
            end

            if (entry_read) begin
                stop_mark_q[entry_window] <= 1'b0;
            end

            if (adc_stop) begin
                stop_mark_q[stop_window] <= 1'b1;
            end
        end
    end

    // Run the write burst and the turn start
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_active_q <= 1'b0;
            write_pairs_q <= 1'b0;
            turn_waiting_q <= 1'b0;
            turn_start_q <= 1'b0;
            turn_index_q <= 3'd0;
            turn_slot_q <= 4'd0;
            turn_settling_q <= 1'b1;
            next_turn_q <= 20'd0;
            gap_count_q <= 32'd0;
            holding_copy_q <= 1'b0;
        end else begin
            if (entry_read) begin
                write_active_q <= 1'b1;
                write_pairs_q <= pair;
            end else if (write_active_q) begin
                write_active_q <= ~last_write;
            end

            if (pair) begin
                turn_index_q <= turn_index_q + 3'd1;
                turn_slot_q <= {turn_index_q, 1'b1};
                turn_settling_q <= clean_count_next != CLEAN_FULL;
            end

            turn_waiting_q <= turn_ready & ~fir_idle;
            turn_start_q <= start_now;

            if (turn_start_q) begin
                next_turn_q <= next_turn_q + 20'd1;
            end

            gap_count_q <= gap_count_q + 32'(drop | unclean_turn) + 32'(lost_half);
            holding_copy_q <= holding_next;
        end
    end

    // Drive the delay-line write port from flops without reset
    // An asynchronous reset must never move a macro pin between clock edges.
    // write_enable_q follows write_active_q and clears on the first edge of a
    // reset. The channel and slot are loaded at the start of every burst and
    // are used only inside it.
    logic write_enable_q;

    always_ff @(posedge clk) begin
        write_enable_q <= entry_read | (write_active_q & ~last_write);

        if (entry_read) begin
            write_channel_q <= 2'd0;
            write_slot_q <= {turn_index_q, entry_half};
        end else if (write_active_q) begin
            write_channel_q <= write_channel_q + 2'd1;
        end
    end

    // Shift out one channel per write
    always_ff @(posedge clk) begin
        if (entry_read) begin
            samples_q <= entry[191:0];
        end else if (write_active_q) begin
            samples_q <= samples_q << 48;
        end
    end

    assign dl_write = write_enable_q;
    assign dl_channel = write_channel_q;
    assign dl_slot = write_slot_q;
    assign dl_i = samples_q[191:168];
    assign dl_q = samples_q[167:144];
    assign turn_start = turn_start_q;
    assign turn_start_next = start_now;
    assign turn_slot = turn_slot_q;
    assign turn_number = next_turn_q;
    assign turn_settling = turn_settling_q;
    assign next_turn = next_turn_q;
    assign gap_count = gap_count_q;

endmodule
