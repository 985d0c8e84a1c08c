// Word indices and twiddle index of one lane's operation in a pass.
module zap_seq_schedule #(
    parameter int LANES = 2,
    parameter int LANE = 0
) (
    input  logic       transform,   // forward or inverse transform stage
    input  logic       split,       // forward or inverse split
    input  logic [2:0] stage,
    input  logic [8:0] count,       // operation cycle of the pass
    output logic       valid,
    output logic [7:0] index_a,
    output logic [7:0] index_b,
    output logic       b_used,
    output logic       zero,        // bin 0
    output logic       self,        // a single word stands for both operands
    output logic [7:0] twiddle
);

    // c with a zero bit inserted at position pos
    function automatic logic [7:0] insert_zero(input logic [7:0] c, input logic [2:0] pos);
        logic [7:0] low_mask;
        low_mask = (8'd1 << pos) - 8'd1;
        return ((c & ~low_mask) << 1) | (c & low_mask);
    endfunction

    logic [2:0] partner;
    logic [2:0] low_bit;
    logic [2:0] high_bit;
    logic [7:0] i0;
    logic [7:0] stage_mask;
    logic [5:0] j;
    logic [5:0] j_low;
    logic [7:0] k;

    // TRANSFORM BUTTERFLY
    // With two lanes, lane 1 takes the butterfly whose i0 differs in bit partner, which
    // keeps the four words of a cycle in four banks.
    assign partner = (stage == 3'd0 || stage == 3'd6) ? 3'd1 : 3'd0;
    assign low_bit = (stage < partner) ? stage : partner;
    assign high_bit = (stage < partner) ? partner : stage;
    assign stage_mask = (8'd1 << stage) - 8'd1;

    always_comb begin
        if (LANES == 2) begin
            i0 = insert_zero(insert_zero({2'd0, count[5:0]}, low_bit), high_bit);
            if (LANE == 1)
                i0 = i0 | (8'd1 << partner);
        end else begin
            i0 = insert_zero({1'd0, count[6:0]}, stage);
        end
    end

    // SPLIT BIN
    // Cycles 0 to 62 pair k with k + 2^(t+1), where 2^t is the lowest set bit of k.
    // The pair is 2j - 2^t and 2j + 2^t with j = cycle + 1. Cycle 63 takes bins 0
    // and 128, and cycle 64 takes bin 64 alone.
    assign j = count[5:0] + 6'd1;
    assign j_low = j & (6'd0 - j);

    always_comb begin
        if (LANES == 2) begin
            if (count[6]) begin
                k = 8'd64;
            end else if (count[5:0] == 6'd63) begin
                k = (LANE == 1) ? 8'd128 : 8'd0;
            end else if (LANE == 1) begin
                k = {1'b0, j, 1'b0} + {2'd0, j_low};
            end else begin
                k = {1'b0, j, 1'b0} - {2'd0, j_low};
            end
        end else begin
            k = count[7:0];
        end
    end

    // OPERATION
    always_comb begin
        if (transform) begin
            valid = 1'b1;
            index_a = i0;
            index_b = i0 | (8'd1 << stage);
            b_used = 1'b1;
            zero = 1'b0;
            self = 1'b0;
            twiddle = (i0 & stage_mask) << (4'd8 - {1'b0, stage});
        end else if (split) begin
            valid = !(LANE == 1 && count[6]);
            index_a = k;
            index_b = 8'd0 - k;
            b_used = k[6:0] != 7'd0;
            zero = k == 8'd0;
            self = k[6:0] == 7'd0;
            twiddle = k;
        end else begin
            valid = LANE == 0;
            index_a = count[7:0];
            index_b = count[7:0];
            b_used = 1'b0;
            zero = count[7:0] == 8'd0;
            self = 1'b0;
            twiddle = 8'd0;
        end
    end

endmodule
