module sg13g2_slgcp_1 (
    input  CLK,
    input  GATE,
    input  SCE,
    output GCLK
);

    reg enable;

    // transparent while the clock is low
    always_latch begin
        if (!CLK)
            enable <= GATE | SCE;
    end

    assign GCLK = CLK & enable;

endmodule
