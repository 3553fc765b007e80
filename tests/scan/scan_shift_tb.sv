// Scan shift testbench
`timescale 1ns/1ps
module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_CYCLES = 20000;
    localparam realtime HALF_PERIOD = 20.0;

    logic       clock = 1'b0;
    logic [7:0] scan_in = 8'd0;
    wire  [7:0] scan_out;
    wire  [1:0] soft_reset_bit;

    // Hold shift mode on every input
    bpm dut (
        .core_clk     (clock),
        .axi_clk      (clock),
        .adc_clk      (clock),
        .link_clk     (clock),
        .rst_n        (1'b1),
        .adc_data_a   (14'd0),
        .adc_data_b   (14'd0),
        .adc_data_c   (14'd0),
        .adc_data_d   (14'd0),
        .adc_turn     (1'b0),
        .raw_in       (66'd0),
        .raw_out      (),
        .link_word    (),
        .link_valid   (),
        .link_ready   (1'b0),
        .s_axi_awaddr (14'd0),
        .s_axi_awvalid(1'b0),
        .s_axi_awready(),
        .s_axi_wdata  (32'd0),
        .s_axi_wstrb  (4'd0),
        .s_axi_wvalid (1'b0),
        .s_axi_wready (),
        .s_axi_bresp  (),
        .s_axi_bvalid (),
        .s_axi_bready (1'b0),
        .s_axi_araddr (14'd0),
        .s_axi_arvalid(1'b0),
        .s_axi_arready(),
        .s_axi_rdata  (),
        .s_axi_rresp  (),
        .s_axi_rvalid (),
        .s_axi_rready (1'b0),
        .scan_en      (1'b1),
        .test_mode    (1'b1),
        .scan_in      (scan_in),
        .scan_out     (scan_out)
    );

    // Probe the soft reset bits and the reset and set pins found by the trace
    `include "scan_probes.vh"

    // Run every clock at 25 MHz
    always #(HALF_PERIOD) clock = ~clock;

    integer      value;
    reg [8*16:1] text;
    integer      length [CHAINS];
    integer      longest;
    integer      random_cycles;
    integer      seed;
    integer      cycles;
    integer      walking_one;
    integer      walking_zero;
    bit          stream [CHAINS][MAX_CYCLES];
    integer      compared [CHAINS];
    integer      mismatches [CHAINS];
    integer      soft_chain [2];
    integer      soft_position [2];
    integer      soft_mismatches [2];
    integer      soft_one_cycle [2];
    integer      clears;
    integer      failures;
    reg [8*16:1] clock_name [CHAINS];
    reg [8*16:1] soft_name [2];
    logic [31:0] state;

    // Count every asserted or unknown reset and set pin
    task automatic check_clear_pins;
        if (clear_pins !== {CLEAR_NETS{1'b1}}) begin
            if (clears < 10)
                $display("ERROR %0.1f ns: a reset or set pin is %0s", $realtime,
                         ^clear_pins === 1'bx ? "unknown" : "asserted");
            clears = clears + 1;
        end
    endtask

    // Catch pulses between the samples
    always @(clear_pins) begin
        if ($realtime > 1.0)
            check_clear_pins();
    end

    initial begin
        clears = 0;
        failures = 0;
        soft_name[0] = "ADC_RESET";
        soft_name[1] = "LINK_RESET";

        // Read the chains traced from the database
        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), value)) begin
                $display("ERROR no length for chain %0d", chain);
                $display("SCAN SHIFT FAIL");
                $finish;
            end
            length[chain] = value;
            text = "unknown";
            void'($value$plusargs($sformatf("clock%0d=%%s", chain), text));
            clock_name[chain] = text;
            if (length[chain] > longest)
                longest = length[chain];
            compared[chain] = 0;
            mismatches[chain] = 0;
        end
        for (int bit_index = 0; bit_index < 2; bit_index++) begin
            if (!$value$plusargs($sformatf("soft%0d_chain=%%d", bit_index), value)) begin
                $display("ERROR no chain for CONTROL.%0s", soft_name[bit_index]);
                $display("SCAN SHIFT FAIL");
                $finish;
            end
            soft_chain[bit_index] = value;
            if (!$value$plusargs($sformatf("soft%0d_position=%%d", bit_index), value)) begin
                $display("ERROR no chain position for CONTROL.%0s", soft_name[bit_index]);
                $display("SCAN SHIFT FAIL");
                $finish;
            end
            soft_position[bit_index] = value;
            soft_mismatches[bit_index] = 0;
            soft_one_cycle[bit_index] = -1;
        end
        if (!$value$plusargs("random=%d", random_cycles))
            random_cycles = 512;
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;

        // Build each chain's input: random bits, then a 1 walking through zeros, then a 0 through ones
        // Each walking bit has a full chain of the background value in front of it and behind it, so
        // every flop holds it alone once, the soft reset bits included.
        walking_one = random_cycles + longest;
        walking_zero = walking_one + 2 * longest + 1;
        cycles = walking_zero + longest + 1;
        if (cycles > MAX_CYCLES) begin
            $display("ERROR %0d cycles exceed the testbench limit of %0d", cycles, MAX_CYCLES);
            $display("SCAN SHIFT FAIL");
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b) ^ (chain * 32'hc2b2ae35);
            for (int cycle = 0; cycle < cycles; cycle++) begin
                state = state ^ (state << 13);
                state = state ^ (state >> 17);
                state = state ^ (state << 5);
                if (cycle < random_cycles)
                    stream[chain][cycle] = state[0];
                else if (cycle < walking_zero - longest)
                    stream[chain][cycle] = cycle == walking_one;
                else
                    stream[chain][cycle] = cycle != walking_zero;
            end
        end
        $display("scan: %0d cycles at 40 ns, %0d random bits, walking 1 enters at cycle %0d, walking 0 at %0d",
                 cycles, random_cycles, walking_one, walking_zero);
        for (int chain = 0; chain < CHAINS; chain++)
            $display("scan: chain %0d expects %0d flops on %0s", chain, length[chain], clock_name[chain]);
        for (int bit_index = 0; bit_index < 2; bit_index++)
            $display("scan: CONTROL.%0s is chain %0d position %0d", soft_name[bit_index],
                     soft_chain[bit_index], soft_position[bit_index]);

        // Shift, driving scan_in and sampling scan_out at the falling edge
        // After the rising edges of cycles 0 to k-1, the flop at position p holds the bit of cycle k-p.
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clock);

            // Check every reset and set pin is released
            // The sample catches a pin that is asserted or unknown from time 0, which never changes.
            check_clear_pins();

            // Compare each chain's output with its input one chain length earlier
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle >= length[chain]) begin
                    compared[chain] = compared[chain] + 1;
                    if (scan_out[chain] !== stream[chain][cycle - length[chain]]) begin
                        if (mismatches[chain] < 5)
                            $display("ERROR cycle %0d: scan_out[%0d] is %b, expected %b", cycle, chain,
                                     scan_out[chain], stream[chain][cycle - length[chain]]);
                        mismatches[chain] = mismatches[chain] + 1;
                    end
                end
            end

            // Check the soft reset bits hold the bit expected at their positions
            for (int bit_index = 0; bit_index < 2; bit_index++) begin
                if (cycle >= soft_position[bit_index]) begin
                    if (soft_reset_bit[bit_index] !==
                            stream[soft_chain[bit_index]][cycle - soft_position[bit_index]]) begin
                        if (soft_mismatches[bit_index] < 5)
                            $display("ERROR cycle %0d: CONTROL.%0s is %b, expected %b", cycle,
                                     soft_name[bit_index], soft_reset_bit[bit_index],
                                     stream[soft_chain[bit_index]][cycle - soft_position[bit_index]]);
                        soft_mismatches[bit_index] = soft_mismatches[bit_index] + 1;
                    end
                    if (cycle - soft_position[bit_index] == walking_one && soft_reset_bit[bit_index] === 1'b1)
                        soft_one_cycle[bit_index] = cycle;
                end
            end

            // Report progress
            if (cycle % 1000 == 999)
                $display("scan: cycle %0d of %0d, %0d reset or set pin faults", cycle + 1, cycles, clears);
            scan_in = 8'd0;
            for (int chain = 0; chain < CHAINS; chain++)
                scan_in[chain] = stream[chain][cycle];
        end

        // Report each chain
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("scan: chain %0d, %0d flops on %0s, %0d bits compared, %0d mismatches", chain,
                     length[chain], clock_name[chain], compared[chain], mismatches[chain]);
            if (mismatches[chain] > 0 || compared[chain] < cycles - length[chain])
                failures = failures + 1;
        end
        for (int bit_index = 0; bit_index < 2; bit_index++) begin
            if (soft_one_cycle[bit_index] >= 0)
                $display("scan: CONTROL.%0s held the walking 1 at cycle %0d, %0d mismatches",
                         soft_name[bit_index], soft_one_cycle[bit_index], soft_mismatches[bit_index]);
            else
                $display("ERROR CONTROL.%0s never held the walking 1", soft_name[bit_index]);
            if (soft_one_cycle[bit_index] < 0 || soft_mismatches[bit_index] > 0)
                failures = failures + 1;
        end
        $display("scan: %0d samples or changes with a reset or set pin not released, on %0d watched nets",
                 clears, CLEAR_NETS);
        if (clears > 0)
            failures = failures + 1;

        if (failures == 0)
            $display("SCAN SHIFT PASS");
        else
            $display("SCAN SHIFT FAIL");
        $finish;
    end

endmodule
