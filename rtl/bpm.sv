// Ukdahl-BPM top level
module bpm #(
    parameter int FIR_MACS = 4
) (
    input  logic        core_clk,
    input  logic        axi_clk,
    input  logic        adc_clk,
    input  logic        link_clk,
    input  logic        rst_n,

    input  logic [13:0] adc_data_a,
    input  logic [13:0] adc_data_b,
    input  logic [13:0] adc_data_c,
    input  logic [13:0] adc_data_d,
    input  logic        adc_turn,

    input  logic [65:0] raw_in,
    output logic [65:0] raw_out,

    output logic [63:0] link_word,
    output logic        link_valid,
    input  logic        link_ready,

    input  logic [13:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [13:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,

    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // Chains are stitched after synthesis
    assign scan_out = 8'h00;

    // Domain resets
    logic adc_soft_reset;
    logic link_hold;
    logic adc_source_n;
    logic link_source_n;
    logic core_rst_n;
    logic axi_rst_n;
    logic adc_rst_n;
    logic adc_flush_rst_n;
    logic adc_monitor_rst_n;
    logic link_rst_n;
    logic link_fifo_rst_n;

    // Soft resets are gated off in test mode so shifting never clears a synchronizer
    assign adc_source_n = rst_n & ~(adc_soft_reset & ~test_mode);
    assign link_source_n = rst_n & ~(link_hold & ~test_mode);

    reset_sync u_core_reset (
        .clk       (core_clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .test_rst_n(rst_n),
        .rst_n     (core_rst_n)
    );

    reset_sync u_axi_reset (
        .clk       (axi_clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .test_rst_n(rst_n),
        .rst_n     (axi_rst_n)
    );

    reset_sync u_adc_reset (
        .clk       (adc_clk),
        .arst_n    (adc_source_n),
        .test_mode (test_mode),
        .test_rst_n(rst_n),
        .rst_n     (adc_rst_n)
    );

    reset_sync u_adc_flush_reset (
        .clk       (core_clk),
        .arst_n    (adc_source_n),
        .test_mode (test_mode),
        .test_rst_n(rst_n),
        .rst_n     (adc_flush_rst_n)
    );

    // The adc clock monitor's toggle is cleared by the chip reset alone
    reset_sync u_adc_monitor_reset (
        .clk       (adc_clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .test_rst_n(rst_n),
        .rst_n     (adc_monitor_rst_n)
    );

    reset_sync u_link_reset (
        .clk       (link_clk),
        .arst_n    (link_source_n),
        .test_mode (test_mode),
        .test_rst_n(rst_n),
        .rst_n     (link_rst_n)
    );

    reset_sync u_link_fifo_reset (
        .clk       (link_clk),
        .arst_n    (rst_n),
        .test_mode (test_mode),
        .test_rst_n(rst_n),
        .rst_n     (link_fifo_rst_n)
    );

    // Reset and clock status seen from the core
    logic adc_out_of_reset;
    logic adc_running;
    logic adc_stop;
    logic link_running;
    logic link_stop;

    sync_bit u_adc_reset_seen (
        .clk  (core_clk),
        .rst_n(core_rst_n),
        .d    (adc_rst_n),
        .q    (adc_out_of_reset)
    );

    clock_monitor u_adc_monitor (
        .mon_clk  (adc_clk),
        .mon_rst_n(adc_monitor_rst_n),
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .running  (adc_running),
        .stop     (adc_stop)
    );

    // The link clock monitor's toggle is cleared by the chip reset alone, through the link FIFO's reset
    clock_monitor u_link_monitor (
        .mon_clk  (link_clk),
        .mon_rst_n(link_fifo_rst_n),
        .clk      (core_clk),
        .rst_n    (core_rst_n),
        .running  (link_running),
        .stop     (link_stop)
    );

    // Register file signals
    logic [15:0]  nco_step;
    logic [23:0]  pilot_ref;
    logic [3:0]   cal_shift;
    logic         cal_enable;
    logic         hist_freeze;
    logic [215:0] fir_beam_coef;
    logic [215:0] fir_pilot_coef;
    logic         fir_coef_take;
    logic [71:0]  poly_x_coef;
    logic [71:0]  poly_y_coef;
    logic         poly_coef_take;
    logic         gain_write;
    logic [1:0]   gain_channel;
    logic [17:0]  gain_value;
    logic [71:0]  gains;

    // Sine table
    logic        table_csb0;
    logic        table_web0;
    logic [3:0]  table_wmask0;
    logic [8:0]  table_addr0;
    logic [31:0] table_din0;
    logic [31:0] table_dout0;
    logic        table_csb1;
    logic [8:0]  table_addr1;
    logic [31:0] table_dout1;

    sram_512x32 u_sine_table (
        .clk0  (core_clk),
        .csb0  (table_csb0),
        .web0  (table_web0),
        .wmask0(table_wmask0),
        .addr0 (table_addr0),
        .din0  (table_din0),
        .dout0 (table_dout0),
        .clk1  (adc_clk),
        .csb1  (table_csb1),
        .addr1 (table_addr1),
        .dout1 (table_dout1)
    );

    // ADC front end
    logic [13:0] sample_a;
    logic [13:0] sample_b;
    logic [13:0] sample_c;
    logic [13:0] sample_d;
    logic        marker;
    logic        point_strobe;
    logic        entry_write;
    logic        entry_half;
    logic        entry_clean;
    logic [2:0]  entry_window;
    logic [2:0]  window_gray;

    adc_capture u_adc_capture (
        .clk         (adc_clk),
        .rst_n       (adc_rst_n),
        .adc_data_a  (adc_data_a),
        .adc_data_b  (adc_data_b),
        .adc_data_c  (adc_data_c),
        .adc_data_d  (adc_data_d),
        .adc_turn    (adc_turn),
        .marker      (marker),
        .sample_a    (sample_a),
        .sample_b    (sample_b),
        .sample_c    (sample_c),
        .sample_d    (sample_d),
        .point_strobe(point_strobe),
        .entry_write (entry_write),
        .entry_half  (entry_half),
        .entry_clean (entry_clean),
        .entry_window(entry_window),
        .window_gray (window_gray)
    );

    logic [15:0] lo_cos;
    logic [15:0] lo_sin;

    nco u_nco (
        .clk       (adc_clk),
        .rst_n     (adc_rst_n),
        .marker    (marker),
        .step      (nco_step),
        .table_csb (table_csb1),
        .table_addr(table_addr1),
        .table_data(table_dout1),
        .lo_cos    (lo_cos),
        .lo_sin    (lo_sin)
    );

    logic [13:0]  channel_sample [4];
    logic [17:0]  mixed [8];
    logic [23:0]  decimated [8];

    assign channel_sample[0] = sample_a;
    assign channel_sample[1] = sample_b;
    assign channel_sample[2] = sample_c;
    assign channel_sample[3] = sample_d;

    for (genvar channel = 0; channel < 4; channel++) begin : g_channel
        mixer u_mixer (
            .clk   (adc_clk),
            .sample(channel_sample[channel]),
            .lo_cos(lo_cos),
            .lo_sin(lo_sin),
            .i_out (mixed[2*channel]),
            .q_out (mixed[2*channel+1])
        );

        for (genvar part = 0; part < 2; part++) begin : g_stream
            cic_decimator u_cic (
                .clk         (adc_clk),
                .rst_n       (adc_rst_n),
                .data_in     (mixed[2*channel+part]),
                .point_strobe(point_strobe),
                .data_out    (decimated[2*channel+part])
            );
        end
    end

    raw_passthrough u_raw_passthrough (
        .clk    (adc_clk),
        .rst_n  (adc_rst_n),
        .raw_in (raw_in),
        .raw_out(raw_out)
    );

    // Half-turn entries into the core
    localparam int ENTRY_WIDTH = 197;

    logic [ENTRY_WIDTH-1:0] entry_data;
    logic [ENTRY_WIDTH-1:0] head_entry;
    logic [ENTRY_WIDTH-1:0] unused_next_entry;
    logic                   unused_entry_full;
    logic                   entry_empty;
    logic                   entry_read;
    logic [2:0]             unused_entry_level;
    logic [2:0]             unused_entry_space;

    assign entry_data = {entry_window, entry_clean, entry_half,
                         decimated[0], decimated[1], decimated[2], decimated[3],
                         decimated[4], decimated[5], decimated[6], decimated[7]};

    cdc_fifo #(
        .WIDTH     (ENTRY_WIDTH),
        .DEPTH_LOG2(2)
    ) u_adc_fifo (
        .wr_clk     (adc_clk),
        .wr_rst_n   (adc_rst_n),
        .wr_en      (entry_write),
        .wr_data    (entry_data),
        .wr_flush   (1'b0),
        .wr_full    (unused_entry_full),
        .wr_space   (unused_entry_space),
        .rd_clk     (core_clk),
        .rd_rst_n   (adc_flush_rst_n),
        .rd_en      (entry_read),
        .rd_data    (head_entry),
        .rd_data_next(unused_next_entry),
        .rd_empty   (entry_empty),
        .rd_level   (unused_entry_level)
    );

    // Window count seen from the core
    logic [2:0] window_seen;

    for (genvar bit_index = 0; bit_index < 3; bit_index++) begin : g_window_sync
        sync_bit u_window_sync (
            .clk  (core_clk),
            .rst_n(core_rst_n),
            .d    (window_gray[bit_index]),
            .q    (window_seen[bit_index])
        );
    end

    // Core processing
    logic        dl_write;
    logic [1:0]  dl_channel;
    logic [3:0]  dl_slot;
    logic [23:0] dl_i;
    logic [23:0] dl_q;
    logic        turn_start;
    logic        turn_start_next;
    logic [3:0]  turn_slot;
    logic [19:0] turn_number;
    logic        turn_settling;
    logic        fir_idle;
    logic [19:0] next_turn;
    logic [31:0] gap_count;

    turn_sequencer u_turn_sequencer (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .flush_rst_n  (adc_flush_rst_n),
        .entry_empty  (entry_empty),
        .entry        (head_entry),
        .entry_read   (entry_read),
        .adc_stop     (adc_stop),
        .window_gray  (window_seen),
        .fir_idle     (fir_idle),
        .dl_write     (dl_write),
        .dl_channel   (dl_channel),
        .dl_slot      (dl_slot),
        .dl_i         (dl_i),
        .dl_q         (dl_q),
        .turn_start   (turn_start),
        .turn_start_next(turn_start_next),
        .turn_slot    (turn_slot),
        .turn_number  (turn_number),
        .turn_settling(turn_settling),
        .next_turn    (next_turn),
        .gap_count    (gap_count)
    );

    // Vector tag: settling, turn number, kind (0 beam, 1 pilot), channel
    localparam int TAG_WIDTH = 24;

    logic                 vector_valid;
    logic [23:0]          vector_x;
    logic [23:0]          vector_y;
    logic [TAG_WIDTH-1:0] vector_tag;
    logic                 amplitude_valid;
    logic [23:0]          amplitude;
    logic [TAG_WIDTH-1:0] amplitude_tag;

    fir_engine #(
        .FIR_MACS (FIR_MACS),
        .TAG_WIDTH(TAG_WIDTH)
    ) u_fir_engine (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .dl_write     (dl_write),
        .dl_channel   (dl_channel),
        .dl_slot      (dl_slot),
        .dl_i         (dl_i),
        .dl_q         (dl_q),
        .turn_start   (turn_start),
        .turn_start_next(turn_start_next),
        .turn_slot    (turn_slot),
        .turn_number  (turn_number),
        .turn_settling(turn_settling),
        .beam_coef    (fir_beam_coef),
        .pilot_coef   (fir_pilot_coef),
        .coef_take    (fir_coef_take),
        .idle         (fir_idle),
        .out_valid    (vector_valid),
        .out_x        (vector_x),
        .out_y        (vector_y),
        .out_tag      (vector_tag)
    );

    cordic_magnitude #(
        .TAG_WIDTH(TAG_WIDTH)
    ) u_cordic (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .in_valid     (vector_valid),
        .in_x         (vector_x),
        .in_y         (vector_y),
        .in_tag       (vector_tag),
        .out_valid    (amplitude_valid),
        .out_magnitude(amplitude),
        .out_tag      (amplitude_tag)
    );

    logic        cal_valid;
    logic [1:0]  cal_channel;
    logic [23:0] cal_gained_pilot;
    logic        cal_settling;
    logic        cal_on;
    logic [23:0] cal_pilot_ref;
    logic [3:0]  cal_shift_turn;
    logic        result_valid;
    logic [19:0] result_turn;
    logic        result_settling;
    logic        result_div_sat;
    logic        result_poly_sat;
    logic        result_cal_on;
    logic [19:0] result_x;
    logic [19:0] result_y;
    logic [95:0] result_amplitudes;
    logic [19:0] boundary_turn;

    position #(
        .TAG_WIDTH(TAG_WIDTH)
    ) u_position (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .in_valid         (amplitude_valid),
        .in_magnitude     (amplitude),
        .in_tag           (amplitude_tag),
        .gains            (gains),
        .cal_enable       (cal_enable),
        .pilot_ref        (pilot_ref),
        .cal_shift        (cal_shift),
        .poly_x_coef      (poly_x_coef),
        .poly_y_coef      (poly_y_coef),
        .poly_take        (poly_coef_take),
        .boundary_turn    (boundary_turn),
        .cal_valid        (cal_valid),
        .cal_channel      (cal_channel),
        .cal_gained_pilot (cal_gained_pilot),
        .cal_settling     (cal_settling),
        .cal_on           (cal_on),
        .cal_pilot_ref    (cal_pilot_ref),
        .cal_shift_turn   (cal_shift_turn),
        .out_valid        (result_valid),
        .out_turn         (result_turn),
        .out_settling     (result_settling),
        .out_div_sat      (result_div_sat),
        .out_poly_sat     (result_poly_sat),
        .out_cal_on       (result_cal_on),
        .out_x            (result_x),
        .out_y            (result_y),
        .out_amplitudes   (result_amplitudes)
    );

    cal_loop u_cal_loop (
        .clk          (core_clk),
        .rst_n        (core_rst_n),
        .enable       (cal_on),
        .pilot_ref    (cal_pilot_ref),
        .shift        (cal_shift_turn),
        .in_valid     (cal_valid),
        .in_channel   (cal_channel),
        .in_gained    (cal_gained_pilot),
        .in_settling  (cal_settling),
        .gain_write   (gain_write),
        .gain_channel (gain_channel),
        .gain_value   (gain_value),
        .gains        (gains)
    );

    // Outputs of each turn
    logic        hist_read;
    logic [2:0]  hist_select;
    logic [8:0]  hist_addr;
    logic        hist_read_done;
    logic [31:0] hist_read_data;
    logic        hist_frozen;
    logic        hist_written;
    logic [19:0] hist_last;

    history_writer u_history_writer (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .in_valid      (result_valid),
        .in_turn       (result_turn),
        .in_settling   (result_settling),
        .in_div_sat    (result_div_sat),
        .in_poly_sat   (result_poly_sat),
        .in_cal_on     (result_cal_on),
        .in_x          (result_x),
        .in_y          (result_y),
        .in_amplitudes (result_amplitudes),
        .freeze        (hist_freeze),
        .frozen        (hist_frozen),
        .written       (hist_written),
        .last_turn     (hist_last),
        .read          (hist_read),
        .read_select   (hist_select),
        .read_addr     (hist_addr),
        .read_done     (hist_read_done),
        .read_data     (hist_read_data)
    );

    logic [31:0] link_dropped;
    logic        link_out_of_reset;
    logic        link_soft_reset;

    link_tx u_link_tx (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .in_valid         (result_valid),
        .in_word          ({result_turn, result_settling, result_div_sat, result_poly_sat,
                            result_cal_on, result_x, result_y}),
        .soft_reset       (link_soft_reset),
        .link_hold        (link_hold),
        .link_out_of_reset(link_out_of_reset),
        .dropped          (link_dropped),
        .link_clk         (link_clk),
        .link_rst_n       (link_rst_n),
        .link_fifo_rst_n  (link_fifo_rst_n),
        .link_ready       (link_ready),
        .link_valid       (link_valid),
        .link_word        (link_word)
    );

    // Host access
    logic        write_req;
    logic [11:0] write_addr;
    logic [31:0] write_data;
    logic [3:0]  write_strobe;
    logic        write_ack;
    logic [1:0]  write_resp;
    logic        read_req;
    logic [11:0] read_addr;
    logic        read_ack;
    logic [31:0] read_data;
    logic [1:0]  read_resp;

    axi_slave u_axi_slave (
        .clk          (axi_clk),
        .rst_n        (axi_rst_n),
        .s_axi_awaddr (s_axi_awaddr),
        .s_axi_awvalid(s_axi_awvalid),
        .s_axi_awready(s_axi_awready),
        .s_axi_wdata  (s_axi_wdata),
        .s_axi_wstrb  (s_axi_wstrb),
        .s_axi_wvalid (s_axi_wvalid),
        .s_axi_wready (s_axi_wready),
        .s_axi_bresp  (s_axi_bresp),
        .s_axi_bvalid (s_axi_bvalid),
        .s_axi_bready (s_axi_bready),
        .s_axi_araddr (s_axi_araddr),
        .s_axi_arvalid(s_axi_arvalid),
        .s_axi_arready(s_axi_arready),
        .s_axi_rdata  (s_axi_rdata),
        .s_axi_rresp  (s_axi_rresp),
        .s_axi_rvalid (s_axi_rvalid),
        .s_axi_rready (s_axi_rready),
        .write_req    (write_req),
        .write_addr   (write_addr),
        .write_data   (write_data),
        .write_strobe (write_strobe),
        .write_ack    (write_ack),
        .write_resp   (write_resp),
        .read_req     (read_req),
        .read_addr    (read_addr),
        .read_ack     (read_ack),
        .read_data    (read_data),
        .read_resp    (read_resp)
    );

    regfile u_regfile (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .write_req       (write_req),
        .write_addr      (write_addr),
        .write_data      (write_data),
        .write_strobe    (write_strobe),
        .write_ack       (write_ack),
        .write_resp      (write_resp),
        .read_req        (read_req),
        .read_addr       (read_addr),
        .read_ack        (read_ack),
        .read_data       (read_data),
        .read_resp       (read_resp),
        .adc_soft_reset  (adc_soft_reset),
        .link_soft_reset (link_soft_reset),
        .cal_enable      (cal_enable),
        .hist_freeze     (hist_freeze),
        .nco_step        (nco_step),
        .pilot_ref       (pilot_ref),
        .cal_shift       (cal_shift),
        .fir_beam_coef   (fir_beam_coef),
        .fir_pilot_coef  (fir_pilot_coef),
        .fir_coef_take   (fir_coef_take),
        .fir_turn        (turn_number),
        .poly_x_coef     (poly_x_coef),
        .poly_y_coef     (poly_y_coef),
        .poly_coef_take  (poly_coef_take),
        .poly_turn       (boundary_turn),
        .gain_write      (gain_write),
        .gain_channel    (gain_channel),
        .gain_value      (gain_value),
        .gains           (gains),
        .adc_running     (adc_running),
        .link_running    (link_running),
        .adc_out_of_reset(adc_out_of_reset),
        .link_out_of_reset(link_out_of_reset),
        .hist_frozen     (hist_frozen),
        .last_settling   (result_settling),
        .last_valid      (result_valid),
        .next_turn       (next_turn),
        .link_dropped    (link_dropped),
        .gap_count       (gap_count),
        .hist_written    (hist_written),
        .hist_last       (hist_last),
        .table_csb       (table_csb0),
        .table_web       (table_web0),
        .table_wmask     (table_wmask0),
        .table_addr      (table_addr0),
        .table_wdata     (table_din0),
        .table_rdata     (table_dout0),
        .hist_read       (hist_read),
        .hist_select     (hist_select),
        .hist_addr       (hist_addr),
        .hist_read_done  (hist_read_done),
        .hist_read_data  (hist_read_data)
    );

endmodule
