// Ukdahl-BPM testbench
module bpm_tb;

    // Case file limits
    localparam int MAX_RING = 65536;
    localparam int MAX_TURNS = 4096;
    localparam int MAX_EVENTS = 256;
    localparam int MAX_CONFIG = 256;

    // Register map
    localparam logic [13:0] ADDR_ID = 14'h0000;
    localparam logic [13:0] ADDR_CONTROL = 14'h0004;
    localparam logic [13:0] ADDR_APPLY = 14'h0008;
    localparam logic [13:0] ADDR_STATUS = 14'h000C;
    localparam logic [13:0] ADDR_NCO_STEP = 14'h0010;
    localparam logic [13:0] ADDR_PILOT_REF = 14'h0014;
    localparam logic [13:0] ADDR_CAL_SHIFT = 14'h0018;
    localparam logic [13:0] ADDR_TURN = 14'h001C;
    localparam logic [13:0] ADDR_LINK_DROPPED = 14'h0020;
    localparam logic [13:0] ADDR_GAPS = 14'h0024;
    localparam logic [13:0] ADDR_HIST_LAST = 14'h0028;
    localparam logic [13:0] ADDR_COEF_TURN = 14'h002C;
    localparam logic [13:0] ADDR_POLY_TURN = 14'h0030;
    localparam logic [13:0] ADDR_GAIN = 14'h0040;
    localparam logic [13:0] ADDR_POLY_X = 14'h0050;
    localparam logic [13:0] ADDR_POLY_Y = 14'h0060;
    localparam logic [13:0] ADDR_FIR_BEAM = 14'h0100;
    localparam logic [13:0] ADDR_FIR_PILOT = 14'h0140;
    localparam logic [13:0] ADDR_TABLE = 14'h0800;
    localparam logic [13:0] ADDR_HIST_A = 14'h1000;
    localparam logic [13:0] ADDR_HIST_X = 14'h3000;

    localparam logic [31:0] CONTROL_ADC_RESET = 32'h1;
    localparam logic [31:0] CONTROL_LINK_RESET = 32'h2;
    localparam logic [31:0] CONTROL_CAL_ENABLE = 32'h4;
    localparam logic [31:0] CONTROL_HIST_FREEZE = 32'h8;

    localparam logic [1:0] OKAY = 2'd0;
    localparam logic [1:0] SLVERR = 2'd2;
    localparam logic [1:0] DECERR = 2'd3;

    // Input delays after the clock edge
    localparam real ADC_INPUT_DELAY = 1.5;
    localparam real LINK_INPUT_DELAY = 2.0;
    localparam real AXI_INPUT_DELAY = 3.0;

    // Ports
    logic        core_clk = 1'b0;
    logic        axi_clk = 1'b0;
    logic        adc_clk = 1'b0;
    logic        link_clk = 1'b0;
    logic        rst_n = 1'b1;
    logic [13:0] adc_data_a = '0;
    logic [13:0] adc_data_b = '0;
    logic [13:0] adc_data_c = '0;
    logic [13:0] adc_data_d = '0;
    logic        adc_turn = 1'b0;
    logic [65:0] raw_in = '0;
    logic [65:0] raw_out;
    logic [63:0] link_word;
    logic        link_valid;
    logic        link_ready = 1'b0;
    logic [13:0] s_axi_awaddr = '0;
    logic        s_axi_awvalid = 1'b0;
    logic        s_axi_awready;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0]  s_axi_wstrb = '0;
    logic        s_axi_wvalid = 1'b0;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_bready = 1'b0;
    logic [13:0] s_axi_araddr = '0;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready = 1'b0;
    logic [7:0]  scan_out;
    logic        test_mode = 1'b0;

    bpm dut (
        .core_clk     (core_clk),
        .axi_clk      (axi_clk),
        .adc_clk      (adc_clk),
        .link_clk     (link_clk),
        .rst_n        (rst_n),
        .adc_data_a   (adc_data_a),
        .adc_data_b   (adc_data_b),
        .adc_data_c   (adc_data_c),
        .adc_data_d   (adc_data_d),
        .adc_turn     (adc_turn),
        .raw_in       (raw_in),
        .raw_out      (raw_out),
        .link_word    (link_word),
        .link_valid   (link_valid),
        .link_ready   (link_ready),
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
        .scan_en      (1'b0),
        .test_mode    (test_mode),
        .scan_in      (8'h00),
        .scan_out     (scan_out)
    );

    // Run settings
    string       test_name = "workload";
    int unsigned random_state = 32'h1234_5678;
    real         core_period = 13.333;
    real         axi_period = 26.666;
    real         adc_period = 13.888;
    real         link_period = 16.0;
    real         watchdog_ns = 1.0e6;
    bit          clocks_on = 1'b0;
    int          errors = 0;
    longint      core_cycles = 0;

    // Case contents
    string        case_name = "";
    logic [31:0]  sine_words [512];
    logic [47:0]  config_lines [MAX_CONFIG];
    logic [59:0]  ring_lines [MAX_RING];
    logic [63:0]  event_lines [MAX_EVENTS];
    logic [263:0] expect_lines [MAX_TURNS];
    logic [31:0]  meta_lines [8];
    int           ring_count = 0;
    int           turn_count = 0;
    int           event_count = 0;
    int           config_count = 0;
    int           first_clear_turn = 0;
    int           expected_gaps = 0;

    // Sample source state
    bit          ring_busy = 1'b0;
    bit          play_request = 1'b0;
    bit          play_events = 1'b0;
    bit          ring_abort = 1'b0;
    bit          adc_stopped = 1'b0;
    int          adc_stop_ring = 0;
    int          adc_stops = 0;
    int          adc_soft_resets = 0;
    int          adc_edge_count = 0;
    int          adc_restart_edges = 0;
    int          ring_stop_at = MAX_RING;
    int          ring_loop = 0;
    int          ring_passes = 1;
    real         edge_time [MAX_RING];
    logic [65:0] raw_sent [4] = '{default: '0};
    bit          raw_loose = 1'b0;
    bit          raw_loose_release = 1'b0;
    bit          raw_hold_low = 1'b0;
    int          raw_checks = 0;
    int          raw_errors = 0;

    // Link state
    bit          link_stop_request = 1'b0;
    bit          link_stop_high = 1'b0;
    bit          link_stopped = 1'b0;
    int          link_stops = 0;
    int          link_ready_mode = 0;
    bit          link_ready_force_low = 1'b0;
    real         link_edge_time = 0.0;
    bit          link_clock_started = 1'b0;
    bit          link_idle_required = 1'b0;
    bit          link_withdraw_ok = 1'b0;
    bit          link_pending = 1'b0;
    logic [63:0] link_pending_word = '0;
    bit          link_turn_seen = 1'b0;
    int          link_last_turn = -1;
    int          link_floor = 0;
    int          last_delivered_turn = -1;
    int          delivered = 0;
    int          offers = 0;
    int          withdrawn = 0;
    bit          compare_on = 1'b0;
    bit          gapless = 1'b0;
    int          skip_first [2] = '{MAX_TURNS, MAX_TURNS};
    int          skip_last [2] = '{-1, -1};
    bit          latency_on = 1'b0;
    int          latency_max = 0;
    int          latency_min = 1000;
    int          latency_turn = -1;
    int          latency_count = 0;
    logic [63:0] delivered_word [MAX_TURNS];
    bit          delivered_flag [MAX_TURNS];
    real         offer_time [MAX_TURNS];

    // Host state
    bit          axi_write_busy = 1'b0;
    bit          axi_read_busy = 1'b0;
    bit          write_request = 1'b0;
    logic [13:0] write_request_address = '0;
    logic [31:0] write_request_data = '0;
    logic [3:0]  write_request_strobe = '0;
    logic [1:0]  write_request_response = '0;
    bit          read_request = 1'b0;
    logic [13:0] read_request_address = '0;
    logic [31:0] read_request_data = '0;
    logic [1:0]  read_request_response = '0;
    bit          axi_jitter = 1'b0;
    real         write_done_time = 0.0;
    real         write_issue_time = 0.0;
    real         pulse_set_time = 0.0;
    logic [31:0] control_value = '0;
    int          axi_reads = 0;
    int          axi_writes = 0;

    //--------------------------------------------------------------------------------------------
    // Reporting
    //--------------------------------------------------------------------------------------------

    function automatic void fail(input string message);
        errors++;
        if (errors <= 40)
            $display("ERROR %0.3f ns: %s", $realtime, message);
        if (errors == 40)
            $display("further errors are only counted");
    endfunction

    task automatic finish_run();
        $display("%s: %0d errors, %0d link words delivered since the last rst_n, %0d raw_out checks, %0d AXI reads, %0d AXI writes, %0.1f us",
                 test_name, errors, delivered, raw_checks, axi_reads, axi_writes, $realtime / 1000.0);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    function automatic int unsigned random_next();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int random_range(input int low, input int high);
        return low + int'(random_next() % 32'(high - low + 1));
    endfunction

    function automatic real random_real(input real low, input real high);
        return low + (high - low) * real'(random_next() % 32'd1000000) / 1.0e6;
    endfunction

    task automatic wait_until(input real moment);
        if (moment > $realtime)
            #(moment - $realtime);
    endtask

    task automatic wait_core(input int cycles);
        repeat (cycles) @(posedge core_clk);
    endtask

    //--------------------------------------------------------------------------------------------
    // Clocks
    //--------------------------------------------------------------------------------------------

    // Core and AXI clocks
    // Drive both from one process, so the axi_clk rising edges fall in the same time step as core_clk's.
    initial begin
        real next_edge;
        wait (clocks_on);
        next_edge = $realtime;
        forever begin
            next_edge += core_period / 2.0;
            wait_until(next_edge);
            core_clk = 1'b1;
            axi_clk = ~axi_clk;
            core_cycles++;
            next_edge += core_period / 2.0;
            wait_until(next_edge);
            core_clk = 1'b0;
        end
    end

    // Link clock and link port checks
    initial begin
        real next_edge;
        wait (clocks_on);
        next_edge = $realtime;
        forever begin
            next_edge += link_period / 2.0;
            wait_until(next_edge);
            if (link_stop_request && !link_stop_high) begin
                link_stopped = 1'b1;
                wait (!link_stop_request);
                link_stopped = 1'b0;
                next_edge = $realtime;
            end

            // Judge the port from the second edge on
            // From a random start the link reset synchronizer can come up low, and the reset then acts on
            // the first edge rather than when rst_n falls.
            if (link_clock_started)
                check_link();
            check_valid_fall();
            link_clk = 1'b1;
            link_clock_started = 1'b1;
            link_edge_time = $realtime;
            #(LINK_INPUT_DELAY);
            drive_link_ready();
            next_edge += link_period / 2.0;
            wait_until(next_edge);
            if (link_stop_request && link_stop_high) begin
                link_stopped = 1'b1;
                wait (!link_stop_request);
                link_stopped = 1'b0;
                next_edge = $realtime;
            end
            link_clk = 1'b0;
        end
    end

    // link_ready driver
    int ready_run = 0;

    function automatic void drive_link_ready();
        if (link_ready_force_low)
            link_ready = 1'b0;
        else if (link_ready_mode == 0)
            link_ready = 1'b1;
        else if (link_ready_mode == 1)
            link_ready = (random_next() % 4) != 0;
        else begin
            if (ready_run <= 0) begin
                link_ready = ~link_ready;
                ready_run = random_range(1, link_ready ? 12 : 30);
            end
            ready_run--;
        end
    endfunction

    //--------------------------------------------------------------------------------------------
    // Case files
    //--------------------------------------------------------------------------------------------

    task automatic load_case(input string name);
        string base;
        base = {"tests/cases/", name};
        case_name = name;
        for (int index = 0; index < 8; index++)
            meta_lines[index] = '0;
        $readmemh({base, ".meta.hex"}, meta_lines);
        $readmemh({base, ".config.hex"}, config_lines);
        $readmemh({base, ".ring.hex"}, ring_lines);
        $readmemh({base, ".events.hex"}, event_lines);
        $readmemh({base, ".expect.hex"}, expect_lines);
        $readmemh("tests/cases/sine_table.hex", sine_words);

        // Check the terminators against the counts
        if (meta_lines[5] !== 32'hFFFFFFFF) begin
            fail($sformatf("case %s: meta file missing or malformed", name));
            finish_run();
        end
        ring_count = int'(meta_lines[0]);
        turn_count = int'(meta_lines[1]);
        event_count = int'(meta_lines[2]);
        first_clear_turn = int'(meta_lines[3]);
        expected_gaps = int'(meta_lines[4]);
        if (ring_count > MAX_RING || turn_count >= MAX_TURNS || event_count >= MAX_EVENTS) begin
            fail($sformatf("case %s: larger than the bench arrays", name));
            finish_run();
        end
        if (expect_lines[turn_count] !== {264{1'b1}} || event_lines[event_count] !== {64{1'b1}}) begin
            fail($sformatf("case %s: expect or event file does not end where the meta file says", name));
            finish_run();
        end
        config_count = 0;
        while (config_count < MAX_CONFIG && config_lines[config_count] !== {48{1'b1}})
            config_count++;
        if (config_count == MAX_CONFIG) begin
            fail($sformatf("case %s: config file has no end marker", name));
            finish_run();
        end
        for (int turn = 0; turn < turn_count; turn++) begin
            if (expect_lines[turn][263:244] != 20'(turn)) begin
                fail($sformatf("case %s: expect line %0d holds turn %0d", name, turn,
                               expect_lines[turn][263:244]));
                finish_run();
            end
        end
        $display("case %s: %0d ring samples, %0d turns, %0d events, %0d config writes, first clear turn %0d, gaps %0d",
                 name, ring_count, turn_count, event_count, config_count, first_clear_turn, expected_gaps);
    endtask

    function automatic int event_kind(input int index);
        return int'(event_lines[index][63:60]);
    endfunction

    function automatic int event_ring(input int index);
        return int'(event_lines[index][59:32]);
    endfunction

    function automatic int event_skip(input int index);
        return int'(event_lines[index][31:0]);
    endfunction

    function automatic int ring_close(input int turn);
        return int'(expect_lines[turn][31:0]);
    endfunction

    function automatic bit turn_settling(input int turn);
        return expect_lines[turn][243];
    endfunction

    function automatic logic [17:0] expect_gain(input int turn, input int channel);
        return expect_lines[turn][103 - 18 * channel -: 18];
    endfunction

    function automatic logic [23:0] expect_amplitude(input int turn, input int channel);
        return expect_lines[turn][199 - 24 * channel -: 24];
    endfunction

    function automatic logic [19:0] expect_x(input int turn);
        return expect_lines[turn][239:220];
    endfunction

    // Compare a link word with the model
    // Settling turns are compared on turn number and flag only, as their x and y are not defined.
    function automatic bit word_matches(input logic [63:0] word, input int turn);
        if (turn_settling(turn))
            return word[63:43] == expect_lines[turn][263:243];
        return word == expect_lines[turn][263:200];
    endfunction

    //--------------------------------------------------------------------------------------------
    // Sample source
    //--------------------------------------------------------------------------------------------

    function automatic void drive_sample(input int index);
        logic [59:0] line;
        line = ring_lines[index];
        adc_turn = line[56];
        adc_data_a = line[55:42];
        adc_data_b = line[41:28];
        adc_data_c = line[27:14];
        adc_data_d = line[13:0];
    endfunction

    // Drive the raw bus
    function automatic void drive_raw();
        logic [65:0] value;
        value[63:32] = 32'(adc_edge_count);
        value[31:0] = random_next();
        value[64] = adc_turn;
        value[65] = (adc_edge_count % 11) != 7;
        raw_sent[adc_edge_count & 3] = value;
        raw_in = value;
    endfunction

    // Check raw_out before an adc edge
    function automatic void raw_fail(input string message);
        raw_errors++;
        if (raw_errors <= 3)
            fail(message);
        else
            errors++;
    endfunction

    function automatic void check_raw();
        logic [65:0] expected;
        expected = raw_sent[(adc_edge_count - 2) & 3];
        raw_checks++;
        if (!rst_n || raw_hold_low || adc_restart_edges < 4) begin
            if (raw_out[65] !== 1'b0)
                raw_fail($sformatf("raw_out valid high while the adc domain is in reset (edge %0d after restart)",
                               adc_restart_edges));
        end else if (raw_loose) begin
            if (raw_out === expected && expected[65] && raw_loose_release)
                raw_loose = 1'b0;
            else if (raw_out[65] !== 1'b0 && raw_out !== expected)
                raw_fail($sformatf("raw_out %h around an adc reset, expected %h or valid low", raw_out, expected));
        end else if (raw_out !== expected) begin
            raw_fail($sformatf("raw_out %h, expected %h (raw_in two adc edges earlier)", raw_out, expected));
        end
    endfunction

    function automatic void clear_edge_times();
        for (int sample = 0; sample < ring_count; sample++)
            edge_time[sample] = -1.0;
    endfunction

    function automatic void adc_rising_edge(input int index);
        check_raw();
        adc_clk = 1'b1;
        edge_time[index] = $realtime;
        adc_edge_count++;
        adc_restart_edges++;
    endfunction

    // Ring sample of a played index
    // With ring_loop set the ring is played ring_passes times over its first ring_loop samples, and then
    // 24 samples more, so the half-1 entry of the last turn is written.
    function automatic int ring_end();
        return ring_loop > 0 ? ring_loop * ring_passes + 24 : ring_count;
    endfunction

    function automatic int ring_sample(input int index);
        return ring_loop > 0 ? index % ring_loop : index;
    endfunction

    // Ring player
    initial begin
        int index;
        int next;
        int event_index;
        int kind;
        int skip;
        bit stop_high;
        real edge_at;
        real resume;
        forever begin
            wait (play_request);
            event_index = 0;
            index = 0;
            edge_at = $realtime + adc_period / 2.0;
            while (index < ring_end() && index < ring_stop_at && !ring_abort) begin
                wait_until(edge_at);
                adc_stopped = 1'b0;
                adc_rising_edge(ring_sample(index));
                #(ADC_INPUT_DELAY);
                next = index + 1;
                kind = -1;
                skip = 0;
                if (play_events && event_index < event_count && event_ring(event_index) == next) begin
                    kind = event_kind(event_index);
                    skip = event_skip(event_index);
                    event_index++;
                end
                if (next + skip < ring_end())
                    drive_sample(ring_sample(next + skip));
                drive_raw();
                if (kind < 0) begin
                    #(adc_period / 2.0 - ADC_INPUT_DELAY);
                    adc_clk = 1'b0;
                    edge_at += adc_period;
                end else begin
                    stop_high = random_next() % 2 == 1;
                    resume = edge_at + adc_period * real'(skip + 1);

                    // Lengthen detected stops by part of a period, so the restart phase against core_clk varies.
                    if (kind == 0 && skip >= 8)
                        resume += random_real(0.0, 0.3) * adc_period;
                    adc_stop_ring = next;
                    adc_stopped = 1'b1;
                    if (!stop_high) begin
                        #(adc_period / 2.0 - ADC_INPUT_DELAY);
                        adc_clk = 1'b0;
                    end
                    if (kind == 0) begin
                        adc_stops++;
                    end else begin
                        adc_soft_resets++;
                        adc_reset_in_stop();
                        if (resume < $realtime + adc_period / 2.0)
                            resume = $realtime + adc_period / 2.0;
                    end
                    if (stop_high) begin
                        wait_until(resume - adc_period / 2.0);
                        adc_clk = 1'b0;
                    end
                    edge_at = resume;
                end
                index = next + skip;
            end
            if (adc_clk) begin
                #(adc_period / 2.0);
                adc_clk = 1'b0;
            end
            ring_busy = 1'b0;
            play_request = 1'b0;
        end
    end

    task automatic play_ring(input bit use_events);
        play_events = use_events;
        ring_busy = 1'b1;
        ring_abort = 1'b0;
        adc_stops = 0;
        adc_soft_resets = 0;
        clear_edge_times();
        adc_restart_edges = 0;
        raw_loose = 1'b0;
        raw_loose_release = 1'b0;
        drive_sample(0);
        drive_raw();
        play_request = 1'b1;
        wait (!play_request);
    endtask

    // adc reset during a stop
    task automatic adc_reset_in_stop();
        logic [31:0] status;
        logic [31:0] control;
        control = control_value;
        write_register(ADDR_CONTROL, control | CONTROL_ADC_RESET);
        wait_core(2);
        raw_hold_low = 1'b1;
        if (raw_out[65] !== 1'b0)
            fail("raw_out valid high with CONTROL.ADC_RESET set");
        read_register(ADDR_STATUS, status);
        if (status[2] !== 1'b1)
            fail($sformatf("STATUS %h does not show the adc domain in reset", status));
        if (status[0] !== 1'b0)
            fail($sformatf("STATUS %h shows adc_clk running while it is stopped", status));
        raw_hold_low = 1'b0;
        write_register(ADDR_CONTROL, control);

        // Access in the first cycle after reset
        read_register(ADDR_ID, status);
        if (status !== 32'h42504D01)
            fail($sformatf("ID read right after an adc reset returned %h", status));
        wait_core(2);
        adc_restart_edges = 0;
    endtask

    //--------------------------------------------------------------------------------------------
    // Link monitor
    //--------------------------------------------------------------------------------------------

    // Check the link port
    function automatic void check_link();
        if (!rst_n || link_idle_required) begin
            if (link_valid !== 1'b0)
                fail("link_valid high while the link side is in reset");
        end
        if (link_pending) begin
            if (link_valid !== 1'b1) begin
                if (!link_withdraw_ok)
                    fail($sformatf("word of turn %0d withdrawn without a reset", link_pending_word[63:44]));
                withdrawn++;
                link_pending = 1'b0;
            end else if (link_word !== link_pending_word) begin
                if (!link_withdraw_ok)
                    fail($sformatf("link word changed while offered: %h became %h", link_pending_word, link_word));
                link_pending = 1'b0;
            end
        end
        if (link_valid === 1'b1 && !link_pending)
            new_offer(link_word, link_edge_time);
        if (link_valid === 1'b1 && link_ready === 1'b1) begin
            deliver(link_word);
            link_pending = 1'b0;
        end else if (link_valid === 1'b1) begin
            link_pending = 1'b1;
            link_pending_word = link_word;
        end
    endfunction

    // Time of the last fall of link_valid outside rst_n
    real link_valid_fall_time = -1.0;

    always @(negedge link_valid) begin
        if (rst_n === 1'b1 && link_clock_started)
            link_valid_fall_time = $realtime;
    end

    // Check the fall against the next link_clk edge
    // link_valid is a link_clk register, so it may fall only at an edge, a whole period before the next one.
    // A fall between edges comes from the asynchronous link reset, which the halt must always precede.
    function automatic void check_valid_fall();
        if (link_valid_fall_time >= 0.0 && $realtime - link_valid_fall_time < link_period - 0.01)
            fail($sformatf("link_valid fell at %0.3f ns, %0.3f ns before the next link_clk edge and not at an edge",
                           link_valid_fall_time, $realtime - link_valid_fall_time));
        link_valid_fall_time = -1.0;
    endfunction

    function automatic void new_offer(input logic [63:0] word, input real moment);
        int turn;
        int close;
        int cycles;
        turn = int'(word[63:44]);
        offers++;
        if (link_turn_seen && turn <= link_last_turn)
            fail($sformatf("turn %0d offered after turn %0d: repeated or out of order", turn, link_last_turn));
        if (turn < link_floor)
            fail($sformatf("turn %0d offered, but it was queued before a link reset", turn));
        link_turn_seen = 1'b1;
        link_last_turn = turn;
        if (turn < MAX_TURNS)
            offer_time[turn] = moment;

        // Measure turns that no stop delayed
        if (latency_on && turn > 0 && turn < turn_count) begin
            close = ring_close(turn);
            if (close + 16 < ring_count && edge_time[close] >= 0.0 && edge_time[close + 16] >= 0.0
                && edge_time[close + 16] - edge_time[close] < 16.5 * adc_period) begin
                cycles = int'($ceil((moment - edge_time[close]) / core_period - 1.0e-6));
                latency_count++;
                if (cycles < latency_min)
                    latency_min = cycles;
                if (cycles > latency_max) begin
                    latency_max = cycles;
                    latency_turn = turn;
                end
            end
        end
    endfunction

    function automatic void deliver(input logic [63:0] word);
        int turn;
        turn = int'(word[63:44]);
        delivered++;
        if (gapless && turn != last_delivered_turn + 1)
            fail($sformatf("turn %0d delivered after turn %0d: a turn is missing", turn, last_delivered_turn));
        last_delivered_turn = turn;
        if (turn < MAX_TURNS) begin
            delivered_word[turn] = word;
            delivered_flag[turn] = 1'b1;
        end
        if (compare_on && !(turn >= skip_first[0] && turn <= skip_last[0])
            && !(turn >= skip_first[1] && turn <= skip_last[1])) begin
            if (turn >= turn_count)
                fail($sformatf("turn %0d delivered, the model has %0d turns", turn, turn_count));
            else if (!word_matches(word, turn))
                fail($sformatf("turn %0d: link word %h, model %h%s", turn, word, expect_lines[turn][263:200],
                               turn_settling(turn) ? " (settling: turn and flag compared)" : ""));
        end
        if (delivered % 50 == 0)
            $display("progress: %0d words delivered, turn %0d, %0.1f us", delivered, turn, $realtime / 1000.0);
    endfunction

    // Restart the link counts
    function automatic void link_epoch();
        link_turn_seen = 1'b0;
        link_last_turn = -1;
        link_floor = 0;
        last_delivered_turn = -1;
        delivered = 0;
        for (int turn = 0; turn < MAX_TURNS; turn++)
            delivered_flag[turn] = 1'b0;
    endfunction

    //--------------------------------------------------------------------------------------------
    // AXI4-Lite master
    //--------------------------------------------------------------------------------------------

    // AXI write channels
    initial begin
        int data_delay;
        int response_delay;
        int cycles;
        int address_delay;
        bit address_done;
        bit data_done;
        forever begin
            wait (write_request);
            data_delay = axi_jitter ? random_range(0, 2) : 0;
            address_delay = axi_jitter && data_delay == 0 ? random_range(0, 2) : 0;
            response_delay = axi_jitter ? random_range(0, 2) : 0;
            @(posedge axi_clk);
            #(AXI_INPUT_DELAY);
            write_issue_time = $realtime;
            s_axi_awaddr = write_request_address;
            s_axi_awvalid = address_delay == 0;
            s_axi_wdata = write_request_data;
            s_axi_wstrb = write_request_strobe;
            s_axi_wvalid = data_delay == 0;
            s_axi_bready = response_delay == 0;
            address_done = 1'b0;
            data_done = 1'b0;
            cycles = 0;
            forever begin
                @(posedge axi_clk);
                if (address_done && data_done && s_axi_bvalid === 1'b1 && s_axi_bready)
                    break;
                if (s_axi_awvalid && s_axi_awready === 1'b1)
                    address_done = 1'b1;
                if (s_axi_wvalid && s_axi_wready === 1'b1)
                    data_done = 1'b1;
                if (s_axi_bvalid === 1'b1 && !(address_done && data_done))
                    fail("write response before the address and data were taken");
                #(AXI_INPUT_DELAY);
                if (address_done)
                    s_axi_awvalid = 1'b0;
                else if (address_delay > 0) begin
                    address_delay--;
                    s_axi_awvalid = address_delay == 0;
                end
                if (data_done)
                    s_axi_wvalid = 1'b0;
                else if (data_delay > 0) begin
                    data_delay--;
                    s_axi_wvalid = data_delay == 0;
                end
                if (response_delay > 0) begin
                    response_delay--;
                    s_axi_bready = response_delay == 0;
                end
                cycles++;
                if (cycles > 64) begin
                    fail($sformatf("AXI write to %h not answered", write_request_address));
                    break;
                end
            end
            write_request_response = s_axi_bresp;
            write_done_time = $realtime;
            #(AXI_INPUT_DELAY);
            s_axi_awvalid = 1'b0;
            s_axi_wvalid = 1'b0;
            s_axi_bready = 1'b0;
            axi_writes++;
            write_request = 1'b0;
        end
    end

    task automatic axi_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                             output logic [1:0] response);
        while (axi_write_busy)
            @(posedge axi_clk);
        axi_write_busy = 1'b1;
        write_request_address = address;
        write_request_data = data;
        write_request_strobe = strobe;
        write_request = 1'b1;
        wait (!write_request);
        response = write_request_response;
        axi_write_busy = 1'b0;
    endtask

    // AXI read channels
    initial begin
        int response_delay;
        int cycles;
        bit address_done;
        forever begin
            wait (read_request);
            response_delay = axi_jitter ? random_range(0, 2) : 0;
            @(posedge axi_clk);
            #(AXI_INPUT_DELAY);
            s_axi_araddr = read_request_address;
            s_axi_arvalid = 1'b1;
            s_axi_rready = response_delay == 0;
            address_done = 1'b0;
            cycles = 0;
            forever begin
                @(posedge axi_clk);
                if (address_done && s_axi_rvalid === 1'b1 && s_axi_rready)
                    break;
                if (s_axi_rvalid === 1'b1 && !address_done)
                    fail("read response before the address was taken");
                if (s_axi_arvalid && s_axi_arready === 1'b1)
                    address_done = 1'b1;
                #(AXI_INPUT_DELAY);
                if (address_done)
                    s_axi_arvalid = 1'b0;
                if (response_delay > 0) begin
                    response_delay--;
                    s_axi_rready = response_delay == 0;
                end
                cycles++;
                if (cycles > 64) begin
                    fail($sformatf("AXI read of %h not answered", read_request_address));
                    break;
                end
            end
            read_request_data = s_axi_rdata;
            read_request_response = s_axi_rresp;
            #(AXI_INPUT_DELAY);
            s_axi_arvalid = 1'b0;
            s_axi_rready = 1'b0;
            axi_reads++;
            read_request = 1'b0;
        end
    end

    task automatic axi_read(input logic [13:0] address, output logic [31:0] data, output logic [1:0] response);
        while (axi_read_busy)
            @(posedge axi_clk);
        axi_read_busy = 1'b1;
        read_request_address = address;
        read_request = 1'b1;
        wait (!read_request);
        data = read_request_data;
        response = read_request_response;
        axi_read_busy = 1'b0;
    endtask

    task automatic write_register(input logic [13:0] address, input logic [31:0] data);
        logic [1:0] response;
        axi_write(address, data, 4'hF, response);
        if (response !== OKAY)
            fail($sformatf("write of %h to %h answered %0d, expected OKAY", data, address, response));
        if (address == ADDR_CONTROL)
            control_value = data;
    endtask

    task automatic read_register(input logic [13:0] address, output logic [31:0] data);
        logic [1:0] response;
        axi_read(address, data, response);
        if (response !== OKAY)
            fail($sformatf("read of %h answered %0d, expected OKAY", address, response));
    endtask

    task automatic expect_register(input logic [13:0] address, input logic [31:0] expected, input string what);
        logic [31:0] data;
        read_register(address, data);
        if (data !== expected)
            fail($sformatf("%s: register %h reads %h, expected %h", what, address, data, expected));
    endtask

    task automatic expect_write(input logic [13:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] expected, input string what);
        logic [1:0] response;
        axi_write(address, data, strobe, response);
        if (response !== expected)
            fail($sformatf("%s: write of %h to %h answered %0d, expected %0d", what, data, address, response,
                           expected));
    endtask

    // AXI response and reset checks
    logic        axi_b_hold = 1'b0;
    logic        axi_r_hold = 1'b0;
    logic [1:0]  axi_b_seen = '0;
    logic [33:0] axi_r_seen = '0;
    int          axi_reset_edges = 0;
    real         reset_fall_time = 0.0;

    always @(posedge axi_clk) begin
        if (!rst_n)
            axi_reset_edges = 0;
        else if (axi_reset_edges < 8)
            axi_reset_edges++;
        if (!rst_n && axi_reset_edges == 0 && core_cycles > 8 && $realtime > reset_fall_time) begin
            if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
                fail("an AXI ready is high during rst_n");
            if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
                fail("an AXI response is valid during rst_n");
        end
        if (axi_b_hold && rst_n && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== axi_b_seen))
            fail("write response changed before it was taken");
        if (axi_r_hold && rst_n && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== axi_r_seen))
            fail("read response changed before it was taken");
        axi_b_hold = s_axi_bvalid === 1'b1 && !s_axi_bready;
        axi_b_seen = s_axi_bresp;
        axi_r_hold = s_axi_rvalid === 1'b1 && !s_axi_rready;
        axi_r_seen = {s_axi_rresp, s_axi_rdata};
    end

    //--------------------------------------------------------------------------------------------
    // Set-up, resets and common checks
    //--------------------------------------------------------------------------------------------

    // Pulse rst_n
    task automatic chip_reset(input real length, input bit access_after);
        logic [31:0] data;
        logic [1:0] read_response;
        logic [1:0] write_response;
        link_withdraw_ok = 1'b1;
        raw_loose = 1'b1;
        raw_loose_release = 1'b0;
        rst_n = 1'b0;
        reset_fall_time = $realtime;
        #0.5;
        if (core_cycles > 8) begin
            if (link_valid !== 1'b0)
                fail("link_valid still high after rst_n fell");
            if (raw_out[65] !== 1'b0)
                fail("raw_out valid still high after rst_n fell");
            if (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1)
                fail("an AXI ready still high after rst_n fell");
        end
        link_epoch();
        link_pending = 1'b0;
        #(length - 0.5);
        rst_n = 1'b1;
        ring_abort = 1'b1;

        // Access in the first cycle after reset
        if (access_after) begin
            fork
                axi_read(ADDR_ID, data, read_response);
                axi_write(ADDR_PILOT_REF, 32'h0005_A5A5, 4'hF, write_response);
                wait (!ring_busy);
            join
            if (read_response !== OKAY || data !== 32'h42504D01 || write_response !== OKAY)
                fail($sformatf("first access after rst_n: ID %h response %0d, write response %0d", data,
                               read_response, write_response));
            expect_register(ADDR_PILOT_REF, 32'h0005_A5A5, "PILOT_REF written right after rst_n");
        end else begin
            wait (!ring_busy);
        end
        link_withdraw_ok = 1'b0;
        raw_loose = 1'b0;
        control_value = '0;
        adc_restart_edges = 0;
    endtask

    // Configure a case
    task automatic setup_case(input bit load_table);
        logic [31:0] status;
        int tries;
        clear_edge_times();
        write_register(ADDR_CONTROL, CONTROL_ADC_RESET);
        tries = 0;
        do begin
            read_register(ADDR_STATUS, status);
            tries++;
        end while (status[2] !== 1'b1 && tries < 20);
        if (status[2] !== 1'b1)
            fail($sformatf("STATUS %h: adc domain not shown in reset", status));
        if (load_table) begin
            $display("setup: loading the sine table");
            for (int index = 0; index < 512; index++)
                write_register(ADDR_TABLE + 14'(4 * index), sine_words[index]);
        end
        for (int line = 0; line < config_count; line++) begin
            if (config_lines[line][47:32] == 16'(ADDR_CONTROL))
                write_register(ADDR_CONTROL, config_lines[line][31:0] | CONTROL_ADC_RESET);
            else
                write_register(14'(config_lines[line][47:32]), config_lines[line][31:0]);
        end
        if (raw_out[65] !== 1'b0)
            fail("raw_out valid high while the adc domain is held in reset");
        write_register(ADDR_CONTROL, control_value & ~CONTROL_ADC_RESET);
        wait_core(4);
        $display("setup: case %s configured, control %h", case_name, control_value);
    endtask

    // Wait for every word
    task automatic drain_link(input int produced, input real limit_ns);
        logic [31:0] dropped;
        real limit;
        limit = $realtime + limit_ns;
        forever begin
            read_register(ADDR_LINK_DROPPED, dropped);
            if (delivered + int'(dropped) >= produced || $realtime > limit)
                break;
            wait_core(20);
        end
    endtask

    // Check the turn counters
    task automatic check_counters(input int produced, input int gaps, input bit check_gaps);
        logic [31:0] turn;
        logic [31:0] dropped;
        logic [31:0] gap_count;
        read_register(ADDR_TURN, turn);
        read_register(ADDR_LINK_DROPPED, dropped);
        read_register(ADDR_GAPS, gap_count);
        $display("counters: TURN %0d, delivered %0d, LINK_DROPPED %0d, GAPS %0d", turn, delivered, dropped,
                 gap_count);
        if (int'(turn) != produced)
            fail($sformatf("TURN %0d, the model produces %0d turns", turn, produced));
        if (delivered + int'(dropped) != int'(turn))
            fail($sformatf("delivered %0d + LINK_DROPPED %0d differs from TURN %0d", delivered, dropped, turn));
        if (check_gaps && int'(gap_count) != gaps)
            fail($sformatf("GAPS %0d, the model counts %0d", gap_count, gaps));
    endtask

    // Check STATUS settling bit
    task automatic check_last_settling(input int last_turn);
        logic [31:0] status;
        read_register(ADDR_STATUS, status);
        if (status[5] !== turn_settling(last_turn))
            fail($sformatf("STATUS %h after turn %0d, whose settling flag is %0d", status, last_turn,
                           turn_settling(last_turn)));
    endtask

    // Read the turn and drop counts
    task automatic read_counts(output int produced, output int dropped);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] count;
        for (int tries = 0; tries < 8; tries++) begin
            read_register(ADDR_TURN, old_value);
            read_register(ADDR_LINK_DROPPED, count);
            read_register(ADDR_TURN, new_value);
            if (old_value == new_value)
                break;
        end
        produced = int'(new_value);
        dropped = int'(count);
    endtask

    // Compare the newest history records
    task automatic check_history(input int records, input int last_turn);
        logic [31:0] data;
        logic [31:0] expected;
        logic [31:0] mask;
        int address;
        int mismatches;
        write_register(ADDR_CONTROL, control_value | CONTROL_HIST_FREEZE);
        wait_core(4);
        read_register(ADDR_STATUS, data);
        if (data[4] !== 1'b1)
            fail($sformatf("STATUS %h: history not shown frozen", data));
        expect_register(ADDR_HIST_LAST, 32'h8000_0000 | 32'(last_turn), "HIST_LAST after the last turn");
        mismatches = 0;
        for (int turn = last_turn - records + 1; turn <= last_turn; turn++) begin
            if (turn < 0)
                continue;
            address = 4 * (turn % 512);
            for (int memory = 0; memory < 6; memory++) begin
                read_register(ADDR_HIST_A + 14'(memory * 14'h800) + 14'(address), data);
                mask = 32'hFFFF_FFFF;
                if (memory < 4) begin
                    expected = {8'(turn), expect_amplitude(turn, memory)};
                    if (turn_settling(turn))
                        mask = 32'hFF00_0000;
                end else if (memory == 4) begin
                    expected = {12'(turn), expect_x(turn)};
                    if (turn_settling(turn))
                        mask = 32'hFFF0_0000;
                end else begin
                    expected = {expect_lines[turn][243:240], 8'(turn), expect_lines[turn][219:200]};
                    if (turn_settling(turn))
                        mask = 32'h8FF0_0000;
                end
                if ((data & mask) !== (expected & mask)) begin
                    mismatches++;
                    fail($sformatf("history %0d of turn %0d reads %h, model %h (mask %h)", memory, turn, data,
                                   expected, mask));
                end
            end
        end
        $display("history: %0d records compared up to turn %0d, %0d mismatches", records, last_turn, mismatches);
        write_register(ADDR_CONTROL, control_value & ~CONTROL_HIST_FREEZE);
    endtask

    // First chip reset
    // Run adc_clk for eight cycles inside it. From a random start the adc reset synchronizer, or its reset
    // input, can come up low, and the asynchronous reset then reaches the adc flops only on a clock edge.
    task automatic start_chip();
        #1;
        fork
            chip_reset(214.0, 1'b0);
            begin
                #(10.0);
                repeat (8) begin
                    #(adc_period / 2.0);
                    adc_clk = 1'b1;
                    #(adc_period / 2.0);
                    adc_clk = 1'b0;
                end
            end
        join
        wait_core(8);
        expect_register(ADDR_ID, 32'h42504D01, "ID after reset");
    endtask

    // Play and check a whole case
    task automatic run_case(input string name, input bit load_table, input bit history);
        load_case(name);
        setup_case(load_table);
        link_ready_mode = 0;
        compare_on = 1'b1;
        gapless = 1'b1;
        latency_on = 1'b1;
        play_ring(1'b1);
        drain_link(turn_count, 4000.0 * core_period);
        check_counters(turn_count, expected_gaps, 1'b1);
        check_last_settling(turn_count - 1);
        if (history)
            check_history(32, turn_count - 1);
        $display("case %s: %0d turns delivered, largest latency %0d core cycles (turn %0d) over %0d turns",
                 name, delivered, latency_max, latency_turn, latency_count);
        if (latency_max > 170)
            fail($sformatf("latency %0d core cycles, at most 170", latency_max));
    endtask

    //--------------------------------------------------------------------------------------------
    // Tests
    //--------------------------------------------------------------------------------------------

    //--------------------------------------------------------------------------------------------
    // Helpers of the tests
    //--------------------------------------------------------------------------------------------

    // Drain and check the counters
    task automatic finish_play(input bit whole);
        logic [31:0] produced;
        link_ready_mode = 0;
        link_ready_force_low = 1'b0;
        if (whole) begin
            drain_link(turn_count, 4000.0 * core_period);
            check_counters(turn_count, expected_gaps, 1'b1);
        end else begin
            wait_core(400);
            read_register(ADDR_TURN, produced);
            drain_link(int'(produced), 4000.0 * core_period);
            check_counters(int'(produced), 0, 1'b0);
        end
    endtask

    // Pulse CONTROL bits
    task automatic soft_reset_pulse(input logic [31:0] bits, input real length, output real pulse);
        real set_issue;
        real set_done;
        real hold_until;
        int edges;
        logic [31:0] status;
        bit adc;
        bit link;
        adc = (bits & CONTROL_ADC_RESET) != 0;
        link = (bits & CONTROL_LINK_RESET) != 0;
        if (adc) begin
            raw_loose = 1'b1;
            raw_loose_release = 1'b0;
        end
        if (link)
            link_withdraw_ok = 1'b1;
        write_register(ADDR_CONTROL, control_value | bits);
        set_issue = write_issue_time;
        set_done = write_done_time;
        pulse_set_time = set_done;
        if (adc) begin
            raw_hold_low = 1'b1;
            if (raw_out[65] !== 1'b0)
                fail("raw_out valid high with CONTROL.ADC_RESET set");
        end

        // Hold for the length asked
        edges = int'($ceil(length / axi_period - 1.0e-6));
        hold_until = set_issue - AXI_INPUT_DELAY + (real'(edges) - 0.5) * axi_period;
        if (link && set_done + 4.0 * core_period < hold_until) begin
            wait_until(set_done + 4.0 * core_period);
            link_idle_required = 1'b1;
        end
        wait_until(hold_until);
        link_idle_required = 1'b0;
        raw_hold_low = 1'b0;
        write_register(ADDR_CONTROL, control_value & ~bits);
        pulse = write_issue_time - set_issue;
        if (pulse < length - 0.01)
            fail($sformatf("bench: reset bits %h held %0.1f ns, shorter than %0.1f ns", bits, pulse, length));
        raw_loose_release = 1'b1;

        // Access in the first cycle after reset
        read_register(ADDR_STATUS, status);
        if (link) begin
            #(6.0 * link_period);
            link_withdraw_ok = 1'b0;
        end
    endtask

    // Hold a soft reset for 1.5 us and read STATUS 1 us after setting it
    // Only rst_n clears the clock monitors, so both running bits must stay set with both clocks running.
    task automatic long_soft_reset(input logic [31:0] bits, input string name, output real pulse);
        logic [31:0] status;
        fork
            soft_reset_pulse(bits, 1500.0, pulse);
            begin
                wait ((control_value & bits) == bits);
                wait_until(write_issue_time + 1000.0);
                read_register(ADDR_STATUS, status);
                $display("resets: STATUS %h 1 us into %s with adc_clk and link_clk running", status, name);
                if (status[1:0] !== 2'b11)
                    fail($sformatf("STATUS %h 1 us into %s: adc_clk or link_clk shown stopped while running", status,
                                   name));
                if (((bits & CONTROL_ADC_RESET) != 0 && status[2] !== 1'b1)
                    || ((bits & CONTROL_LINK_RESET) != 0 && status[3] !== 1'b1))
                    fail($sformatf("STATUS %h 1 us into %s: domain not shown in reset", status, name));
            end
        join
    endtask

    // Stop link_clk
    task automatic stop_link(input real length);
        link_stop_high = random_next() % 2 == 1;
        link_stop_request = 1'b1;
        wait (link_stopped);
        link_stops++;
        #(length);
        link_stop_request = 1'b0;
        wait (!link_stopped);
    endtask

    // Stop link_clk at random times
    // Every fourth stop lasts over nine turns, so the link FIFO fills and words are dropped.
    task automatic link_stop_schedule(input int count);
        for (int index = 0; index < count && ring_busy; index++) begin
            #(random_real(1000.0, 3000.0));
            if (index % 4 == 1)
                stop_link(random_real(10500.0, 13500.0));
            else
                stop_link(random_real(20.0, 2500.0));
        end
    endtask

    // Ring sample of an entry write edge
    function automatic int entry_write_ring(input int close);
        int sample;
        int count;
        bit skipped;
        sample = close;
        count = 0;
        while (count < 16) begin
            sample++;
            skipped = 1'b0;
            for (int index = 0; index < event_count; index++)
                if (sample >= event_ring(index) && sample < event_ring(index) + event_skip(index))
                    skipped = 1'b1;
            if (!skipped)
                count++;
        end
        return sample;
    endfunction

    // Probe the gains around adc stops
    task automatic gain_probes();
        int probed_stops;
        int checked;
        int stop_ring;
        int last_clear;
        int first_clear;
        int first_close;
        int wrong;
        int write_ring;
        string message;
        logic [31:0] data;
        logic [17:0] expected [4];
        probed_stops = 0;
        checked = 0;
        while (ring_busy) begin
            wait (adc_stopped || !ring_busy);
            if (!ring_busy)
                break;
            stop_ring = adc_stop_ring;
            last_clear = -1;
            first_clear = -1;
            for (int turn = 0; turn < turn_count; turn++) begin
                if (!turn_settling(turn)) begin
                    if (ring_close(turn) < stop_ring)
                        last_clear = turn;
                    else if (first_clear < 0)
                        first_clear = turn;
                end
            end
            if (last_clear < 0 || first_clear < 0) begin
                wait (!adc_stopped);
                continue;
            end
            for (int channel = 0; channel < 4; channel++) begin
                expected[channel] = expect_gain(last_clear + 1, channel);
                for (int turn = last_clear + 1; turn <= first_clear; turn++)
                    if (expect_gain(turn, channel) != expected[channel])
                        fail($sformatf("model: gain %0d moves in settling turn %0d", channel, turn));
            end

            // Start after the last clear turn's gain update
            first_close = ring_close(first_clear);
            write_ring = entry_write_ring(ring_close(last_clear));
            wait (edge_time[write_ring] >= 0.0 || !ring_busy);
            wait_until(edge_time[write_ring] + 250.0 * core_period);
            probed_stops++;
            wrong = 0;
            while (edge_time[first_close] < 0.0 && ring_busy) begin
                for (int channel = 0; channel < 4; channel++) begin
                    read_register(ADDR_GAIN + 14'(4 * channel), data);
                    if (edge_time[first_close] >= 0.0)
                        break;
                    checked++;
                    if (data !== {14'd0, expected[channel]}) begin
                        if (wrong == 0)
                            message = $sformatf("GAIN %0d reads %0d around the stop at ring %0d, held value %0d",
                                                channel, data, stop_ring, expected[channel]);
                        wrong++;
                    end
                end
            end
            if (wrong > 0)
                fail($sformatf("%s (%0d wrong reads until turn %0d closed)", message, wrong, first_clear));
        end
        $display("gains: %0d reads over %0d stops equal the value held from the last clear turn", checked,
                 probed_stops);
        if (probed_stops < 10)
            fail($sformatf("gains probed around only %0d stops", probed_stops));
    endtask

    // Expected reading of a register field
    function automatic logic [31:0] field_value(input logic [31:0] stored, input int width, input bit signed_field);
        logic [31:0] mask;
        logic [31:0] value;
        mask = width == 32 ? 32'hFFFF_FFFF : (32'h1 << width) - 1;
        value = stored & mask;
        if (signed_field && value[width - 1])
            value |= ~mask;
        return value;
    endfunction

    function automatic logic [31:0] byte_mask(input logic [3:0] strobe);
        return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
    endfunction

    // Writable registers
    typedef struct {
        logic [13:0] address;
        int          width;
        bit          signed_field;
        logic [31:0] reset_value;
    } register_t;

    register_t writable [39];

    function automatic void build_register_list();
        logic [31:0] pilot;
        writable[0] = '{ADDR_NCO_STEP, 16, 1'b0, 32'd0};
        writable[1] = '{ADDR_PILOT_REF, 24, 1'b0, 32'h10_0000};
        writable[2] = '{ADDR_CAL_SHIFT, 4, 1'b0, 32'd10};
        for (int index = 0; index < 4; index++) begin
            writable[3 + index] = '{ADDR_GAIN + 14'(4 * index), 18, 1'b0, 32'd65536};
            writable[7 + index] = '{ADDR_POLY_X + 14'(4 * index), 18, 1'b1, index == 1 ? 32'd16384 : 32'd0};
            writable[11 + index] = '{ADDR_POLY_Y + 14'(4 * index), 18, 1'b1, index == 1 ? 32'd16384 : 32'd0};
        end
        for (int tap = 0; tap < 12; tap++) begin
            pilot = tap % 4 == 0 ? 32'd21845 : (tap % 4 == 2 ? -32'sd21845 : 32'd0);
            writable[15 + tap] = '{ADDR_FIR_BEAM + 14'(4 * tap), 18, 1'b1, 32'd10923};
            writable[27 + tap] = '{ADDR_FIR_PILOT + 14'(4 * tap), 18, 1'b1, pilot};
        end
    endfunction

    // Check every register against its reset value
    task automatic check_reset_values(input string when);
        logic [31:0] status;
        expect_register(ADDR_ID, 32'h42504D01, when);
        expect_register(ADDR_CONTROL, 32'd0, when);
        expect_register(ADDR_APPLY, 32'd0, when);
        expect_register(ADDR_TURN, 32'd0, when);
        expect_register(ADDR_LINK_DROPPED, 32'd0, when);
        expect_register(ADDR_GAPS, 32'd0, when);
        expect_register(ADDR_HIST_LAST, 32'd0, when);
        expect_register(ADDR_COEF_TURN, 32'd0, when);
        expect_register(ADDR_POLY_TURN, 32'd0, when);
        for (int index = 0; index < 39; index++)
            expect_register(writable[index].address,
                            field_value(writable[index].reset_value, writable[index].width,
                                        writable[index].signed_field), when);
        read_register(ADDR_STATUS, status);
        if (status[4:2] !== 3'b001)
            fail($sformatf("%s: STATUS %h, expected adc in reset, link out of reset, history not frozen", when,
                           status));
    endtask

    // Writable register access
    task automatic check_access();
        logic [31:0] stored;
        logic [31:0] value;
        logic [3:0] strobe;
        register_t entry;
        for (int index = 0; index < 39; index++) begin
            entry = writable[index];
            write_register(entry.address, 32'hFFFF_FFFF);
            expect_register(entry.address, field_value(32'hFFFF_FFFF, entry.width, entry.signed_field),
                            "all ones");
            write_register(entry.address, 32'd0);
            expect_register(entry.address, 32'd0, "all zeros");
            stored = random_next();
            write_register(entry.address, stored);
            expect_register(entry.address, field_value(stored, entry.width, entry.signed_field), "pattern");
            value = random_next();
            strobe = 4'(random_range(1, 14));
            expect_write(entry.address, value, strobe, OKAY, "partial strobe");
            stored = (stored & ~byte_mask(strobe)) | (value & byte_mask(strobe));
            expect_register(entry.address, field_value(stored, entry.width, entry.signed_field),
                            $sformatf("strobe %b", strobe));
        end
        $display("registers: %0d writable registers checked", 39);
    endtask

    // CONTROL bits and their STATUS bits
    task automatic check_control();
        logic [31:0] status;
        write_register(ADDR_CONTROL, 32'hFFFF_FFF0);
        expect_register(ADDR_CONTROL, 32'd0, "CONTROL bits above 3");
        write_register(ADDR_CONTROL, CONTROL_HIST_FREEZE);
        wait_core(4);
        read_register(ADDR_STATUS, status);
        if (status[4] !== 1'b1)
            fail($sformatf("STATUS %h with HIST_FREEZE set", status));
        write_register(ADDR_CONTROL, CONTROL_LINK_RESET);
        wait_core(20);
        read_register(ADDR_STATUS, status);
        if (status[4:3] !== 2'b01)
            fail($sformatf("STATUS %h with LINK_RESET set and HIST_FREEZE clear", status));
        write_register(ADDR_CONTROL, CONTROL_CAL_ENABLE);
        wait_core(20);
        read_register(ADDR_STATUS, status);
        if (status[3] !== 1'b0)
            fail($sformatf("STATUS %h after LINK_RESET cleared", status));
        expect_register(ADDR_CONTROL, CONTROL_CAL_ENABLE, "CONTROL");

        // Gain refusal
        read_register(ADDR_GAIN + 14'd4, status);
        expect_write(ADDR_GAIN + 14'd4, status ^ 32'h155, 4'hF, SLVERR, "GAIN_B with CAL_ENABLE set");
        expect_register(ADDR_GAIN + 14'd4, status, "GAIN_B after a refused write");
        write_register(ADDR_CONTROL, 32'd0);
        expect_write(ADDR_GAIN + 14'd4, 32'd70000, 4'hF, OKAY, "GAIN_B with CAL_ENABLE clear");
        expect_register(ADDR_GAIN + 14'd4, 32'd70000, "GAIN_B");
    endtask

    // Read-only registers and history
    task automatic check_read_only();
        logic [13:0] addresses [8];
        logic [13:0] history [6];
        logic [31:0] old_value;
        addresses = '{ADDR_ID, ADDR_STATUS, ADDR_TURN, ADDR_LINK_DROPPED, ADDR_GAPS, ADDR_HIST_LAST,
                      ADDR_COEF_TURN, ADDR_POLY_TURN};
        history = '{14'h1000, 14'h1FFC, 14'h2004, 14'h2FFC, 14'h3000, 14'h3FFC};
        foreach (addresses[index]) begin
            read_register(addresses[index], old_value);
            expect_write(addresses[index], ~old_value, 4'hF, SLVERR, "read-only register");
            expect_register(addresses[index], old_value, "read-only register after a write");
        end
        foreach (history[index]) begin
            read_register(history[index], old_value);
            expect_write(history[index], ~old_value, 4'hF, SLVERR, "history");
            expect_register(history[index], old_value, "history after a write");
        end
    endtask

    // Unmapped addresses
    task automatic check_unmapped();
        logic [13:0] addresses [11];
        logic [31:0] old_value [39];
        logic [31:0] data;
        logic [1:0] response;
        addresses = '{14'h0034, 14'h0038, 14'h003C, 14'h0070, 14'h0084, 14'h00FC, 14'h0130, 14'h013C, 14'h0170,
                      14'h0400, 14'h07FC};
        foreach (writable[index])
            read_register(writable[index].address, old_value[index]);
        foreach (addresses[index]) begin
            axi_read(addresses[index], data, response);
            if (response !== DECERR || data !== 32'd0)
                fail($sformatf("read of unmapped %h: response %0d data %h, expected DECERR and 0",
                               addresses[index], response, data));
            expect_write(addresses[index], 32'hFFFF_FFFF, 4'hF, DECERR, "unmapped");
        end
        foreach (writable[index])
            expect_register(writable[index].address, old_value[index], "after unmapped writes");
        expect_register(ADDR_CONTROL, 32'd0, "CONTROL after unmapped writes");
    endtask

    // Pending coefficient sets
    task automatic check_apply_stopped();
        logic [31:0] data;
        write_register(ADDR_APPLY, 32'h1);
        expect_register(ADDR_APPLY, 32'h1, "APPLY with no turns running");
        read_register(ADDR_FIR_BEAM, data);
        expect_write(ADDR_FIR_BEAM, data ^ 32'h7B, 4'hF, SLVERR, "FIR_BEAM0 while its set is pending");
        expect_register(ADDR_FIR_BEAM, data, "FIR_BEAM0 after a refused write");
        read_register(ADDR_FIR_PILOT + 14'd20, data);
        expect_write(ADDR_FIR_PILOT + 14'd20, data ^ 32'h7B, 4'hF, SLVERR, "FIR_PILOT5 while its set is pending");
        expect_register(ADDR_FIR_PILOT + 14'd20, data, "FIR_PILOT5 after a refused write");
        write_register(ADDR_POLY_X + 14'd4, 32'd5000);
        expect_register(ADDR_POLY_X + 14'd4, 32'd5000, "POLY_X1 while only the FIR set is pending");
        write_register(ADDR_APPLY, 32'h0);
        expect_register(ADDR_APPLY, 32'h1, "APPLY after writing 0");
        write_register(ADDR_APPLY, 32'h2);
        expect_register(ADDR_APPLY, 32'h3, "APPLY after setting bit 1");
        read_register(ADDR_POLY_Y + 14'd8, data);
        expect_write(ADDR_POLY_Y + 14'd8, data ^ 32'h4D, 4'hF, SLVERR, "POLY_Y2 while its set is pending");
        expect_register(ADDR_POLY_Y + 14'd8, data, "POLY_Y2 after a refused write");
    endtask

    // Random register writes
    task automatic random_register_writes(input int count);
        logic [31:0] data;
        logic [1:0] response;
        int choice;
        int index;
        for (int write = 0; write < count; write++) begin
            choice = random_range(0, 9);
            index = random_range(0, 11);
            data = random_next();
            case (choice)
                0: axi_write(ADDR_PILOT_REF, data, 4'hF, response);
                1: axi_write(ADDR_CAL_SHIFT, data, 4'hF, response);
                2: begin
                    axi_write(ADDR_GAIN + 14'(4 * (index % 4)), data, 4'hF, response);
                    if (response !== ((control_value & CONTROL_CAL_ENABLE) != 0 ? SLVERR : OKAY))
                        fail($sformatf("GAIN write answered %0d with CONTROL %h", response, control_value));
                end
                3: axi_write(ADDR_POLY_X + 14'(4 * (index % 8)), data, 4'hF, response);
                4: axi_write(ADDR_FIR_BEAM + 14'(4 * index + (data[0] ? 64 : 0)), data, 4'hF, response);
                5: axi_write(ADDR_APPLY, data & 32'h3, 4'hF, response);
                6: begin
                    write_register(ADDR_CONTROL, data & (CONTROL_CAL_ENABLE | CONTROL_HIST_FREEZE));
                    response = OKAY;
                end
                7: begin
                    axi_write(ADDR_TABLE + 14'(4 * random_range(0, 511)), data, 4'hF, response);
                    if (response !== SLVERR)
                        fail($sformatf("TABLE write while the adc domain runs answered %0d", response));
                end
                8: begin
                    axi_write(ADDR_NCO_STEP, data, 4'hF, response);
                    if (response !== SLVERR)
                        fail($sformatf("NCO_STEP write while the adc domain runs answered %0d", response));
                end
                default: begin
                    index = random_range(0, 24);
                    axi_read(14'(index < 13 ? 4 * index : 4 * index + 12), data, response);
                end
            endcase
            if (response === DECERR)
                fail($sformatf("random access %0d answered DECERR", choice));
        end
    endtask

    //--------------------------------------------------------------------------------------------
    // Workload and throughput
    //--------------------------------------------------------------------------------------------

    task automatic test_workload();
        start_chip();
        run_case("workload", 1'b1, 1'b1);
        $display("FIGURE turn_latency_cycles %0d", latency_max);
    endtask

    task automatic test_throughput();
        int first;
        int last;
        real interval;
        start_chip();
        load_case("workload");
        setup_case(1'b1);
        link_ready_mode = 0;
        compare_on = 1'b1;
        gapless = 1'b1;
        play_ring(1'b1);
        finish_play(1'b1);

        // Measure well after the windows fill
        first = 16;
        last = turn_count - 1;
        if (last - first < 100 || !delivered_flag[first] || !delivered_flag[last]) begin
            fail("throughput window not delivered");
        end else begin
            interval = (offer_time[last] - offer_time[first]) / core_period / real'(last - first);
            interval = $floor(interval * 10.0 + 0.5) / 10.0;
            $display("throughput: turns %0d to %0d offered every %0.1f core cycles", first, last, interval);
            $display("FIGURE turn_interval_cycles %0.1f", interval);
            if (interval > 66.0)
                fail($sformatf("turn interval %0.1f core cycles, at most 66", interval));
        end
    endtask

    //--------------------------------------------------------------------------------------------
    // Clock stops
    //--------------------------------------------------------------------------------------------

    task automatic test_stops();
        int stops_in_case;
        logic [31:0] dropped;
        start_chip();
        load_case("adc_stops");
        stops_in_case = 0;
        for (int index = 0; index < event_count; index++)
            if (event_kind(index) == 0)
                stops_in_case++;
        if (stops_in_case < 20)
            fail($sformatf("case adc_stops holds %0d adc_clk stops, at least 20 needed", stops_in_case));
        setup_case(1'b1);
        link_ready_mode = 2;
        compare_on = 1'b1;
        gapless = 1'b0;
        ring_busy = 1'b1;
        $display("stops: adc_clk stops from the case, link_clk stops and link_ready toggling");
        fork
            play_ring(1'b1);
            link_stop_schedule(24);
            gain_probes();
        join
        finish_play(1'b1);
        read_register(ADDR_LINK_DROPPED, dropped);
        $display("stops: %0d adc_clk stops, %0d link_clk stops, %0d words dropped, %0d delivered", adc_stops,
                 link_stops, dropped, delivered);
        if (adc_stops < 20 || link_stops < 20)
            fail("fewer than 20 stops of a clock");
        if (dropped == 0)
            fail("no word dropped: the long link_clk stops never filled the link FIFO");

        // Stops of 1 to 3 periods
        chip_reset(214.0, 1'b0);
        wait_core(8);
        run_case("short_stops", 1'b0, 1'b0);
    endtask

    //--------------------------------------------------------------------------------------------
    // Resets
    //--------------------------------------------------------------------------------------------

    // Sweep link resets over word transfers
    task automatic link_reset_sweep(input int points);
        int seen;
        real moment;
        real target;
        real pulse;
        real latency;
        for (int point = 0; point < points && ring_busy; point++) begin
            seen = offers;
            wait (offers != seen || !ring_busy);
            if (!ring_busy)
                break;
            latency = write_done_time - write_issue_time;
            target = offer_time[link_last_turn] + 64.0 * adc_period
                     + (real'(point) - 10.0) * 0.93 * link_period;
            wait_until(target - latency - AXI_INPUT_DELAY - axi_period);
            moment = $realtime;
            soft_reset_pulse(CONTROL_LINK_RESET, 8.0 * core_period, pulse);
            link_floor = produced_by(moment);
            $display("resets: link reset %0d set %0.1f link cycles from the predicted offer, held %0.1f ns", point,
                     (pulse_set_time - target) / link_period + (real'(point) - 10.0) * 0.93, pulse);
            #(2.0 * 64.0 * adc_period);
        end
        $display("resets: %0d link resets swept over word transfers, %0d words withdrawn", points, withdrawn);
    endtask

    // Sweep adc resets over entry transfers
    real adc_release [16];
    int  adc_release_count = 0;

    task automatic adc_reset_sweep(input int points);
        int current;
        int half_end;
        logic [31:0] gaps_before;
        logic [31:0] gaps_after;
        real target;
        real pulse;
        real latency;
        adc_release_count = 0;
        wait (delivered >= 12 || !ring_busy);
        for (int point = 0; point < points && ring_busy; point++) begin
            read_register(ADDR_GAPS, gaps_before);
            current = 0;
            for (int sample = 0; sample < ring_count; sample++)
                if (edge_time[sample] >= 0.0)
                    current = sample;
            half_end = ((current + 64) / 32) * 32 + 31;
            latency = write_done_time - write_issue_time;
            target = edge_time[current] + real'(half_end + 16 - current) * adc_period
                     + (real'(point) - 2.0) * core_period;
            wait_until(target - latency - AXI_INPUT_DELAY - axi_period);
            if (point == 0) begin
                compare_on = 1'b0;
                latency_on = 1'b0;
            end
            if (point == points - 1) begin
                long_soft_reset(CONTROL_ADC_RESET, "ADC_RESET", pulse);
            end else begin
                soft_reset_pulse(CONTROL_ADC_RESET, 4.0 * adc_period, pulse);
            end
            $display("resets: adc reset %0d set %0.1f core cycles from the entry write edge, held %0.1f ns", point,
                     (pulse_set_time - target) / core_period + real'(point) - 2.0, pulse);
            adc_release[adc_release_count] = write_done_time;
            adc_release_count++;
            #(9.0 * 64.0 * adc_period);
            read_register(ADDR_GAPS, gaps_after);
            if (gaps_after <= gaps_before)
                fail($sformatf("GAPS %0d after an adc reset, %0d before", gaps_after, gaps_before));
        end
        if (adc_release_count < points)
            fail($sformatf("ring ended after %0d of %0d adc resets", adc_release_count, points));
    endtask

    // Model turn by offer time
    function automatic int turn_by_time(input real moment);
        real cycles;
        for (int turn = 0; turn < turn_count; turn++) begin
            if (edge_time[ring_close(turn)] >= 0.0) begin
                cycles = (moment - edge_time[ring_close(turn)]) / core_period;
                if (cycles >= real'(latency_min) - 6.0 && cycles <= real'(latency_max) + 6.0)
                    return turn;
            end
        end
        return -1;
    endfunction

    // Check the turns after each adc reset
    // Clear words are matched to the model turn of the same ring turn, found from the offer time.
    function automatic void check_after_adc_resets();
        int model_turn;
        int clear_words [16];
        int checked;
        real moment;
        checked = 0;
        for (int index = 0; index < 16; index++)
            clear_words[index] = 0;
        for (int turn = 0; turn < MAX_TURNS; turn++) begin
            if (!delivered_flag[turn] || adc_release_count == 0 || offer_time[turn] < adc_release[0])
                continue;
            moment = offer_time[turn];
            for (int index = 0; index < adc_release_count; index++) begin
                if (moment > adc_release[index] + 250.0 * core_period
                    && moment < adc_release[index] + 6.0 * 64.0 * adc_period
                    && delivered_word[turn][43] !== 1'b1)
                    fail($sformatf("turn %0d offered %0.0f ns after an adc reset is not settling", turn,
                                   moment - adc_release[index]));
                if (moment > adc_release[index] && (index + 1 == adc_release_count
                                                    || moment < adc_release[index + 1])
                    && delivered_word[turn][43] === 1'b0)
                    clear_words[index]++;
            end
            if (delivered_word[turn][43] === 1'b0) begin
                model_turn = turn_by_time(moment);
                if (model_turn < 0)
                    fail($sformatf("turn %0d offered at %0.1f ns matches no ring turn", turn, moment));
                else if (!turn_settling(model_turn)) begin
                    checked++;
                    if (delivered_word[turn][43:0] !== expect_lines[model_turn][243:200])
                        fail($sformatf("turn %0d after an adc reset: %h, model turn %0d %h", turn,
                                       delivered_word[turn][43:0], model_turn, expect_lines[model_turn][243:200]));
                end
            end
        end
        for (int index = 0; index < adc_release_count; index++)
            if (clear_words[index] == 0)
                fail($sformatf("no clear turn after adc reset %0d", index));
        $display("resets: %0d adc resets, %0d after clear words equal the model turn of the same ring turn",
                 adc_release_count, checked);
    endfunction

    // Resets together from a random state
    task automatic random_state_resets();
        real pulse;
        load_case("workload");
        setup_case(1'b0);
        compare_on = 1'b0;
        gapless = 1'b0;
        link_ready_mode = 1;
        ring_stop_at = 64 * 40;
        ring_busy = 1'b1;
        fork
            play_ring(1'b1);
            begin
                wait (delivered >= 10 || !ring_busy);
                $display("resets: random register writes with turns running");
                random_register_writes(30);
                soft_reset_pulse(CONTROL_ADC_RESET | CONTROL_LINK_RESET, 8.0 * core_period, pulse);
                $display("resets: adc and link resets together for %0.1f ns", pulse);
                #(3000.0);
                random_register_writes(20);
                fork
                    stop_link(random_real(200.0, 3000.0));
                    begin
                        #(random_real(50.0, 150.0));
                        raw_loose = 1'b1;
                        raw_loose_release = 1'b0;
                        link_withdraw_ok = 1'b1;
                        write_register(ADDR_CONTROL, control_value | CONTROL_ADC_RESET | CONTROL_LINK_RESET);
                        chip_reset(214.0, 1'b0);
                    end
                join
                $display("resets: rst_n for 214 ns with both soft resets set");
            end
        join
        ring_stop_at = MAX_RING;
        raw_loose = 1'b0;
        wait_core(16);
        check_reset_values("after rst_n from a random state");
    endtask

    // Sweep rst_n over transfers
    task automatic chip_reset_sweep();
        real target;
        int half_end;
        half_end = 64 * 13 + 31;
        for (int point = 0; point < 10; point++) begin
            setup_case(1'b0);
            compare_on = 1'b1;
            gapless = 1'b1;
            link_ready_mode = 0;
            ring_busy = 1'b1;
            fork
                play_ring(1'b1);
                begin
                    wait (edge_time[half_end] >= 0.0 || !ring_busy);
                    target = edge_time[half_end] + 16.0 * adc_period + (real'(point) - 1.0) * core_period
                             + random_real(0.0, 0.5) * core_period;
                    wait_until(target);
                    if (last_delivered_turn <= first_clear_turn)
                        fail($sformatf("only %0d turns before the reset", last_delivered_turn + 1));
                    chip_reset(214.0, 1'b1);
                end
            join
        end
        $display("resets: rst_n swept over the entry transfer of ring sample %0d", half_end);
        for (int point = 0; point < 12; point++) begin
            setup_case(1'b0);
            compare_on = 1'b1;
            gapless = 1'b1;
            link_ready_mode = 0;
            ring_busy = 1'b1;
            fork
                play_ring(1'b1);
                begin
                    wait (delivered >= 10 || !ring_busy);
                    target = offer_time[9] + 64.0 * adc_period + (real'(point) - 10.0) * core_period
                             + random_real(0.0, 0.5) * core_period;
                    wait_until(target);
                    chip_reset(214.0, 1'b1);
                end
            join
        end
        $display("resets: rst_n swept over the transfer of the word of turn 10");
    endtask

    task automatic test_resets();
        real moment;
        real pulse;
        start_chip();
        build_register_list();

        // adc soft resets from the model's case
        $display("resets: adc soft resets of the adc_resets case");
        run_case("adc_resets", 1'b1, 1'b0);
        if (adc_soft_resets != event_count)
            fail($sformatf("%0d adc resets done, the case has %0d", adc_soft_resets, event_count));

        // Link resets alone in mid-traffic
        chip_reset(214.0, 1'b1);
        load_case("workload");
        setup_case(1'b0);
        compare_on = 1'b1;
        gapless = 1'b0;
        latency_on = 1'b0;
        link_ready_mode = 1;
        ring_stop_at = 64 * 120;
        ring_busy = 1'b1;
        fork
            play_ring(1'b1);
            begin
                link_reset_sweep(13);
                if (!ring_busy)
                    fail("ring ended before the long link reset");
                moment = $realtime;
                long_soft_reset(CONTROL_LINK_RESET, "LINK_RESET", pulse);
                link_floor = produced_by(moment);
            end
        join
        finish_play(1'b0);
        ring_stop_at = MAX_RING;

        // Sweep adc resets with calibration off
        chip_reset(214.0, 1'b1);
        load_case("cal_off");
        setup_case(1'b0);
        compare_on = 1'b1;
        gapless = 1'b0;
        latency_on = 1'b1;
        latency_max = 0;
        latency_min = 1000;
        link_ready_mode = 0;
        ring_busy = 1'b1;
        fork
            play_ring(1'b1);
            adc_reset_sweep(12);
        join
        finish_play(1'b0);
        check_after_adc_resets();
        latency_on = 1'b0;

        // Random start state, then the resets together
        chip_reset(214.0, 1'b1);
        random_state_resets();

        // rst_n across transfers between clocks
        chip_reset_sweep();

        // Workload after the last reset
        chip_reset(214.0, 1'b1);
        setup_case(1'b1);
        compare_on = 1'b1;
        gapless = 1'b1;
        link_ready_mode = 0;
        ring_stop_at = 64 * 48;
        play_ring(1'b1);
        ring_stop_at = MAX_RING;
        finish_play(1'b0);
        check_last_settling(last_delivered_turn);
        if (last_delivered_turn < 40)
            fail($sformatf("only %0d turns after the last reset", last_delivered_turn + 1));
        check_history(16, last_delivered_turn);
    endtask

    //--------------------------------------------------------------------------------------------
    // Registers and collisions
    //--------------------------------------------------------------------------------------------

    // Read and write one register at once
    task automatic same_register_collision();
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] data;
        logic [1:0] response;
        bit seen_new;
        string outcome;
        seen_new = 1'b0;
        outcome = "";
        axi_jitter = 1'b0;
        for (int offset = -3; offset <= 3; offset++) begin
            read_register(ADDR_PILOT_REF, old_value);
            new_value = (old_value + 32'h0001_2345) & 32'h00FF_FFFF;
            fork
                begin
                    if (offset < 0)
                        repeat (-offset) @(posedge axi_clk);
                    write_register(ADDR_PILOT_REF, new_value);
                end
                begin
                    if (offset > 0)
                        repeat (offset) @(posedge axi_clk);
                    axi_read(ADDR_PILOT_REF, data, response);
                end
            join
            if (data !== old_value && data !== new_value)
                fail($sformatf("read beside a write returned %h, neither the old %h nor the new %h", data, old_value,
                               new_value));
            if (seen_new && data === old_value)
                fail($sformatf("read issued %0d cycles after the write returned the old value, an earlier one did not",
                               offset));
            if (data === new_value)
                seen_new = 1'b1;
            outcome = {outcome, data === new_value ? "new " : "old "};
        end
        $display("collisions: read and write of PILOT_REF, read issued -3 to +3 axi cycles from the write: %s",
                 outcome);
        axi_jitter = 1'b1;
    endtask

    // History read while written
    task automatic history_read_collision(input int turns);
        logic [31:0] next_turn;
        logic [31:0] old_word;
        logic [31:0] new_word;
        logic [31:0] data;
        int address;
        int reads;
        int changes;
        changes = 0;
        for (int count = 0; count < turns; count++) begin
            read_register(ADDR_TURN, next_turn);
            if (int'(next_turn) >= turn_count)
                break;
            address = 4 * (int'(next_turn) % 512);
            new_word = {12'(next_turn), expect_x(int'(next_turn))};
            read_register(ADDR_HIST_X + 14'(address), old_word);
            reads = 0;
            forever begin
                read_register(ADDR_HIST_X + 14'(address), data);
                reads++;
                if (turn_settling(int'(next_turn))) begin
                    if (data[31:20] === new_word[31:20])
                        break;
                end else if (data === new_word) begin
                    break;
                end else if (data !== old_word) begin
                    fail($sformatf("history word of turn %0d read as %h while written: old %h, new %h", next_turn,
                                   data, old_word, new_word));
                    break;
                end
                if (reads > 200) begin
                    fail($sformatf("history word of turn %0d never written", next_turn));
                    break;
                end
            end
            changes++;
            repeat (2) begin
                read_register(ADDR_HIST_X + 14'(address), data);
                if (data[31:20] !== new_word[31:20])
                    fail($sformatf("history word of turn %0d went back to %h", next_turn, data));
            end
        end
        $display("collisions: history words of %0d turns read back to back while written", changes);
    endtask

    // Position reference
    // With calibration off the history amplitudes are the raw amplitudes, so x and y follow for any gains and
    // polynomial sets from the arithmetic of the specification, section Position.
    int active_gain [4] = '{65536, 65536, 65536, 65536};
    int base_x [4] = '{0, 16384, 0, 0};
    int base_y [4] = '{0, 16384, 0, 0};
    localparam int POLY_SETS = 3;

    int test_x [POLY_SETS][4];
    int test_y [POLY_SETS][4];
    int poly_first [POLY_SETS + 1];

    function automatic longint saturate(input longint value, input int bits, inout bit flag);
        longint high;
        high = (longint'(1) <<< (bits - 1)) - 1;
        if (value > high) begin
            flag = 1'b1;
            return high;
        end
        if (value < -high - 1) begin
            flag = 1'b1;
            return -high - 1;
        end
        return value;
    endfunction

    function automatic longint ratio(input longint difference, input longint sum, inout bit flag);
        longint quotient;
        if (sum == 0) begin
            flag = 1'b1;
            return 0;
        end
        quotient = ((difference < 0 ? -difference : difference) <<< 17) / sum;
        if (quotient > 131071) begin
            flag = 1'b1;
            quotient = 131071;
        end
        return difference < 0 ? -quotient : quotient;
    endfunction

    function automatic longint polynomial(input longint r, input int coefficient [4], inout bit flag);
        longint value;
        value = longint'(coefficient[3]);
        for (int step = 2; step >= 0; step--)
            value = saturate(((value * r) >>> 17) + longint'(coefficient[step]), 20, flag);
        return value;
    endfunction

    function automatic logic [63:0] position_word(input int turn, input int gain [4], input int x_coefficient [4],
                                                 input int y_coefficient [4]);
        longint gained [4];
        longint sum;
        bit division_flag;
        bit polynomial_flag;
        longint x;
        longint y;
        for (int channel = 0; channel < 4; channel++) begin
            gained[channel] = (longint'(gain[channel]) * longint'(expect_amplitude(turn, channel))) >>> 16;
            if (gained[channel] > 24'hFF_FFFF)
                gained[channel] = 24'hFF_FFFF;
        end
        sum = gained[0] + gained[1] + gained[2] + gained[3];
        division_flag = 1'b0;
        polynomial_flag = 1'b0;
        x = polynomial(ratio((gained[0] + gained[3]) - (gained[1] + gained[2]), sum, division_flag),
                       x_coefficient, polynomial_flag);
        y = polynomial(ratio((gained[0] + gained[1]) - (gained[2] + gained[3]), sum, division_flag),
                       y_coefficient, polynomial_flag);
        return {20'(turn), 1'b0, division_flag, polynomial_flag, expect_lines[turn][240], 20'(x), 20'(y)};
    endfunction

    function automatic int signed_field(input logic [31:0] value);
        return int'(signed'(value));
    endfunction

    // Take the active polynomial sets and check the reference against the model
    task automatic check_position_reference();
        logic [31:0] data;
        int checked;
        for (int index = 0; index < 4; index++) begin
            read_register(ADDR_POLY_X + 14'(4 * index), data);
            base_x[index] = signed_field(data);
            read_register(ADDR_POLY_Y + 14'(4 * index), data);
            base_y[index] = signed_field(data);
        end
        checked = 0;
        for (int turn = 0; turn < turn_count; turn++) begin
            if (turn_settling(turn))
                continue;
            checked++;
            if (position_word(turn, active_gain, base_x, base_y) !== expect_lines[turn][263:200]) begin
                fail($sformatf("bench position reference gives %h for turn %0d, the model %h",
                               position_word(turn, active_gain, base_x, base_y), turn,
                               expect_lines[turn][263:200]));
                break;
            end
        end
        $display("collisions: position reference equals the model on %0d clear turns", checked);
    endtask

    // Apply a set and find the turn that took it
    task automatic apply_and_wait(input logic [31:0] bit_value, input logic [13:0] turn_register,
                                  output int taken);
        logic [31:0] old_value;
        logic [31:0] new_value;
        logic [31:0] data;
        old_value = 32'(last_delivered_turn + 1);
        write_register(ADDR_APPLY, bit_value);
        for (int tries = 0; tries < 400; tries++) begin
            read_register(ADDR_APPLY, data);
            if ((data & bit_value) == 0)
                break;
        end
        if ((data & bit_value) != 0)
            fail($sformatf("APPLY %h never taken", bit_value));
        read_register(ADDR_TURN, new_value);
        read_register(turn_register, data);
        taken = int'(data);
        if (taken < int'(old_value) || taken > int'(new_value))
            fail($sformatf("set applied after turn %0d was delivered was taken by turn %0d, next turn now %0d",
                           old_value - 1, taken, new_value));
    endtask

    // Polynomial sets against the turn boundary
    task automatic poly_boundary();
        logic [31:0] turn;
        read_register(ADDR_TURN, turn);
        skip_first[0] = int'(turn);
        skip_last[0] = MAX_TURNS;
        for (int set = 0; set < POLY_SETS; set++) begin
            for (int index = 0; index < 4; index++) begin
                test_x[set][index] = random_range(-131072, 131071);
                test_y[set][index] = random_range(-131072, 131071);
                write_register(ADDR_POLY_X + 14'(4 * index), 32'(test_x[set][index]));
                write_register(ADDR_POLY_Y + 14'(4 * index), 32'(test_y[set][index]));
            end
            apply_and_wait(32'h2, ADDR_POLY_TURN, poly_first[set]);
            #(3.0 * 64.0 * adc_period);
        end
        for (int index = 0; index < 4; index++) begin
            write_register(ADDR_POLY_X + 14'(4 * index), 32'(base_x[index]));
            write_register(ADDR_POLY_Y + 14'(4 * index), 32'(base_y[index]));
        end
        apply_and_wait(32'h2, ADDR_POLY_TURN, poly_first[POLY_SETS]);
        skip_last[0] = poly_first[POLY_SETS];
        $display("collisions: random polynomial sets first used by turns %0d %0d %0d, the case's set again by %0d",
                 poly_first[0], poly_first[1], poly_first[2], poly_first[3]);
        for (int set = 0; set < POLY_SETS; set++)
            if (poly_first[set + 1] <= poly_first[set])
                fail($sformatf("polynomial set %0d used by no turn", set));
    endtask

    // Check the polynomial window
    function automatic void check_poly_window();
        logic [63:0] expected;
        int checked;
        int set;
        checked = 0;
        for (int turn = skip_first[0]; turn <= skip_last[0] && turn < turn_count; turn++) begin
            if (!delivered_flag[turn])
                continue;
            set = -1;
            for (int index = 0; index < POLY_SETS; index++)
                if (turn >= poly_first[index] && turn < poly_first[index + 1])
                    set = index;
            if (turn_settling(turn))
                expected = expect_lines[turn][263:200];
            else if (set >= 0)
                expected = position_word(turn, active_gain, test_x[set], test_y[set]);
            else
                expected = position_word(turn, active_gain, base_x, base_y);
            checked++;
            if (turn_settling(turn) ? delivered_word[turn][63:43] !== expected[63:43]
                                    : delivered_word[turn] !== expected)
                fail($sformatf("turn %0d near the polynomial changes: %h, expected %h", turn, delivered_word[turn],
                               expected));
        end
        $display("collisions: %0d words around the polynomial changes checked", checked);
    endfunction

    // Apply the FIR set again
    task automatic fir_apply_same();
        logic [31:0] data;
        int taken;
        for (int tap = 0; tap < 24; tap++) begin
            read_register(ADDR_FIR_BEAM + 14'(4 * tap + (tap >= 12 ? 16 : 0)), data);
            write_register(ADDR_FIR_BEAM + 14'(4 * tap + (tap >= 12 ? 16 : 0)), data);
        end
        apply_and_wait(32'h1, ADDR_COEF_TURN, taken);
        $display("collisions: FIR set applied again, taken by turn %0d", taken);
    endtask

    // Gain writes against the turn boundary
    int gain_first = 0;
    int gain_last = -1;
    int test_gain [4] = '{65536, 65536, 65536, 65536};

    task automatic gain_boundary();
        logic [31:0] turn;
        read_register(ADDR_TURN, turn);
        gain_first = int'(turn);
        skip_first[1] = gain_first;
        skip_last[1] = MAX_TURNS;
        for (int channel = 0; channel < 4; channel++) begin
            test_gain[channel] = random_range(49152, 81920);
            write_register(ADDR_GAIN + 14'(4 * channel), 32'(test_gain[channel]));
            expect_register(ADDR_GAIN + 14'(4 * channel), 32'(test_gain[channel]), "GAIN right after a write");
        end
        #(4.0 * 64.0 * adc_period);
        for (int channel = 0; channel < 4; channel++)
            write_register(ADDR_GAIN + 14'(4 * channel), 32'd65536);
        read_register(ADDR_TURN, turn);
        gain_last = int'(turn) + 3;
        skip_last[1] = gain_last;
        $display("collisions: gains %0d %0d %0d %0d written and restored within turns %0d to %0d", test_gain[0],
                 test_gain[1], test_gain[2], test_gain[3], gain_first, gain_last);
    endtask

    // Check the turns around the gain writes
    // Each channel's history amplitude shows which gain its turn used, and x, y follow from those gains.
    task automatic check_gain_window();
        logic [31:0] data;
        logic [63:0] expected;
        longint scaled;
        int used [4];
        int changes [4];
        int first_new [4];
        bit written [4];
        for (int channel = 0; channel < 4; channel++) begin
            written[channel] = 1'b0;
            changes[channel] = 0;
            first_new[channel] = -1;
        end
        for (int turn = gain_first; turn <= gain_last && turn < turn_count; turn++) begin
            if (turn_settling(turn))
                continue;
            for (int channel = 0; channel < 4; channel++) begin
                read_register(ADDR_HIST_A + 14'(channel * 14'h800) + 14'(4 * (turn % 512)), data);
                scaled = (longint'(test_gain[channel]) * longint'(expect_amplitude(turn, channel))) >>> 16;
                if (scaled > 24'hFF_FFFF)
                    scaled = 24'hFF_FFFF;
                if (data[31:24] !== 8'(turn))
                    fail($sformatf("history %0d of turn %0d holds turn bits %h", channel, turn, data[31:24]));
                if (data[23:0] === 24'(scaled) && data[23:0] !== expect_amplitude(turn, channel)) begin
                    if (!written[channel]) begin
                        written[channel] = 1'b1;
                        changes[channel]++;
                        first_new[channel] = turn;
                    end
                end else if (data[23:0] === expect_amplitude(turn, channel)) begin
                    if (written[channel]) begin
                        written[channel] = 1'b0;
                        changes[channel]++;
                    end
                end else begin
                    fail($sformatf("history %0d of turn %0d: amplitude %0d, neither %0d at unity gain nor %0d",
                                   channel, turn, data[23:0], expect_amplitude(turn, channel), scaled));
                end
                used[channel] = written[channel] ? test_gain[channel] : 65536;
            end
            expected = position_word(turn, used, base_x, base_y);
            if (!delivered_flag[turn] || delivered_word[turn] !== expected)
                fail($sformatf("turn %0d with gains %0d %0d %0d %0d: %h, expected %h", turn, used[0], used[1], used[2],
                               used[3], delivered_word[turn], expected));
        end
        for (int channel = 0; channel < 4; channel++) begin
            if (changes[channel] != 2)
                fail($sformatf("gain %0d changed %0d times around the writes", channel, changes[channel]));
            if (channel > 0 && first_new[channel] < first_new[channel - 1])
                fail($sformatf("gain %0d taken at turn %0d, before gain %0d", channel, first_new[channel],
                               channel - 1));
        end
        $display("collisions: written gains first used by turns %0d %0d %0d %0d", first_new[0], first_new[1],
                 first_new[2], first_new[3]);
    endtask

    // Freeze the history with turns running
    task automatic history_freeze();
        logic [31:0] last;
        logic [31:0] again;
        logic [31:0] status;
        logic [31:0] data;
        int next;
        write_register(ADDR_CONTROL, control_value | CONTROL_HIST_FREEZE);
        wait_core(4);
        read_register(ADDR_HIST_LAST, last);
        read_register(ADDR_STATUS, status);
        if (last[31] !== 1'b1 || status[4] !== 1'b1)
            fail($sformatf("frozen history: HIST_LAST %h, STATUS %h", last, status));
        #(3.0 * 64.0 * adc_period);
        read_register(ADDR_HIST_LAST, again);
        if (again !== last)
            fail($sformatf("HIST_LAST moved from %h to %h while frozen", last, again));
        next = int'(last[19:0]) + 1;
        read_register(ADDR_HIST_X + 14'(4 * (next % 512)), data);
        if (data === {12'(next), expect_x(next)})
            fail($sformatf("history of turn %0d written while frozen", next));
        write_register(ADDR_CONTROL, control_value & ~CONTROL_HIST_FREEZE);
        #(2.0 * 64.0 * adc_period);
        read_register(ADDR_HIST_LAST, again);
        if (again[19:0] <= last[19:0])
            fail($sformatf("HIST_LAST %h did not move after the history was released", again));
        $display("collisions: history frozen at turn %0d while turns ran", last[19:0]);
    endtask

    // Table writes while adc runs (review R4)
    task automatic table_refusal();
        logic [31:0] data;
        int index;
        for (int count = 0; count < 8; count++) begin
            index = count == 0 ? 37 : random_range(0, 511);
            expect_write(ADDR_TABLE + 14'(4 * index), ~sine_words[index], 4'hF, SLVERR, "TABLE while adc runs");
            expect_register(ADDR_TABLE + 14'(4 * index), sine_words[index], "TABLE after a refused write");
        end
        read_register(ADDR_NCO_STEP, data);
        expect_write(ADDR_NCO_STEP, data ^ 32'h0055, 4'hF, SLVERR, "NCO_STEP while adc runs");
        expect_register(ADDR_NCO_STEP, data, "NCO_STEP after a refused write");
        $display("collisions: table and NCO_STEP writes refused with the adc domain running");
    endtask

    task automatic running_register_checks();
        logic [31:0] status;
        check_position_reference();
        wait (delivered >= 3 || !ring_busy);
        read_register(ADDR_STATUS, status);
        if (status[5] !== 1'b1)
            fail($sformatf("STATUS %h while the first turns settle", status));
        wait (delivered >= 10 || !ring_busy);
        table_refusal();
        same_register_collision();
        history_read_collision(8);
        poly_boundary();
        fir_apply_same();
        #(2.0 * 64.0 * adc_period);
        gain_boundary();
        #(8.0 * 64.0 * adc_period);
        history_freeze();
        $display("collisions: done by turn %0d", last_delivered_turn);
    endtask

    // Soft resets during AXI reads
    task automatic soft_resets_during_reads();
        logic [31:0] data;
        real pulse;
        int index;
        fork
            for (int count = 0; count < 24; count++) begin
                index = random_range(0, 511);
                read_register(ADDR_TABLE + 14'(4 * index), data);
                if (data !== sine_words[index])
                    fail($sformatf("TABLE %0d read during a soft reset: %h, loaded %h", index, data,
                                   sine_words[index]));
                expect_register(ADDR_ID, 32'h42504D01, "ID during a soft reset");
            end
            begin
                soft_reset_pulse(CONTROL_ADC_RESET, 4.0 * adc_period, pulse);
                soft_reset_pulse(CONTROL_LINK_RESET, 8.0 * core_period, pulse);
                soft_reset_pulse(CONTROL_ADC_RESET | CONTROL_LINK_RESET, 8.0 * core_period, pulse);
            end
        join
        $display("registers: reads during soft resets returned the right words");
    endtask

    // Table read beside a table write
    // A read of one table word, issued -3 to +3 axi cycles from a write of another, returns its own word
    // whichever request the register file takes first, also when both are taken in the same core cycle.
    task automatic table_read_collision();
        localparam int READ_INDEX = 40;
        localparam int WRITE_INDEX = 41;
        logic [31:0] read_word;
        logic [31:0] write_word;
        logic [31:0] data;
        logic [1:0] response;
        bit jitter;
        jitter = axi_jitter;
        axi_jitter = 1'b0;
        read_word = 32'h1357_9BDF;
        write_register(ADDR_TABLE + 14'(4 * READ_INDEX), read_word);
        for (int offset = -3; offset <= 3; offset++) begin
            write_word = 32'h2468_A000 + 32'(offset + 3);
            write_register(ADDR_TABLE + 14'(4 * WRITE_INDEX), ~write_word);
            fork
                begin
                    if (offset < 0)
                        repeat (-offset) @(posedge axi_clk);
                    write_register(ADDR_TABLE + 14'(4 * WRITE_INDEX), write_word);
                end
                begin
                    if (offset > 0)
                        repeat (offset) @(posedge axi_clk);
                    axi_read(ADDR_TABLE + 14'(4 * READ_INDEX), data, response);
                end
            join
            if (response !== OKAY || data !== read_word)
                fail($sformatf("TABLE %0d read %0d axi cycles from a write of TABLE %0d: %h (response %0d), expected %h",
                               READ_INDEX, offset, WRITE_INDEX, data, response, read_word));
            expect_register(ADDR_TABLE + 14'(4 * WRITE_INDEX), write_word, "TABLE written beside a read");
        end
        $display("collisions: TABLE %0d read -3 to +3 axi cycles from a write of TABLE %0d returned its own word",
                 READ_INDEX, WRITE_INDEX);
        axi_jitter = jitter;
    endtask

    task automatic test_registers();
        logic [31:0] status;
        start_chip();
        build_register_list();
        wait_core(20);
        check_reset_values("after reset");
        read_register(ADDR_STATUS, status);
        if (status[1:0] !== 2'b10)
            fail($sformatf("STATUS %h: expected adc_clk stopped and link_clk running", status));
        for (int low = 1; low < 4; low++)
            expect_register(ADDR_ID + 14'(low), 32'h42504D01, "ID with address bits 1:0 set");
        write_register(ADDR_PILOT_REF + 14'd2, 32'h0012_3456);
        expect_register(ADDR_PILOT_REF + 14'd3, 32'h0012_3456, "PILOT_REF written and read with bits 1:0 set");
        check_access();
        check_control();
        check_read_only();
        check_unmapped();
        check_apply_stopped();

        // Table writes in reset, kept through rst_n
        write_register(ADDR_CONTROL, CONTROL_ADC_RESET | CONTROL_CAL_ENABLE | CONTROL_HIST_FREEZE);
        write_register(ADDR_TABLE + 14'(4 * 37), 32'hA5A5_5A5A);
        expect_write(ADDR_TABLE + 14'(4 * 37), 32'h1234_5678, 4'b0110, OKAY, "TABLE with a partial strobe");
        expect_register(ADDR_TABLE + 14'(4 * 37), 32'hA534_565A, "TABLE after a partial strobe");
        table_read_collision();
        $display("registers: reset from a written state");
        chip_reset(214.0, 1'b0);
        wait_core(20);
        check_reset_values("after rst_n from a written state");
        expect_register(ADDR_TABLE + 14'(4 * 37), 32'hA534_565A, "TABLE after rst_n");

        // Collisions with turns running
        load_case("cal_off");
        setup_case(1'b1);
        compare_on = 1'b1;
        gapless = 1'b1;
        link_ready_mode = 0;
        axi_jitter = 1'b1;
        ring_busy = 1'b1;
        fork
            play_ring(1'b1);
            running_register_checks();
        join
        axi_jitter = 1'b0;
        finish_play(1'b1);
        check_poly_window();
        write_register(ADDR_CONTROL, control_value | CONTROL_HIST_FREEZE);
        check_gain_window();
        write_register(ADDR_CONTROL, control_value & ~CONTROL_HIST_FREEZE);
        check_history(24, turn_count - 1);
        soft_resets_during_reads();
    endtask

    //--------------------------------------------------------------------------------------------
    // Link
    //--------------------------------------------------------------------------------------------

    // Turns whose word exists by a moment
    // A word reaches the link at most 170 core cycles after its closing sample, so count those turns.
    function automatic int produced_by(input real moment);
        int count;
        count = 0;
        for (int turn = 0; turn < turn_count; turn++)
            if (edge_time[ring_close(turn)] >= 0.0 && edge_time[ring_close(turn)] + 171.0 * core_period < moment)
                count = turn + 1;
        return count;
    endfunction

    task automatic stop_link_begin();
        link_stop_high = random_next() % 2 == 1;
        link_stop_request = 1'b1;
        wait (link_stopped);
        link_stops++;
    endtask

    // Link resets against offered words
    task automatic offered_word_resets();
        int seen;
        int old_count;
        real moment;
        real pulse;
        wait (delivered >= 10 || !ring_busy);
        for (int count = 0; count < 4 && ring_busy; count++) begin
            link_ready_force_low = 1'b1;
            wait (link_pending || !ring_busy);
            #(random_real(0.0, 3.0) * link_period);
            old_count = withdrawn;
            moment = $realtime;
            soft_reset_pulse(CONTROL_LINK_RESET, 8.0 * core_period, pulse);
            link_floor = produced_by(moment);
            link_ready_force_low = 1'b0;
            if (withdrawn == old_count)
                fail("a link reset left the offered word in place");
            #(2.0 * 64.0 * adc_period);
        end
        for (int count = 0; count < 4 && ring_busy; count++) begin
            seen = delivered;
            wait (delivered != seen || !ring_busy);
            moment = $realtime;
            soft_reset_pulse(CONTROL_LINK_RESET, 8.0 * core_period, pulse);
            link_floor = produced_by(moment);
            #(2.0 * 64.0 * adc_period);
        end
        $display("link: resets with a word offered and right after a delivery, %0d words withdrawn", withdrawn);

        // Backpressure for the rest of the case
        link_ready_mode = 2;
    endtask

    // Link resets written as link_clk restarts
    // The halt request follows the write's acceptance by two core_clk cycles, and the link side withdraws the
    // offer on its third edge after the request, so the words taken on the restart edges before then are
    // delivered.
    task automatic restart_link_resets(input int points);
        logic [31:0] status;
        real offset;
        real accept_time;
        real restart_time;
        real first_edge;
        int old_delivered;
        int allowed;
        int tries;
        string level;
        wait (delivered >= 10 || !ring_busy);
        for (int point = 0; point < points && ring_busy; point++) begin
            offset = 1.0 + 1.3 * real'(point) / real'(points - 1);

            // Hold a word on offer and stop link_clk high or low
            link_ready_force_low = 1'b1;
            wait (link_pending || !ring_busy);
            link_stop_high = point % 2 == 1;
            link_stop_request = 1'b1;
            wait (link_stopped);
            link_stops++;
            #(random_real(300.0, 2500.0));
            read_register(ADDR_STATUS, status);
            if (status[1] !== 1'b0)
                fail($sformatf("STATUS %h with link_clk stopped for over 300 ns", status));

            // Raise link_ready, write LINK_RESET and restart link_clk just after the write is accepted
            link_ready_force_low = 1'b0;
            link_ready = 1'b1;
            link_withdraw_ok = 1'b1;
            old_delivered = delivered;
            fork
                write_register(ADDR_CONTROL, control_value | CONTROL_LINK_RESET);
                begin
                    wait (s_axi_awvalid === 1'b1);
                    if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1 || s_axi_wvalid !== 1'b1)
                        fail("bench: LINK_RESET write not accepted on the first axi_clk edge");
                    accept_time = write_issue_time - AXI_INPUT_DELAY + axi_period;
                    restart_time = accept_time + offset - (link_stop_high ? link_period / 2.0 : 0.0);
                    wait_until(restart_time);
                    link_stop_request = 1'b0;
                    @(posedge link_clk);
                    first_edge = $realtime;
                end
            join
            if (first_edge - accept_time < 0.99 || first_edge - accept_time > 2.31)
                fail($sformatf("bench: link_clk restarted %0.3f ns after the write was accepted",
                               first_edge - accept_time));

            // Wait for the link domain to show the reset
            tries = 0;
            do begin
                read_register(ADDR_STATUS, status);
                tries++;
            end while (status[3] !== 1'b1 && tries < 20);
            if (status[3] !== 1'b1)
                fail($sformatf("STATUS %h: link domain not shown in reset after the restart", status));

            // Count the words taken before the halt, then every word not delivered
            allowed = 3;
            for (real moment = first_edge; moment <= accept_time + 2.0 * core_period; moment += link_period)
                allowed++;
            if (delivered - old_delivered > allowed)
                fail($sformatf("%0d words delivered after the restart, at most %0d before the halt", delivered
                               - old_delivered, allowed));
            link_floor = produced_by(write_issue_time);
            level = "low";
            if (link_stop_high)
                level = "high";
            $display("link: link_clk restarted from %s %0.2f ns after LINK_RESET was accepted, %0d words delivered",
                     level, first_edge - accept_time, delivered - old_delivered);

            // Release the reset
            write_register(ADDR_CONTROL, control_value & ~CONTROL_LINK_RESET);
            #(6.0 * link_period);
            link_withdraw_ok = 1'b0;
        end
        link_ready_force_low = 1'b0;
    endtask

    // Link reset requested while the last halt is still reported
    // The link side drops its halt report on the third link_clk edge after the release, so link_clk is stopped
    // on the second. A LINK_RESET set and cleared during that stop must then wait in the core and run once the
    // report drops after the restart. link_ready is held low, so the queued words are flushed, not taken.
    task automatic kept_link_reset();
        logic [31:0] status;
        logic [31:0] dropped;
        real accept_time;
        real release_time;
        real stop_time;
        real set_issue;
        real pulse;
        int edges;
        int tries;
        int old_delivered;
        int old_withdrawn;
        bit withdrawn_in_time;
        wait (delivered >= 10 || !ring_busy);
        if (!ring_busy)
            fail("bench: turns ended before the kept link reset");

        // Pulse LINK_RESET with turns and link_clk running
        link_withdraw_ok = 1'b1;
        write_register(ADDR_CONTROL, control_value | CONTROL_LINK_RESET);
        tries = 0;
        do begin
            read_register(ADDR_STATUS, status);
            tries++;
        end while (status[3] !== 1'b1 && tries < 20);
        if (status[3] !== 1'b1)
            fail($sformatf("STATUS %h: link domain not shown in reset with LINK_RESET set", status));

        // Clear it and stop link_clk on the second edge after the release
        // The release follows the accepted write by two core_clk cycles. An edge in the same time step would
        // leave the count of edges that saw it undefined, so it is reported as a bench fault.
        fork
            write_register(ADDR_CONTROL, control_value & ~CONTROL_LINK_RESET);
            begin
                wait (s_axi_awvalid === 1'b1);
                if (s_axi_awready !== 1'b1 || s_axi_wready !== 1'b1 || s_axi_wvalid !== 1'b1)
                    fail("bench: LINK_RESET clear not accepted on the first axi_clk edge");
                accept_time = write_issue_time - AXI_INPUT_DELAY + axi_period;
                release_time = accept_time + 2.0 * core_period;
                edges = 0;
                while (edges < 2) begin
                    @(posedge link_clk);
                    if ($realtime > release_time - 0.5 && $realtime < release_time + 0.5)
                        fail("bench: a link_clk edge meets the release of LINK_RESET");
                    if ($realtime > release_time)
                        edges++;
                end
                stop_link_begin();
                stop_time = $realtime;
                link_ready_force_low = 1'b1;
                link_ready = 1'b0;
            end
        join
        $display("link: link_clk stopped %0.2f ns after LINK_RESET was released, on the second edge",
                 link_edge_time - release_time);

        // Set and clear LINK_RESET during the stop
        wait_core(8);
        read_register(ADDR_STATUS, status);
        if (status[3] !== 1'b0)
            fail($sformatf("STATUS %h: link domain still shown in reset two link_clk edges after the release", status));
        write_register(ADDR_CONTROL, control_value | CONTROL_LINK_RESET);
        set_issue = write_issue_time;
        wait_core(10);
        write_register(ADDR_CONTROL, control_value & ~CONTROL_LINK_RESET);
        pulse = write_issue_time - set_issue;
        if (pulse < 8.0 * core_period)
            fail($sformatf("bench: LINK_RESET held %0.1f ns during the stop, under eight core_clk cycles", pulse));

        // Queue a word behind the stopped link side
        while (produced_by($realtime) <= produced_by(stop_time) && ring_busy)
            wait_core(8);
        wait_core(16);
        read_register(ADDR_STATUS, status);
        if (status[3] !== 1'b0 || link_valid !== 1'b0)
            fail($sformatf("STATUS %h, link_valid %b: link reset acted with link_clk stopped", status, link_valid));
        read_register(ADDR_LINK_DROPPED, dropped);
        $display("link: LINK_RESET set and cleared during the stop, LINK_DROPPED %0d", dropped);

        // Restart, and stop again on the edge after the withdrawal
        // The kept reset holds the link domain for only a few core_clk cycles, which STATUS reads can miss. A
        // stop on the edge that raises the halt report keeps the domain in reset until the next restart.
        old_delivered = delivered;
        old_withdrawn = withdrawn;
        withdrawn_in_time = 1'b0;
        link_stop_request = 1'b0;
        wait (!link_stopped);
        fork
            begin
                wait (link_valid === 1'b1);
                wait (link_valid === 1'b0);
                @(posedge link_clk);
                withdrawn_in_time = 1'b1;
            end
            #(40.0 * link_period);
        join_any
        disable fork;
        if (!withdrawn_in_time)
            fail("the link reset set during the stop did not withdraw the offer after the restart");
        stop_link_begin();
        wait_core(16);
        read_register(ADDR_STATUS, status);
        if (status[3] !== 1'b1)
            fail($sformatf("STATUS %h: the link reset set during the stop did not run after the restart", status));
        expect_register(ADDR_CONTROL, control_value, "CONTROL after the link reset set during the stop");
        read_register(ADDR_LINK_DROPPED, dropped);
        $display("link: STATUS %h with link_clk stopped again after the withdrawal, LINK_DROPPED %0d", status,
                 dropped);

        // Restart and leave the reset
        link_stop_request = 1'b0;
        wait (!link_stopped);
        link_floor = produced_by($realtime);
        tries = 0;
        do begin
            read_register(ADDR_STATUS, status);
            tries++;
        end while (status[3] !== 1'b0 && tries < 20);
        if (status[3] !== 1'b0)
            fail($sformatf("STATUS %h: link domain still shown in reset after link_clk restarted", status));
        if (delivered != old_delivered || withdrawn == old_withdrawn)
            fail($sformatf("%0d words taken and %0d withdrawn with link_ready low after the restart",
                           delivered - old_delivered, withdrawn - old_withdrawn));
        link_ready_force_low = 1'b0;
        #(6.0 * link_period);
        link_withdraw_ok = 1'b0;
    endtask

    task automatic test_link();
        logic [31:0] status;
        logic [31:0] produced;
        logic [31:0] dropped;
        logic [63:0] offered_word;
        int queued;
        int old_delivered;
        int tries;

        // rst_n released with link_clk stopped (review R2)
        // Start with every clock running, so the reset under test meets a link domain that has been reset once.
        start_chip();
        stop_link_begin();
        chip_reset(214.0, 1'b0);
        wait_core(20);
        read_register(ADDR_STATUS, status);
        if (status[1] !== 1'b0 || status[3] !== 1'b1)
            fail($sformatf("STATUS %h: expected link_clk stopped and the link domain in reset", status));
        load_case("workload");
        setup_case(1'b1);
        compare_on = 1'b1;
        gapless = 1'b0;
        link_ready_mode = 1;
        ring_stop_at = 64 * 110;
        play_ring(1'b1);
        ring_stop_at = MAX_RING;
        wait_core(400);
        read_register(ADDR_TURN, produced);
        read_register(ADDR_LINK_DROPPED, dropped);
        $display("link: %0d turns produced with link_clk stopped since rst_n, LINK_DROPPED %0d", produced, dropped);
        if (produced < 100 || dropped != produced || delivered != 0)
            fail($sformatf("link_clk stopped through rst_n: TURN %0d, LINK_DROPPED %0d, delivered %0d", produced,
                           dropped, delivered));
        link_floor = int'(produced);
        link_stop_request = 1'b0;
        wait (!link_stopped);
        #(2000.0);
        expect_register(ADDR_LINK_DROPPED, dropped, "LINK_DROPPED after link_clk restarted");
        if (delivered != 0)
            fail("a dropped word was delivered after link_clk restarted");

        // Link reset with the FIFO full (review R2)
        chip_reset(214.0, 1'b1);
        setup_case(1'b0);
        ring_stop_at = 64 * 44;
        ring_busy = 1'b1;
        fork
            play_ring(1'b1);
            begin
                wait (delivered >= 20 || !ring_busy);
                link_ready_force_low = 1'b1;
                wait (link_pending || !ring_busy);
                stop_link_begin();
                link_ready_force_low = 1'b0;
            end
        join
        ring_stop_at = MAX_RING;
        wait_core(400);
        read_register(ADDR_TURN, produced);
        read_register(ADDR_LINK_DROPPED, dropped);
        queued = int'(produced) - int'(dropped) - delivered;
        $display("link: %0d turns, %0d delivered, %0d dropped, %0d queued with link_clk stopped", produced,
                 delivered, dropped, queued);
        if (queued < 8 || queued > 9 || dropped == 0)
            fail($sformatf("%0d words queued and %0d dropped with link_clk stopped, the FIFO holds 8", queued,
                           dropped));

        // The reset waits for the restart, and the word on offer stays
        link_withdraw_ok = 1'b1;
        old_delivered = delivered;
        offered_word = link_word;
        write_register(ADDR_CONTROL, control_value | CONTROL_LINK_RESET);
        wait_core(16);
        read_register(ADDR_STATUS, status);
        if (status[3] !== 1'b0)
            fail($sformatf("STATUS %h: link domain shown in reset before link_clk restarted", status));
        if (link_valid !== 1'b1 || link_word !== offered_word)
            fail($sformatf("offer of %h changed with link_clk stopped (link_valid %b, link_word %h)", offered_word,
                           link_valid, link_word));
        expect_register(ADDR_LINK_DROPPED, dropped, "LINK_DROPPED before link_clk restarted");

        // Restart, then the halt and the flush
        link_stop_request = 1'b0;
        wait (!link_stopped);
        tries = 0;
        do begin
            read_register(ADDR_STATUS, status);
            tries++;
        end while (status[3] !== 1'b1 && tries < 20);
        if (status[3] !== 1'b1)
            fail($sformatf("STATUS %h: link domain not shown in reset after link_clk restarted", status));
        wait_core(16);
        read_register(ADDR_LINK_DROPPED, dropped);
        $display("link: link reset done after the restart, %0d words delivered on the first edges, LINK_DROPPED %0d",
                 delivered - old_delivered, dropped);
        if (delivered - old_delivered > 3)
            fail($sformatf("%0d words delivered after the restart, at most the first three edges' words", delivered
                           - old_delivered));
        if (int'(dropped) + delivered != int'(produced))
            fail($sformatf("link reset with the FIFO full: LINK_DROPPED %0d + delivered %0d, produced %0d", dropped,
                           delivered, produced));
        link_floor = int'(produced);
        old_delivered = delivered;
        write_register(ADDR_CONTROL, control_value & ~CONTROL_LINK_RESET);
        wait_core(16);
        expect_register(ADDR_LINK_DROPPED, dropped, "LINK_DROPPED after the link reset cleared");
        #(2000.0);
        link_withdraw_ok = 1'b0;
        if (delivered != old_delivered)
            fail("a flushed word was delivered after the link reset");

        // Link resets written as link_clk restarts
        chip_reset(214.0, 1'b1);
        setup_case(1'b0);
        compare_on = 1'b1;
        gapless = 1'b0;
        link_ready_mode = 0;
        ring_stop_at = 64 * 80;
        ring_busy = 1'b1;
        fork
            play_ring(1'b1);
            begin
                restart_link_resets(14);
                kept_link_reset();
            end
        join
        ring_stop_at = MAX_RING;
        finish_play(1'b0);

        // Resets against offered words, with backpressure
        chip_reset(214.0, 1'b1);
        setup_case(1'b0);
        compare_on = 1'b1;
        gapless = 1'b0;
        link_ready_mode = 1;
        ring_busy = 1'b1;
        fork
            play_ring(1'b1);
            offered_word_resets();
        join
        finish_play(1'b1);

        // rst_n in test mode with link_clk stopped
        test_mode_reset();
    endtask

    // rst_n with test_mode set
    // With test_mode at 1 every domain reset follows rst_n directly, so a reset released while link_clk is
    // stopped lets the link side out of reset before its first edge. The FIFO's write pointer is left at 8,
    // with Gray bit 2 set, so a synchronizer stage that kept it would show seven words that do not exist.
    task automatic test_mode_reset();
        logic [31:0] status;
        int old_offers;
        chip_reset(214.0, 1'b1);
        setup_case(1'b0);
        compare_on = 1'b1;
        gapless = 1'b1;
        link_ready_mode = 0;
        ring_stop_at = 64 * 9 + 24;
        play_ring(1'b1);
        ring_stop_at = MAX_RING;
        drain_link(8, 400.0 * core_period);
        if (delivered != 8)
            fail($sformatf("%0d words delivered before the test mode reset, 8 expected", delivered));

        // Stop link_clk, then pulse rst_n in test mode between core_clk edges
        stop_link_begin();
        @(negedge core_clk);
        test_mode = 1'b1;
        @(negedge core_clk);
        rst_n = 1'b0;
        link_epoch();
        link_pending = 1'b0;
        repeat (17) @(negedge core_clk);
        rst_n = 1'b1;
        $display("link: rst_n pulsed with test_mode set and link_clk stopped");

        // Check the domains out of reset with their clocks stopped, and the soft reset bits gated off
        wait_core(8);
        read_register(ADDR_STATUS, status);
        if (status[3:2] !== 2'b00)
            fail($sformatf("STATUS %h in test mode after rst_n: a domain reset does not follow rst_n", status));
        write_register(ADDR_CONTROL, CONTROL_ADC_RESET | CONTROL_LINK_RESET);
        wait_core(8);
        read_register(ADDR_STATUS, status);
        if (status[3:2] !== 2'b00)
            fail($sformatf("STATUS %h: a soft reset bit acts in test mode", status));
        expect_write(ADDR_TABLE + 14'(4 * 37), 32'h0, 4'hF, SLVERR, "TABLE in test mode with ADC_RESET set");
        write_register(ADDR_CONTROL, 32'd0);
        wait_core(40);

        // Restart link_clk and require silence, since no turn has been produced
        old_offers = offers;
        link_stop_request = 1'b0;
        wait (!link_stopped);
        #(40.0 * link_period);
        if (offers != old_offers || link_valid !== 1'b0)
            fail($sformatf("%0d words offered after rst_n in test mode, before any turn", offers - old_offers));
        $display("link: no word offered in %0d link cycles after the test mode reset", 40);

        // Leave test mode through a chip reset
        @(negedge core_clk);
        test_mode = 1'b0;
        chip_reset(214.0, 1'b1);
    endtask

    //--------------------------------------------------------------------------------------------
    // Arithmetic limits
    //--------------------------------------------------------------------------------------------

    task automatic test_limits();
        start_chip();
        run_case("limits", 1'b1, 1'b0);
        check_history(turn_count, turn_count - 1);
    endtask

    //--------------------------------------------------------------------------------------------
    // Turn numbers past 2048
    //--------------------------------------------------------------------------------------------

    localparam int LONG_PASSES = 15;
    localparam int LONG_SETS = 64;
    localparam int LONG_SET_TURNS = 40;

    int long_turns = 0;
    int long_sets = 0;
    int long_first [LONG_SETS];
    int long_x [LONG_SETS][4];
    int long_y [LONG_SETS][4];
    int long_fir_turn = -1;

    // Model turn of a replayed turn
    // After the first pass, ring turn j of a pass is model turn j - 1, once the window lies in that pass.
    function automatic int long_model_turn(input int turn);
        int model;
        if (turn < long_turns - 1)
            return turn;
        model = (turn + 1) % long_turns - 1;
        return model < first_clear_turn ? -1 : model;
    endfunction

    // Apply a random polynomial set every 40 turns, and the FIR set once past turn 2048
    task automatic long_poly_sets();
        int next;
        long_sets = 0;
        long_fir_turn = -1;
        next = long_turns;
        while (ring_busy) begin
            wait (last_delivered_turn >= next || !ring_busy);
            if (!ring_busy)
                break;
            if (long_fir_turn < 0 && last_delivered_turn >= 2060)
                apply_and_wait(32'h1, ADDR_COEF_TURN, long_fir_turn);
            if (long_sets < LONG_SETS) begin
                for (int index = 0; index < 4; index++) begin
                    long_x[long_sets][index] = random_range(-131072, 131071);
                    long_y[long_sets][index] = random_range(-131072, 131071);
                    write_register(ADDR_POLY_X + 14'(4 * index), 32'(long_x[long_sets][index]));
                    write_register(ADDR_POLY_Y + 14'(4 * index), 32'(long_y[long_sets][index]));
                end
                apply_and_wait(32'h2, ADDR_POLY_TURN, long_first[long_sets]);
                long_sets++;
            end
            next += LONG_SET_TURNS;
        end
    endtask

    // Check every word against the model turn of its ring turn and the set in use
    function automatic void check_long_words(input int produced);
        logic [63:0] expected;
        int model;
        int set;
        int compared;
        compared = 0;
        for (int turn = 0; turn < produced; turn++) begin
            if (!delivered_flag[turn]) begin
                fail($sformatf("turn %0d never delivered", turn));
                continue;
            end
            model = long_model_turn(turn);
            set = -1;
            for (int index = 0; index < long_sets; index++)
                if (turn >= long_first[index])
                    set = index;
            if (model < 0) begin
                if (delivered_word[turn][63:43] !== {20'(turn), 1'b0})
                    fail($sformatf("turn %0d of a later pass: word %h", turn, delivered_word[turn]));
                continue;
            end
            if (set < 0 && turn == model) begin
                if (!word_matches(delivered_word[turn], turn))
                    fail($sformatf("turn %0d: link word %h, model %h", turn, delivered_word[turn],
                                   expect_lines[turn][263:200]));
                continue;
            end
            if (set < 0)
                expected = position_word(model, active_gain, base_x, base_y);
            else
                expected = position_word(model, active_gain, long_x[set], long_y[set]);
            expected[63:44] = 20'(turn);
            compared++;
            if (delivered_word[turn] !== expected)
                fail($sformatf("turn %0d (model turn %0d, set %0d): link word %h, expected %h", turn, model, set,
                               delivered_word[turn], expected));
        end
        $display("long: %0d turns checked, %0d of them against %0d polynomial sets after the first pass", produced,
                 compared, long_sets);
    endfunction

    // Compare the newest history records with the delivered words
    task automatic check_long_history(input int records, input int last_turn);
        logic [31:0] data;
        logic [31:0] expected;
        logic [63:0] word;
        int model;
        write_register(ADDR_CONTROL, control_value | CONTROL_HIST_FREEZE);
        wait_core(4);
        expect_register(ADDR_HIST_LAST, 32'h8000_0000 | 32'(last_turn), "HIST_LAST after the last turn");
        for (int turn = last_turn - records + 1; turn <= last_turn; turn++) begin
            model = long_model_turn(turn);
            word = delivered_word[turn];
            for (int memory = 0; memory < 6; memory++) begin
                if (memory < 4 && model < 0)
                    continue;
                read_register(ADDR_HIST_A + 14'(memory * 14'h800) + 14'(4 * (turn % 512)), data);
                if (memory < 4)
                    expected = {8'(turn), expect_amplitude(model, memory)};
                else if (memory == 4)
                    expected = {12'(turn), word[39:20]};
                else
                    expected = {word[43:40], 8'(turn), word[19:0]};
                if (data !== expected)
                    fail($sformatf("history %0d of turn %0d reads %h, expected %h", memory, turn, data, expected));
            end
        end
        write_register(ADDR_CONTROL, control_value & ~CONTROL_HIST_FREEZE);
        $display("long: history of turns %0d to %0d compared", last_turn - records + 1, last_turn);
    endtask

    task automatic test_long();
        int produced;
        start_chip();
        load_case("cal_off");
        setup_case(1'b1);
        check_position_reference();
        long_turns = ring_count / 64;
        ring_loop = long_turns * 64;
        ring_passes = LONG_PASSES;
        ring_stop_at = ring_end();
        produced = long_turns - 1 + (LONG_PASSES - 1) * long_turns;
        $display("long: ring of case cal_off played %0d times, %0d turns", LONG_PASSES, produced);
        compare_on = 1'b0;
        gapless = 1'b1;
        latency_on = 1'b0;
        link_ready_mode = 1;
        ring_busy = 1'b1;
        fork
            play_ring(1'b0);
            long_poly_sets();
        join
        ring_loop = 0;
        ring_passes = 1;
        ring_stop_at = MAX_RING;
        drain_link(produced, 4000.0 * core_period);
        check_counters(produced, expected_gaps, 1'b1);
        check_long_words(produced);
        check_long_history(16, produced - 1);
        $display("long: FIR set taken by turn %0d, last polynomial set by turn %0d", long_fir_turn,
                 long_first[long_sets - 1]);
        if (long_fir_turn < 2048)
            fail($sformatf("FIR set taken by turn %0d, not past turn 2048", long_fir_turn));
    endtask

    //--------------------------------------------------------------------------------------------
    // Calibration
    //--------------------------------------------------------------------------------------------

    task automatic expect_unity_gains(input string when);
        for (int channel = 0; channel < 4; channel++)
            expect_register(ADDR_GAIN + 14'(4 * channel), 32'd65536, when);
    endtask

    // Calibration settings written against the update
    // With the reference at four times the pilot amplitude, every update raises each gain by about 2.7%. The
    // writes below change only how many updates a repetition makes and the reference or shift of its last one,
    // and each such outcome leaves four gains that order alike against those of any other outcome. A channel
    // left out of an update breaks that order, and an update made without bit 40, or bit 40 without an update,
    // puts the gains out of order with the count of turns with bit 40.
    localparam int CAL_SWEEP_POINTS = 24;
    localparam int CAL_SWEEP_REFERENCE = 600000;
    localparam int CAL_SWEEP_SHIFT = 8;
    localparam int CAL_GAIN_TOLERANCE = 16;

    int cal_sweep_updates [CAL_SWEEP_POINTS];
    int cal_sweep_gain [CAL_SWEEP_POINTS][4];

    // Compare a repetition with every earlier one
    int cal_sweep_wrong = 0;

    function automatic void compare_cal_point(input int point);
        int order [4];
        int difference;
        string message;
        for (int other = 0; other < point; other++) begin
            for (int channel = 0; channel < 4; channel++) begin
                difference = cal_sweep_gain[point][channel] - cal_sweep_gain[other][channel];
                order[channel] = difference > CAL_GAIN_TOLERANCE ? 1 : difference < -CAL_GAIN_TOLERANCE ? -1 : 0;
            end
            message = "";
            if (order[1] != order[0] || order[2] != order[0] || order[3] != order[0])
                message = "order differently by channel, so an update reached only some channels";
            else if (cal_sweep_updates[point] != cal_sweep_updates[other]
                     && order[0] != (cal_sweep_updates[point] > cal_sweep_updates[other] ? 1 : -1))
                message = "do not follow the turns with bit 40";
            if (message != "") begin
                cal_sweep_wrong++;
                if (cal_sweep_wrong <= 4)
                    fail($sformatf("repetition %0d (%0d turns with bit 40, gains %0d %0d %0d %0d) and %0d %s %s",
                                   point, cal_sweep_updates[point], cal_sweep_gain[point][0],
                                   cal_sweep_gain[point][1], cal_sweep_gain[point][2], cal_sweep_gain[point][3],
                                   other, $sformatf("(%0d, gains %0d %0d %0d %0d)", cal_sweep_updates[other],
                                                    cal_sweep_gain[other][0], cal_sweep_gain[other][1],
                                                    cal_sweep_gain[other][2], cal_sweep_gain[other][3]),
                                   message));
            end
        end
    endfunction

    // Wait for the next word offered
    task automatic wait_offer();
        int seen;
        seen = offers;
        wait (offers != seen || !ring_busy);
    endtask

    task automatic cal_enable_sweep();
        logic [31:0] data;
        int set_delay;
        int clear_delay;
        int setting;
        int first_turn;
        int tries;
        string change;
        wait (delivered >= 10);
        first_turn = last_delivered_turn + 1;
        for (int point = 0; point < CAL_SWEEP_POINTS; point++) begin
            set_delay = (37 * point) % 67;
            clear_delay = 3 * point;
            setting = point % 3;

            // Restore unity gains and the reference and shift
            for (int channel = 0; channel < 4; channel++)
                write_register(ADDR_GAIN + 14'(4 * channel), 32'd65536);
            write_register(ADDR_PILOT_REF, 32'(CAL_SWEEP_REFERENCE));
            write_register(ADDR_CAL_SHIFT, 32'(CAL_SWEEP_SHIFT));

            // Set CAL_ENABLE, then change a setting and clear CAL_ENABLE at one phase of the next two turns
            wait_offer();
            wait_core(set_delay);
            write_register(ADDR_CONTROL, CONTROL_CAL_ENABLE);
            fork
                begin
                    wait_offer();
                    wait_core(clear_delay);
                    if (setting == 1)
                        write_register(ADDR_PILOT_REF, 32'(CAL_SWEEP_REFERENCE - 100000));
                    else if (setting == 2)
                        write_register(ADDR_CAL_SHIFT, 32'(CAL_SWEEP_SHIFT - 1));
                end
                begin
                    wait_offer();
                    wait_offer();
                    wait_core(clear_delay);
                    write_register(ADDR_CONTROL, 32'd0);
                end
            join

            // Wait for a word without bit 40, so every update of the repetition is done
            tries = 0;
            do begin
                wait_offer();
                tries++;
            end while (delivered_word[last_delivered_turn][40] !== 1'b0 && tries < 4);
            if (delivered_word[last_delivered_turn][40] !== 1'b0)
                fail($sformatf("turn %0d still has bit 40 set after CAL_ENABLE was cleared", last_delivered_turn));

            // Count the turns with bit 40 and read the gains
            cal_sweep_updates[point] = 0;
            for (int turn = first_turn; turn <= last_delivered_turn; turn++)
                if (delivered_word[turn][40] === 1'b1)
                    cal_sweep_updates[point]++;
            first_turn = last_delivered_turn + 1;
            for (int channel = 0; channel < 4; channel++) begin
                read_register(ADDR_GAIN + 14'(4 * channel), data);
                cal_sweep_gain[point][channel] = int'(data);
            end
            change = setting == 1 ? "PILOT_REF" : setting == 2 ? "CAL_SHIFT" : "nothing";
            $display("calibration: repetition %0d, set %0d and clear %0d cycles after a word, %s changed, %0d %s",
                     point, set_delay, clear_delay, change, cal_sweep_updates[point],
                     $sformatf("turns with bit 40, gains %0d %0d %0d %0d", cal_sweep_gain[point][0],
                               cal_sweep_gain[point][1], cal_sweep_gain[point][2], cal_sweep_gain[point][3]));
            compare_cal_point(point);
            if (!ring_busy) begin
                fail($sformatf("ring ended after %0d repetitions", point + 1));
                break;
            end
        end
        if (cal_sweep_wrong > 4)
            fail($sformatf("%0d pairs of repetitions disagree", cal_sweep_wrong));
    endtask

    task automatic test_calibration();
        logic [31:0] data;
        int last;
        start_chip();

        // Unity gains, calibration off (review R5)
        expect_unity_gains("GAIN after reset");
        run_case("cal_off", 1'b1, 1'b1);
        expect_unity_gains("GAIN after a run with calibration off");

        // Calibration loop (review R6)
        chip_reset(214.0, 1'b0);
        wait_core(8);
        expect_unity_gains("GAIN after rst_n");
        run_case("calibration", 1'b0, 1'b1);
        last = turn_count - 1;
        for (int channel = 0; channel < 4; channel++) begin
            read_register(ADDR_GAIN + 14'(4 * channel), data);
            $display("calibration: gain %0d ends at %0d, the last turn used %0d", channel, data,
                     expect_gain(last, channel));
            if (data > 32'(expect_gain(last, channel)) + 1 || data + 1 < 32'(expect_gain(last, channel)))
                fail($sformatf("gain %0d ends at %0d, more than one LSB from %0d", channel, data,
                               expect_gain(last, channel)));
        end

        // CAL_ENABLE, PILOT_REF and CAL_SHIFT written against the update
        // Play the first 40 turns of the case again and again, before its step on channel B.
        chip_reset(214.0, 1'b0);
        setup_case(1'b0);
        write_register(ADDR_CONTROL, 32'd0);
        compare_on = 1'b0;
        gapless = 1'b1;
        latency_on = 1'b0;
        link_ready_mode = 0;
        ring_loop = 40 * 64;
        ring_passes = 6;
        ring_stop_at = ring_end();
        ring_busy = 1'b1;
        fork
            play_ring(1'b0);
            begin
                cal_enable_sweep();
                ring_abort = 1'b1;
            end
        join
        ring_loop = 0;
        ring_passes = 1;
        ring_stop_at = MAX_RING;
    endtask


    initial begin
        real period;
        int unsigned seed;
        if ($value$plusargs("test=%s", test_name) == 0)
            test_name = "workload";
        seed = 1;
        void'($value$plusargs("seed=%d", seed));
        random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
        if (random_state == 0)
            random_state = 1;
        period = 13.333;
        void'($value$plusargs("period_ns=%f", period));

        // Scale every clock with the core period given
        core_period = period;
        adc_period = 13.888 * period / 13.333;
        link_period = 16.0 * period / 13.333;
        if (test_name == "throughput")
            core_period = period * 1.01;
        axi_period = 2.0 * core_period;
        $display("bench: test %s, seed %0d, periods core %0.3f axi %0.3f adc %0.3f link %0.3f ns", test_name,
                 seed, core_period, axi_period, adc_period, link_period);
        watchdog_ns = 4.0e6;
        if (!(test_name inside {"workload", "throughput", "stops", "resets", "registers", "link", "calibration",
                                "limits", "long"})) begin
            fail($sformatf("unknown test %s", test_name));
            finish_run();
        end
        clocks_on = 1'b1;
    end

    // Run each test from its own process
    initial begin
        wait (clocks_on);
        if (test_name == "workload") begin
            test_workload();
            finish_run();
        end
    end

    initial begin
        wait (clocks_on);
        if (test_name == "throughput") begin
            test_throughput();
            finish_run();
        end
    end

    initial begin
        wait (clocks_on);
        if (test_name == "stops") begin
            test_stops();
            finish_run();
        end
    end

    initial begin
        wait (clocks_on);
        if (test_name == "resets") begin
            test_resets();
            finish_run();
        end
    end

    initial begin
        wait (clocks_on);
        if (test_name == "registers") begin
            test_registers();
            finish_run();
        end
    end

    initial begin
        wait (clocks_on);
        if (test_name == "link") begin
            test_link();
            finish_run();
        end
    end

    initial begin
        wait (clocks_on);
        if (test_name == "calibration") begin
            test_calibration();
            finish_run();
        end
    end

    initial begin
        wait (clocks_on);
        if (test_name == "limits") begin
            test_limits();
            finish_run();
        end
    end

    initial begin
        wait (clocks_on);
        if (test_name == "long") begin
            test_long();
            finish_run();
        end
    end

    // Stop a run that hangs
    initial begin
        wait (clocks_on);
        #(watchdog_ns);
        fail($sformatf("watchdog: %s still running after %0.0f us", test_name, watchdog_ns / 1000.0));
        $display("BENCH FAIL");
        $finish;
    end

endmodule
