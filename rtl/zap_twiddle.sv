// Twiddle factor W512^k from a quarter-wave cosine table, three cycles from index to value.
module zap_twiddle (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        enable,     // a step reads the table
    input  logic [7:0]  index,      // k, 0 to 255
    input  logic        inverse,    // Wi(k) = (cos, sin), else Wf(k) = (cos, -sin)
    output logic [15:0] w_re,
    output logic [15:0] w_im
);

    `include "zap_twiddle_table.svh"

    logic        gclk;
    logic [7:0]  index_q;
    logic        inverse_q;
    logic        upper;
    logic [7:0]  cos_index;
    logic [7:0]  sin_index;
    logic [14:0] cos_magnitude;
    logic [14:0] sin_magnitude;
    logic        cos_negative;
    logic        sin_negative;

    zap_clock_gate u_gate (
        .clk         (clk),
        .enable      (enable),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // TABLE LOOKUP
    always_ff @(posedge gclk) begin
        index_q <= index;
        inverse_q <= inverse;
    end

    assign upper = index_q > 8'd128;
    assign cos_index = upper ? 8'd0 - index_q : index_q;
    assign sin_index = upper ? index_q - 8'd128 : 8'd128 - index_q;

    always_ff @(posedge gclk) begin
        cos_magnitude <= quarter_wave(cos_index);
        sin_magnitude <= quarter_wave(sin_index);
        cos_negative <= upper;
        sin_negative <= ~inverse_q;
    end

    // SIGNS
    always_ff @(posedge gclk) begin
        w_re <= cos_negative ? 16'd0 - {1'b0, cos_magnitude} : {1'b0, cos_magnitude};
        w_im <= sin_negative ? 16'd0 - {1'b0, sin_magnitude} : {1'b0, sin_magnitude};
    end

endmodule
