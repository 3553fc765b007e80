// SRAM macro model, 512x32
`timescale 1ns/1ps
module sky130_sram_2kbyte_1rw1r_32x512_8 (
    clk0,
    csb0,
    web0,
    wmask0,
    addr0,
    din0,
    dout0,
    clk1,
    csb1,
    addr1,
    dout1
);

    input             clk0;
    input             csb0;
    input             web0;
    input      [3:0]  wmask0;
    input      [8:0]  addr0;
    input      [31:0] din0;
    output reg [31:0] dout0;
    input             clk1;
    input             csb1;
    input      [8:0]  addr1;
    output reg [31:0] dout1;

    reg [31:0] mem [0:511];

    reg        csb0_q;
    reg        web0_q;
    reg [3:0]  wmask0_q;
    reg [8:0]  addr0_q;
    reg [31:0] din0_q;
    reg        csb1_q;
    reg [8:0]  addr1_q;

    reg [8:0]  write_addr;
    realtime   write_time;
    realtime   read_time;

    initial begin
        write_addr = 0;
        write_time = -100.0;
    end

    // Port 0, read and write
    always @(posedge clk0) begin
        csb0_q = csb0;
        web0_q = web0;
        wmask0_q = wmask0;
        addr0_q = addr0;
        din0_q = din0;
        if (!csb0_q) begin
            #1 dout0 = 32'bx;
            @(negedge clk0);
            if (!web0_q) begin
                if (wmask0_q[0])
                    mem[addr0_q][7:0] = din0_q[7:0];
                if (wmask0_q[1])
                    mem[addr0_q][15:8] = din0_q[15:8];
                if (wmask0_q[2])
                    mem[addr0_q][23:16] = din0_q[23:16];
                if (wmask0_q[3])
                    mem[addr0_q][31:24] = din0_q[31:24];
                write_addr = addr0_q;
                write_time = $realtime;
            end else begin
                #3 dout0 = mem[addr0_q];
            end
        end
    end

    // Port 1, read only
    // A read of the word that port 0 writes within 1 ns before or 3 ns after its falling edge
    // gives an unknown word, as the macro does not define it.
    always @(posedge clk1) begin
        csb1_q = csb1;
        addr1_q = addr1;
        if (!csb1_q) begin
            #1 dout1 = 32'bx;
            @(negedge clk1);
            read_time = $realtime;
            #3;
            if (write_addr == addr1_q && write_time > read_time - 1.0)
                dout1 = 32'bx;
            else
                dout1 = mem[addr1_q];
        end
    end

endmodule
