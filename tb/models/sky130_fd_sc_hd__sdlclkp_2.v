// Clock gate cell model
`timescale 1ns/1ps
module sky130_fd_sc_hd__sdlclkp_2 (
    GCLK,
    SCE,
    GATE,
    CLK
);

    output GCLK;
    input  SCE;
    input  GATE;
    input  CLK;

    reg enable_latched;

    // Hold the enable while the clock is high
    always @(*) begin
        if (!CLK)
            enable_latched = GATE | SCE;
    end

    assign GCLK = CLK & enable_latched;

endmodule
