// Butterfly lane with a pre-stage, four 32 x 16 multipliers, rounding and saturation, and a post-stage.
module zap_lane (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // STEP SETTINGS, held for a whole pass
    input  logic [1:0]  mode,       // 0 butterfly, 1 forward split, 2 inverse split, 3 per-bin multiply
    input  logic        shift6,     // round by 6 bits instead of 14
    input  logic        clamp,      // limit the multiply result to +/-limit
    input  logic [27:0] limit,

    // OPERANDS, registered at the lane input
    input  logic        in_valid,
    input  logic        in_zero,    // bin 0 of a split or of the update
    input  logic        in_self,    // b is the word of port a (split bins 0 and 128)
    input  logic [63:0] in_a,       // {re, im}
    input  logic [63:0] in_b,
    input  logic [31:0] in_w,       // {re, im}, 16 bits each

    // RESULTS
    output logic        out_valid,
    output logic        out_zero,
    output logic [63:0] out_a,
    output logic [63:0] out_b
);

    localparam logic [1:0] MODE_BFLY = 2'd0;
    localparam logic [1:0] MODE_FSPLIT = 2'd1;
    localparam logic [1:0] MODE_ISPLIT = 2'd2;
    localparam logic [1:0] MODE_MUL = 2'd3;

    // (x + y + carry) >> 1 on 34 bits, taken to 32 bits
    function automatic logic [31:0] half_sum(input logic [31:0] x, input logic [31:0] y, input logic [1:0] carry);
        logic [33:0] sum;
        sum = {{2{x[31]}}, x} + {{2{y[31]}}, y} + {32'd0, carry};
        return sum[32:1];
    endfunction

    function automatic logic [31:0] clamp_to(input logic [31:0] value, input logic [27:0] bound);
        logic [32:0] upper;
        logic [32:0] lower;
        logic [31:0] result;
        upper = {value[31], value} - {5'd0, bound};
        lower = {value[31], value} + {5'd0, bound};
        result = value;
        if (!upper[32] && upper != 33'd0)
            result = {4'd0, bound};
        if (lower[32])
            result = 32'd0 - {4'd0, bound};
        return result;
    endfunction

    function automatic logic [31:0] round_saturate(input logic [48:0] sum, input logic short);
        logic [48:0] rounded;
        logic [42:0] shifted;
        logic [31:0] result;
        if (short) begin
            rounded = sum + 49'd32;
            shifted = rounded[48:6];
        end else begin
            rounded = sum + 49'd8192;
            shifted = {{8{rounded[48]}}, rounded[48:14]};
        end
        result = shifted[31:0];
        if (shifted[42] && !(&shifted[41:31]))
            result = 32'h8000_0000;
        if (!shifted[42] && (|shifted[41:31]))
            result = 32'h7fff_ffff;
        return result;
    endfunction

    logic        gclk;
    logic        gate_enable;

    logic        valid_in;
    logic        valid_pre;
    logic        valid_mul;
    logic        valid_sum;
    logic        zero_in;
    logic        zero_pre;
    logic        zero_mul;
    logic        zero_sum;
    logic        self_in;

    logic [63:0] a_in;
    logic [63:0] b_in;
    logic [31:0] w_in;

    logic [31:0] a_re;
    logic [31:0] a_im;
    logic [31:0] b_re;
    logic [31:0] b_im;
    logic [31:0] re_sum;
    logic [31:0] re_diff;
    logic [31:0] re_back;
    logic [31:0] im_sum;
    logic [31:0] im_diff;

    logic [63:0] a_pre;
    logic [63:0] b_pre;
    logic [31:0] w_pre;

    logic [47:0] product_rr;
    logic [47:0] product_ii;
    logic [47:0] product_ri;
    logic [47:0] product_ir;
    logic [63:0] a_mul;

    logic        pair;
    logic [48:0] re_total;
    logic [48:0] im_total;
    logic [31:0] t_re;
    logic [31:0] t_im;
    logic [63:0] a_sum;

    logic [31:0] post_re;
    logic [31:0] post_im;
    logic [31:0] even_re;
    logic [31:0] even_im;
    logic [31:0] odd_re;
    logic [31:0] odd_im;

    // CLOCK GATE
    assign gate_enable = in_valid | valid_in | valid_pre | valid_mul | valid_sum;

    zap_clock_gate u_gate (
        .clk         (clk),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .gclk        (gclk)
    );

    // VALID PIPELINE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_in <= 1'b0;
            valid_pre <= 1'b0;
            valid_mul <= 1'b0;
            valid_sum <= 1'b0;
            out_valid <= 1'b0;
        end else begin
            valid_in <= in_valid;
            valid_pre <= valid_in;
            valid_mul <= valid_pre;
            valid_sum <= valid_mul;
            out_valid <= valid_sum;
        end
    end

    // INPUT REGISTERS
    always_ff @(posedge gclk) begin
        a_in <= in_a;
        b_in <= in_b;
        w_in <= in_w;
        zero_in <= in_zero;
        self_in <= in_self;
    end

    // PRE-STAGE
    // The inverse split of bin 0 takes a = (re0, 0) and b = (im0, 0) from the one word read.
    always_comb begin
        a_re = a_in[63:32];
        a_im = a_in[31:0];
        b_re = b_in[63:32];
        b_im = b_in[31:0];
        if (self_in) begin
            b_re = a_in[63:32];
            b_im = a_in[31:0];
        end
        if (mode == MODE_ISPLIT && zero_in) begin
            a_im = 32'd0;
            b_re = a_in[31:0];
            b_im = 32'd0;
        end
    end

    assign re_sum = a_re + b_re;
    assign re_diff = a_re - b_re;
    assign re_back = b_re - a_re;
    assign im_sum = a_im + b_im;
    assign im_diff = a_im - b_im;

    always_ff @(posedge gclk) begin
        case (mode)
            MODE_FSPLIT: begin
                a_pre <= {re_sum, im_diff};
                b_pre <= {im_sum, re_back};
            end
            MODE_ISPLIT: begin
                a_pre <= {re_sum, im_diff};
                b_pre <= {re_diff, im_sum};
            end
            MODE_MUL: begin
                a_pre <= a_in;
                b_pre <= a_in;
            end
            default: begin
                a_pre <= a_in;
                b_pre <= b_in;
            end
        endcase
        w_pre <= w_in;
        zero_pre <= zero_in;
    end

    // MULTIPLIERS
    always_ff @(posedge gclk) begin
        product_rr <= $signed(b_pre[63:32]) * $signed(w_pre[31:16]);
        product_ii <= $signed(b_pre[31:0]) * $signed(w_pre[15:0]);
        product_ri <= $signed(b_pre[63:32]) * $signed(w_pre[15:0]);
        product_ir <= $signed(b_pre[31:0]) * $signed(w_pre[31:16]);
        a_mul <= a_pre;
        zero_mul <= zero_pre;
    end

    // COMBINE, ROUND AND SATURATE
    // Bin 0 of the update multiplies component by component (pair mode).
    assign pair = zero_mul && mode == MODE_MUL;

    always_comb begin
        if (pair) begin
            re_total = {product_rr[47], product_rr};
            im_total = {product_ii[47], product_ii};
        end else begin
            re_total = {product_rr[47], product_rr} - {product_ii[47], product_ii};
            im_total = {product_ri[47], product_ri} + {product_ir[47], product_ir};
        end
    end

    always_ff @(posedge gclk) begin
        t_re <= round_saturate(re_total, shift6);
        t_im <= round_saturate(im_total, shift6);
        a_sum <= a_mul;
        zero_sum <= zero_mul;
    end

    // POST-STAGE
    assign post_re = a_sum[63:32];
    assign post_im = a_sum[31:0];

    always_comb begin
        case (mode)
            MODE_ISPLIT: begin
                even_re = half_sum(post_re, ~t_im, 2'd2);
                even_im = half_sum(post_im, t_re, 2'd1);
                odd_re = half_sum(post_re, t_im, 2'd1);
                odd_im = half_sum(~post_im, t_re, 2'd1);
            end
            MODE_FSPLIT: begin
                even_re = half_sum(post_re, t_re, 2'd1);
                even_im = half_sum(post_im, t_im, 2'd1);
                odd_re = half_sum(post_re, ~t_re, 2'd2);
                odd_im = half_sum(~post_im, t_im, 2'd1);
                if (zero_sum)
                    even_im = odd_re;
            end
            MODE_MUL: begin
                even_re = clamp ? clamp_to(t_re, limit) : t_re;
                even_im = clamp ? clamp_to(t_im, limit) : t_im;
                odd_re = t_re;
                odd_im = t_im;
            end
            MODE_BFLY: begin
                even_re = half_sum(post_re, t_re, 2'd1);
                even_im = half_sum(post_im, t_im, 2'd1);
                odd_re = half_sum(post_re, ~t_re, 2'd2);
                odd_im = half_sum(post_im, ~t_im, 2'd2);
            end
        endcase
    end

    always_ff @(posedge gclk) begin
        out_a <= {even_re, even_im};
        out_b <= {odd_re, odd_im};
        out_zero <= zero_sum;
    end

endmodule
