// Single-port 64x64 SRAM of the kit with every bit written, read data registered at the macro.
module zap_sram_64x64 (
    input  logic        clk,
    input  logic        en,
    input  logic        we,
    input  logic [5:0] addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata
);

    logic [63:0] dout;
    logic        read_q;

    RM_IHPSG13_1P_64x64_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (en),
        .A_WEN       (we),
        .A_REN       (~we),
        .A_ADDR      (addr),
        .A_DIN       (wdata),
        .A_DLY       (1'b1),
        .A_DOUT      (dout),
        .A_BM        ({64{1'b1}}),
        .A_BIST_CLK  (1'b0),
        .A_BIST_EN   (1'b0),
        .A_BIST_MEN  (1'b0),
        .A_BIST_WEN  (1'b0),
        .A_BIST_REN  (1'b0),
        .A_BIST_ADDR ({6{1'b0}}),
        .A_BIST_DIN  ({64{1'b0}}),
        .A_BIST_BM   ({64{1'b0}})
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
