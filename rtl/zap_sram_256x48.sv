// Single-port 256x48 SRAM of the kit with a write bit mask, read data registered at the macro.
module zap_sram_256x48 (
    input  logic        clk,
    input  logic        en,
    input  logic        we,
    input  logic [7:0] addr,
    input  logic [47:0] wdata,
    input  logic [47:0] bmask,
    output logic [47:0] rdata
);

    logic [47:0] dout;
    logic        read_q;

    RM_IHPSG13_1P_256x48_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (we),
        .A_REN       (~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        (bmask),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({8{1'b0}}),
        .A_BIST_DIN  ({48{1'b0}}),
        .A_BIST_BM   ({48{1'b0}})
    );

    // OUTPUT REGISTER
    always_ff @(posedge clk) begin
        read_q <= en & ~we;
    end

    always_ff @(posedge clk) begin
        if (read_q)
            rdata <= dout;
    end

endmodule
