// Compressor and formatter stream.
module zap_compress (
    input  logic             clk,
    input  logic             rst_n,

    // STORE RESULT
    input  logic [1:0]       store_done,
    input  logic [30:0]      store_magnitude,
    input  logic [1:0][15:0] window_id,

    // READ PASS
    output logic [1:0]       pass_req,
    output logic [1:0][8:0]  pass_wedge,
    input  logic [1:0]       pass_grant,
    input  logic [1:0]       pass_valid,
    input  logic [1:0][31:0] pass_data,

    // FORMATTER
    output logic             fmt_valid,
    output logic [31:0]      fmt_data,
    output logic             fmt_first,
    output logic             fmt_last,
    input  logic             fmt_ready,

    // STATUS
    output logic [1:0][15:0] dropped,
    output logic [1:0]       drop_event
);

    localparam logic [1:0] FRAME_IDLE = 2'd0;
    localparam logic [1:0] FRAME_FILL = 2'd1;
    localparam logic [1:0] FRAME_QUEUED = 2'd2;
    localparam logic [1:0] FRAME_SEND = 2'd3;

    localparam logic [1:0] SEND_IDLE = 2'd0;
    localparam logic [1:0] SEND_DATA = 2'd1;
    localparam logic [1:0] SEND_DRAIN = 2'd2;

    // SHIFT
    logic [4:0]        magnitude_bits;
    logic [4:0]        new_shift;

    // FRAMES
    logic [1:0][1:0]   frame_state;
    logic [1:0][4:0]   shift;
    logic [1:0][15:0]  window;
    logic [1:0][9:0]   fill_issue;
    logic [1:0][9:0]   fill_count;
    logic [1:0][7:0]   byte_low;
    logic [1:0][7:0]   byte_new;
    logic [1:0]        pair_write;
    logic [1:0][7:0]   pair_addr;
    logic [1:0][15:0]  pair_data;
    logic [1:0]        fill_done;
    logic [1:0]        frame_accept;

    // FRAME ORDER
    logic [1:0]        order_count;
    logic              order_first;
    logic              order_pop;
    logic [1:0]        order_left;
    logic              order_next;

    // SENDER
    logic [1:0]        send_state;
    logic              send_act;
    logic [8:0]        send_word;
    logic              send_read;
    logic              send_header;
    logic              word_1;
    logic              word_2;
    logic              word_odd_1;
    logic              word_odd_2;
    logic              word_last_1;
    logic              word_last_2;
    logic [15:0]       word_low;
    logic [1:0]        beats_reserved;
    logic              beat_push;
    logic [33:0]       beat_in;
    logic              beat_done;
    logic              last_taken;

    // BEAT FIFO
    logic [33:0]       beat_fifo [2];
    logic [1:0]        beat_count;
    logic              beat_head;
    logic              beat_tail;
    logic              beat_pop;

    // CMP PORTS
    logic [1:0]        cmp_en;
    logic [1:0]        cmp_we;
    logic [1:0][7:0]   cmp_addr;
    logic [1:0][15:0]  cmp_wdata;
    logic [1:0][15:0]  cmp_rdata;

    // SHIFT SELECTION
    // The smallest s with -128 <= (c >> s) <= 127 for every c is the bit length of the
    // OR of the magnitudes (c, or ~c for negative c) less 7, and at most 24.
    always_comb begin
        magnitude_bits = 5'd0;
        for (int i = 0; i < 31; i++) begin
            if (store_magnitude[i])
                magnitude_bits = 5'(i + 1);
        end
    end

    assign new_shift = (magnitude_bits > 5'd7) ? magnitude_bits - 5'd7 : 5'd0;

    // FRAME CONTROL
    assign frame_accept[0] = store_done[0] & (frame_state[0] == FRAME_IDLE);
    assign frame_accept[1] = store_done[1] & (frame_state[1] == FRAME_IDLE);

    for (genvar a = 0; a < 2; a++) begin : g_frame

        assign pass_req[a] = (frame_state[a] == FRAME_FILL) & ~fill_issue[a][9];
        assign pass_wedge[a] = fill_issue[a][8:0];
        assign byte_new[a] = 8'(pass_data[a] >> shift[a]);
        assign fill_done[a] = pair_write[a] & (pair_addr[a] == 8'd255);

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                frame_state[a] <= FRAME_IDLE;
                shift[a] <= 5'd0;
                window[a] <= 16'd0;
                fill_issue[a] <= 10'd0;
                fill_count[a] <= 10'd0;
                pair_write[a] <= 1'b0;
                dropped[a] <= 16'd0;
                drop_event[a] <= 1'b0;
            end else begin
                drop_event[a] <= store_done[a] & ~frame_accept[a];
                if (store_done[a] & ~frame_accept[a] & (dropped[a] != 16'hffff))
                    dropped[a] <= dropped[a] + 16'd1;

                if (frame_accept[a]) begin
                    frame_state[a] <= FRAME_FILL;
                    shift[a] <= new_shift;
                    window[a] <= window_id[a];
                    fill_issue[a] <= 10'd0;
                    fill_count[a] <= 10'd0;
                end else if (fill_done[a]) begin
                    frame_state[a] <= FRAME_QUEUED;
                end else if (order_pop & (order_first == 1'(a))) begin
                    frame_state[a] <= FRAME_SEND;
                end else if (last_taken & (send_act == 1'(a))) begin
                    frame_state[a] <= FRAME_IDLE;
                end

                if (pass_grant[a])
                    fill_issue[a] <= fill_issue[a] + 10'd1;
                if (pass_valid[a])
                    fill_count[a] <= fill_count[a] + 10'd1;
                pair_write[a] <= pass_valid[a] & fill_count[a][0];
            end
        end

        // BYTE PACKING
        always_ff @(posedge clk) begin
            if (pass_valid[a] & ~fill_count[a][0])
                byte_low[a] <= byte_new[a];
            if (pass_valid[a] & fill_count[a][0]) begin
                pair_data[a] <= {byte_new[a], byte_low[a]};
                pair_addr[a] <= fill_count[a][8:1];
            end
        end

    end

    // FRAME ORDER
    // Frames leave in the order their packing ended, actuator 0 first on a tie. Each
    // actuator is queued at most once, so a second entry is always the other actuator.
    assign order_left = order_count - {1'b0, order_pop};
    assign order_next = order_pop ? ~order_first : order_first;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            order_count <= 2'd0;
            order_first <= 1'b0;
        end else begin
            order_count <= order_left + {1'b0, fill_done[0]} + {1'b0, fill_done[1]};
            if (order_left != 2'd0)
                order_first <= order_next;
            else
                order_first <= ~fill_done[0];
        end
    end

    // SENDER
    // A beat takes its FIFO place before its first CMP read, to avoid an overflow while
    // fmt_ready is low.
    assign send_header = (send_state == SEND_IDLE) & (order_count != 2'd0) & (({1'b0, beat_count} + {1'b0, beats_reserved}) < 3'd2);
    assign order_pop = send_header;
    assign send_read = (send_state == SEND_DATA) & (send_word[0] | (({1'b0, beat_count} + {1'b0, beats_reserved}) < 3'd2));
    assign beat_push = send_header | (word_2 & word_odd_2);
    assign beat_done = word_2 & word_odd_2;
    assign last_taken = fmt_valid & fmt_ready & fmt_last;

    always_comb begin
        if (send_header)
            beat_in = {1'b1, 1'b0, order_first, 2'b00, shift[order_first], 8'h00, window[order_first]};
        else
            beat_in = {1'b0, word_last_2, cmp_rdata[send_act], word_low};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            send_state <= SEND_IDLE;
            send_act <= 1'b0;
            send_word <= 9'd0;
            word_1 <= 1'b0;
            word_2 <= 1'b0;
            word_odd_1 <= 1'b0;
            word_odd_2 <= 1'b0;
            word_last_1 <= 1'b0;
            word_last_2 <= 1'b0;
            beats_reserved <= 2'd0;
        end else begin
            case (send_state)
                SEND_IDLE: begin
                    if (send_header) begin
                        send_state <= SEND_DATA;
                        send_act <= order_first;
                        send_word <= 9'd0;
                    end
                end
                SEND_DATA: begin
                    if (send_read) begin
                        send_word <= send_word + 9'd1;
                        if (send_word == 9'd255)
                            send_state <= SEND_DRAIN;
                    end
                end
                default: begin
                    if (last_taken)
                        send_state <= SEND_IDLE;
                end
            endcase

            word_1 <= send_read;
            word_2 <= word_1;
            word_odd_1 <= send_word[0];
            word_odd_2 <= word_odd_1;
            word_last_1 <= (send_word == 9'd255);
            word_last_2 <= word_last_1;

            beats_reserved <= beats_reserved + {1'b0, send_read & ~send_word[0]} - {1'b0, beat_done};
        end
    end

    always_ff @(posedge clk) begin
        if (word_2 & ~word_odd_2)
            word_low <= cmp_rdata[send_act];
    end

    // BEAT FIFO
    assign beat_pop = (beat_count != 2'd0) & (~fmt_valid | fmt_ready);

    always_ff @(posedge clk) begin
        if (beat_push)
            beat_fifo[beat_tail] <= beat_in;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beat_count <= 2'd0;
            beat_head <= 1'b0;
            beat_tail <= 1'b0;
        end else begin
            beat_count <= beat_count + {1'b0, beat_push} - {1'b0, beat_pop};
            if (beat_push)
                beat_tail <= ~beat_tail;
            if (beat_pop)
                beat_head <= ~beat_head;
        end
    end

    // OUTPUT REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fmt_valid <= 1'b0;
            fmt_first <= 1'b0;
            fmt_last <= 1'b0;
        end else begin
            if (beat_pop) begin
                fmt_valid <= 1'b1;
                fmt_first <= beat_fifo[beat_head][33];
                fmt_last <= beat_fifo[beat_head][32];
            end else if (fmt_ready) begin
                fmt_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (beat_pop)
            fmt_data <= beat_fifo[beat_head][31:0];
    end

    // CMP PORTS
    always_comb begin
        for (int a = 0; a < 2; a++) begin
            cmp_en[a] = pair_write[a] | (send_read & (send_act == 1'(a)));
            cmp_we[a] = pair_write[a];
            cmp_addr[a] = pair_write[a] ? pair_addr[a] : send_word[7:0];
            cmp_wdata[a] = pair_data[a];
        end
    end

    zap_sram_256x16 u_cmp0 (
        .clk   (clk),
        .en    (cmp_en[0]),
        .we    (cmp_we[0]),
        .addr  (cmp_addr[0]),
        .wdata (cmp_wdata[0]),
        .rdata (cmp_rdata[0])
    );

    zap_sram_256x16 u_cmp1 (
        .clk   (clk),
        .en    (cmp_en[1]),
        .we    (cmp_we[1]),
        .addr  (cmp_addr[1]),
        .wdata (cmp_wdata[1]),
        .rdata (cmp_rdata[1])
    );

    // ASSERTIONS
    assert property (@(posedge clk) disable iff (!rst_n) !(beat_push && beat_count == 2'd2 && !beat_pop));
    assert property (@(posedge clk) disable iff (!rst_n) !(pair_write[0] && send_read && !send_act));
    assert property (@(posedge clk) disable iff (!rst_n) !(pair_write[1] && send_read && send_act));

endmodule
