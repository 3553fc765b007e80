// Four-state reset test
`timescale 1ns/1ps
module four_state_tb;

    logic core_clk = 1'b0;
    logic axi_clk = 1'b0;
    logic adc_clk = 1'b0;
    logic link_clk = 1'b0;
    logic rst_n = 1'b1;

    logic [13:0] adc_data [4];
    logic        adc_turn = 1'b0;
    logic [65:0] raw_in = '0;
    logic [65:0] raw_out;
    logic [63:0] link_word;
    logic        link_valid;

    logic [13:0] awaddr = '0;
    logic        awvalid = 1'b0;
    logic        awready;
    logic [31:0] wdata = '0;
    logic        wvalid = 1'b0;
    logic        wready;
    logic [1:0]  bresp;
    logic        bvalid;
    logic [13:0] araddr = '0;
    logic        arvalid = 1'b0;
    logic        arready;
    logic [31:0] rdata;
    logic [1:0]  rresp;
    logic        rvalid;
    logic [7:0]  scan_out;

    int unknown_count = 0;
    int check_count = 0;
    int settled_words = 0;
    logic checking = 1'b0;
    logic scan_checking = 1'b0;

    always #6.6665 core_clk = ~core_clk;
    always #6.944 adc_clk = ~adc_clk;
    always #8.0 link_clk = ~link_clk;
    always @(posedge core_clk) axi_clk <= ~axi_clk;

    bpm dut (
        .core_clk     (core_clk),
        .axi_clk      (axi_clk),
        .adc_clk      (adc_clk),
        .link_clk     (link_clk),
        .rst_n        (rst_n),
        .adc_data_a   (adc_data[0]),
        .adc_data_b   (adc_data[1]),
        .adc_data_c   (adc_data[2]),
        .adc_data_d   (adc_data[3]),
        .adc_turn     (adc_turn),
        .raw_in       (raw_in),
        .raw_out      (raw_out),
        .link_word    (link_word),
        .link_valid   (link_valid),
        .link_ready   (1'b1),
        .s_axi_awaddr (awaddr),
        .s_axi_awvalid(awvalid),
        .s_axi_awready(awready),
        .s_axi_wdata  (wdata),
        .s_axi_wstrb  (4'hF),
        .s_axi_wvalid (wvalid),
        .s_axi_wready (wready),
        .s_axi_bresp  (bresp),
        .s_axi_bvalid (bvalid),
        .s_axi_bready (1'b1),
        .s_axi_araddr (araddr),
        .s_axi_arvalid(arvalid),
        .s_axi_arready(arready),
        .s_axi_rdata  (rdata),
        .s_axi_rresp  (rresp),
        .s_axi_rvalid (rvalid),
        .s_axi_rready (1'b1),
        .scan_en      (1'b0),
        .test_mode    (1'b0),
        .scan_in      (8'h00),
        .scan_out     (scan_out)
    );

    // Write one register over AXI
    task automatic axi_write(input logic [13:0] address, input logic [31:0] data);
        @(posedge axi_clk);
        awaddr <= address;
        awvalid <= 1'b1;
        wdata <= data;
        wvalid <= 1'b1;
        fork
            begin
                do @(posedge axi_clk); while (!awready);
                awvalid <= 1'b0;
            end
            begin
                do @(posedge axi_clk); while (!wready);
                wvalid <= 1'b0;
            end
        join
        do @(posedge axi_clk); while (!bvalid);
    endtask

    // Count unknown control outputs
    // scan_out is checked from the adc soft reset on. The chains end on datapath flops, and those of
    // the adc domain hold what the unloaded sine table gave them until that reset clears them.
    always @(posedge core_clk) begin
        if (checking) begin
            check_count = check_count + 1;
            // Reduce first: Icarus reports a bit-select of a wide vector inside $isunknown as unknown
            if ((^{link_valid, awready, wready, bvalid, bresp, arready, rvalid, rresp,
                   raw_out[65], scan_checking ? scan_out : 8'h00}) === 1'bx) begin
                unknown_count = unknown_count + 1;
                if (unknown_count <= 5)
                    $display("four-state: unknown control output at %0t", $time);
            end
        end
    end

    // Check words after the first settled turn
    always @(posedge link_clk) begin
        if (checking && link_valid === 1'b1) begin
            if (settled_words > 0 || link_word[43] === 1'b0) begin
                settled_words = settled_words + 1;
                if ((^link_word) === 1'bx) begin
                    unknown_count = unknown_count + 1;
                    $display("four-state: unknown link word bits at %0t: %h", $time, link_word);
                end
            end
        end
    end

    // Beam at harmonic 9 and pilot at 9.5
    int sample_index = 0;
    always @(posedge adc_clk) begin
        real phase;
        phase = 2.0 * 3.14159265358979 * sample_index / 64.0;
        for (int channel = 0; channel < 4; channel++)
            adc_data[channel] <= #1 14'($rtoi(3000.0 * (1.0 + 0.05 * channel) * $cos(9.0 * phase)
                                            + 800.0 * $cos(9.5 * phase)));
        adc_turn <= #1 (sample_index % 64) == 0;
        raw_in <= #1 {1'b1, 1'b0, 64'(sample_index)};
        sample_index = sample_index + 1;
    end

    initial begin
        int turns;
        if (!$value$plusargs("turns=%d", turns))
            turns = 14;
        $timeformat(-9, 0, " ns", 0);
        for (int channel = 0; channel < 4; channel++)
            adc_data[channel] = '0;
        // Assert the reset with an edge so every asynchronous clear acts
        #1;
        rst_n = 1'b0;
        #300;
        rst_n = 1'b1;
        #200;
        checking = 1'b1;
        $display("four-state: reset released, loading the sine table");

        // Load the table with the adc domain in reset
        axi_write(14'h0004, 32'h1);
        repeat (8) @(posedge adc_clk);
        scan_checking = 1'b1;
        for (int index = 0; index < 512; index++) begin
            real angle;
            angle = 2.0 * 3.14159265358979 * index / 512.0;
            axi_write(14'h0800 + 14'(4 * index),
                      {16'($rtoi(32767.0 * $cos(angle))), 16'($rtoi(32767.0 * $sin(angle)))});
        end
        axi_write(14'h0010, 32'd9216);
        axi_write(14'h0004, 32'h0);
        $display("four-state: running %0d turns", turns);

        repeat (turns * 64) @(posedge adc_clk);
        $display("four-state: %0d checks, %0d settled words, %0d unknown", check_count, settled_words,
                 unknown_count);
        if (unknown_count == 0 && settled_words > 0)
            $display("FOUR-STATE PASS");
        else
            $display("FOUR-STATE FAIL");
        $finish;
    end

endmodule
