// Job order, load, the passes of the update, store stream and the sensitivity tables.
module zap_sequencer #(
    parameter int LANES = 2
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    // JOBS
    input  logic [1:0]               job_req,
    output logic [1:0]               job_ack,
    input  logic [1:0][15:0]         upd_gain,
    input  logic [1:0][27:0]         upd_limit,
    input  logic [1:0][15:0]         upd_q256,

    // LOAD STREAM
    input  logic [1:0]               ld_valid,
    output logic [1:0]               ld_ready,
    input  logic [1:0][19:0]         ld_data,

    // STORE STREAM
    output logic                     st_valid,
    input  logic                     st_ready,
    output logic                     st_act,
    output logic [8:0]               st_wedge,
    output logic [31:0]              st_data,

    // INV REGISTER PORT
    input  logic                     inv_req,
    input  logic                     inv_write,
    input  logic                     inv_act,
    input  logic [7:0]               inv_entry,
    input  logic                     inv_field,
    input  logic [31:0]              inv_wdata,
    output logic                     inv_ack,
    output logic [31:0]              inv_rdata,

    // STATUS
    output logic                     inv_clear_busy,
    output logic                     busy,
    output logic [1:0][15:0]         upd_cycles,

    // BANK PORTS
    output logic                     bank_rd_buf,
    output logic [2*LANES-1:0]       bank_rd_valid,
    output logic [2*LANES-1:0][7:0]  bank_rd_index,
    input  logic [2*LANES-1:0][63:0] bank_rd_data,
    output logic                     bank_wr_buf,
    output logic [2*LANES-1:0]       bank_wr_valid,
    output logic [2*LANES-1:0][7:0]  bank_wr_index,
    output logic [2*LANES-1:0][63:0] bank_wr_data
);

    localparam int LAST = LANES - 1;
    localparam int GAIN_DELAY = 5;

    localparam logic [2:0] STATE_IDLE = 3'd0;
    localparam logic [2:0] STATE_LOAD = 3'd1;
    localparam logic [2:0] STATE_WAIT = 3'd2;
    localparam logic [2:0] STATE_RUN = 3'd3;
    localparam logic [2:0] STATE_LAND = 3'd4;

    // Pass kinds. With two lanes the UPDATE pass chains P = E x S into Y = P x gq.
    // With one lane UPDATE forms P and a GAIN pass forms Y.
    localparam logic [2:0] KIND_FORWARD = 3'd0;
    localparam logic [2:0] KIND_FSPLIT = 3'd1;
    localparam logic [2:0] KIND_UPDATE = 3'd2;
    localparam logic [2:0] KIND_GAIN = 3'd3;
    localparam logic [2:0] KIND_ISPLIT = 3'd4;
    localparam logic [2:0] KIND_INVERSE = 3'd5;

    localparam logic [1:0] MODE_BFLY = 2'd0;
    localparam logic [1:0] MODE_FSPLIT = 2'd1;
    localparam logic [1:0] MODE_ISPLIT = 2'd2;
    localparam logic [1:0] MODE_MUL = 2'd3;

    localparam logic [8:0] TRANSFORM_LAST = (LANES == 2) ? 9'd63 : 9'd127;
    localparam logic [8:0] SPLIT_LAST = (LANES == 2) ? 9'd64 : 9'd128;
    localparam logic [8:0] UPDATE_LAST = 9'd255;

    function automatic logic [7:0] reverse8(input logic [7:0] value);
        logic [7:0] result;
        for (int b = 0; b < 8; b++)
            result[b] = value[7-b];
        return result;
    endfunction

    // sum x 1024, sign-extended to 32 bits
    function automatic logic [31:0] scaled(input logic [19:0] sum);
        return {{2{sum[19]}}, sum, 10'd0};
    endfunction

    // JOB AND PASS STATE
    logic [2:0]  state;
    logic        act;
    logic [1:0]  job_seen;
    logic        older;
    logic [1:0]  job_rise;
    logic        job_pick;
    logic        load_buf;
    logic        read_buf;
    logic        store_buf;
    logic [2:0]  kind;
    logic [2:0]  stage;
    logic        issuing;
    logic [8:0]  issue_count;
    logic [8:0]  write_count;
    logic [8:0]  write_next;
    logic [8:0]  pass_last;
    logic [15:0] cycles;
    logic        is_transform;
    logic        is_split;
    logic        is_update;
    logic        chain;
    logic        write_event;
    logic        pass_end;
    logic        final_pass;
    logic [2:0]  next_kind;
    logic [2:0]  next_stage;
    logic        run;

    // LOAD
    logic [9:0]  wedge_count;
    logic [19:0] even_sum;
    logic        word_valid;
    logic [7:0]  word_index;
    logic [19:0] word_even;
    logic [19:0] word_odd;
    logic        load_take;
    logic [19:0] load_value;

    // STORE
    logic        store_start;
    logic        store_active;
    logic        store_reading;
    logic        store_rd_valid;
    logic [7:0]  store_rd_index;

    // LANE SIDE
    logic [LANES-1:0]        gen_valid;
    logic [LANES-1:0][7:0]   gen_a;
    logic [LANES-1:0][7:0]   gen_b;
    logic [LANES-1:0]        gen_b_used;
    logic [LANES-1:0]        gen_zero;
    logic [LANES-1:0]        gen_self;
    logic [LANES-1:0][7:0]   gen_twiddle;
    logic [LANES-1:0][7:0]   put_a;
    logic [LANES-1:0][7:0]   put_b;
    logic [LANES-1:0]        put_b_used;
    logic [LANES-1:0][7:0]   write_a;
    logic [LANES-1:0][7:0]   write_b;
    logic [LANES-1:0]        write_b_used;

    logic [LANES-1:0]        request_valid;
    logic [LANES-1:0][7:0]   request_a;
    logic [LANES-1:0][7:0]   request_b;
    logic [LANES-1:0]        request_b_used;
    logic [LANES-1:0][3:0]   request_zero;
    logic [LANES-1:0][3:0]   request_self;
    logic [LANES-1:0][2:0]   request_pending;
    logic [LANES-1:0][7:0]   request_twiddle;

    logic [LANES-1:0]        lane_in_valid;
    logic [LANES-1:0]        lane_in_zero;
    logic [LANES-1:0]        lane_in_self;
    logic [LANES-1:0][63:0]  lane_in_a;
    logic [LANES-1:0][63:0]  lane_in_b;
    logic [LANES-1:0][31:0]  lane_in_w;
    logic [LANES-1:0][1:0]   lane_mode;
    logic [LANES-1:0]        lane_shift6;
    logic [LANES-1:0]        lane_clamp;
    logic [LANES-1:0]        lane_out_valid;
    logic [LANES-1:0]        lane_out_zero;
    logic [LANES-1:0][63:0]  lane_out_a;
    logic [LANES-1:0][63:0]  lane_out_b;
    logic [LANES-1:0][15:0]  twiddle_re;
    logic [LANES-1:0][15:0]  twiddle_im;
    logic                    twiddle_enable;
    logic                    twiddle_inverse;

    // SENSITIVITY TABLES
    logic [8:0]              clear_count;
    logic                    clearing;
    logic                    inv_read;
    logic                    access_go;
    logic                    access_busy;
    logic [2:0]              access_pipe;
    logic [2:0]              update_pipe;
    logic [1:0]              inv_en;
    logic [1:0]              inv_we;
    logic [1:0][7:0]         inv_addr;
    logic [1:0][47:0]        inv_din;
    logic [1:0][47:0]        inv_mask;
    logic [1:0]              inv_en_q;
    logic [1:0]              inv_we_q;
    logic [1:0][7:0]         inv_addr_q;
    logic [1:0][47:0]        inv_din_q;
    logic [1:0][47:0]        inv_mask_q;
    logic [1:0][47:0]        inv_dout;
    logic [47:0]             update_entry;
    logic [47:0]             access_entry;
    logic [15:0]             q_operand;
    logic [31:0]             gain_product;
    logic                    inv_gclk;
    logic                    inv_pins_active;
    logic                    gain_gclk;
    logic                    gain_active;
    logic [31:0]             sensitivity;
    logic [13:0]             gq;
    logic [13:0]             gq256;
    logic [27:0]             limit;
    logic [15:0]             gain;
    logic [15:0]             q256;
    logic [GAIN_DELAY-1:0][13:0] gq_delay;

    // JOB ORDER
    // older names the actuator whose request was seen first while both are raised.
    assign job_rise = job_req & ~job_seen;
    assign job_pick = (job_req == 2'b11) ? older : !job_req[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_seen <= 2'b00;
            older <= 1'b0;
        end else begin
            job_seen <= job_req;
            if (job_rise == 2'b01 && job_seen[1])
                older <= 1'b1;
            else if (job_rise == 2'b10 && job_seen[0])
                older <= 1'b0;
            else if (job_rise == 2'b11)
                older <= 1'b0;
        end
    end

    // PASS DECODE
    assign is_transform = kind == KIND_FORWARD || kind == KIND_INVERSE;
    assign is_split = kind == KIND_FSPLIT || kind == KIND_ISPLIT;
    assign is_update = kind == KIND_UPDATE || kind == KIND_GAIN;
    assign chain = LANES == 2 && kind == KIND_UPDATE;
    assign run = state == STATE_RUN;
    assign pass_last = is_transform ? TRANSFORM_LAST : (is_split ? SPLIT_LAST : UPDATE_LAST);
    assign write_event = run && lane_out_valid[chain ? LAST : 0];
    assign pass_end = write_event && write_count == pass_last;
    assign write_next = pass_end ? 9'd0 : write_count + 9'(write_event);
    assign final_pass = kind == KIND_INVERSE && stage == 3'd7;

    always_comb begin
        next_kind = kind;
        next_stage = 3'd0;
        case (kind)
            KIND_FORWARD: begin
                if (stage == 3'd7)
                    next_kind = KIND_FSPLIT;
                else
                    next_stage = stage + 3'd1;
            end
            KIND_FSPLIT: next_kind = KIND_UPDATE;
            KIND_UPDATE: next_kind = (LANES == 2) ? KIND_ISPLIT : KIND_GAIN;
            KIND_GAIN: next_kind = KIND_ISPLIT;
            KIND_ISPLIT: next_kind = KIND_INVERSE;
            default: next_stage = stage + 3'd1;
        endcase
    end

    // MAIN STATE
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            act <= 1'b0;
            job_ack <= 2'b00;
            load_buf <= 1'b0;
            read_buf <= 1'b0;
            store_buf <= 1'b1;
            kind <= KIND_FORWARD;
            stage <= 3'd0;
            issuing <= 1'b0;
            issue_count <= 9'd0;
            write_count <= 9'd0;
            cycles <= 16'd0;
            upd_cycles <= '0;
        end else begin
            job_ack <= 2'b00;
            case (state)
                STATE_IDLE: begin
                    if (job_req != 2'b00) begin
                        state <= STATE_LOAD;
                        act <= job_pick;
                        job_ack <= job_pick ? 2'b10 : 2'b01;
                        load_buf <= !store_buf;
                    end
                end
                STATE_LOAD: begin
                    if (wedge_count[9] && !word_valid)
                        state <= STATE_WAIT;
                end
                STATE_WAIT: begin
                    if (!store_reading && !clearing) begin
                        state <= STATE_RUN;
                        read_buf <= load_buf;
                        kind <= KIND_FORWARD;
                        stage <= 3'd0;
                        issuing <= 1'b1;
                        issue_count <= 9'd0;
                        write_count <= 9'd0;
                        cycles <= 16'd0;
                    end
                end
                STATE_RUN: begin
                    if (cycles != 16'hffff)
                        cycles <= cycles + 16'd1;
                    if (issuing) begin
                        issue_count <= issue_count + 9'd1;
                        if (issue_count == pass_last)
                            issuing <= 1'b0;
                    end
                    write_count <= write_next;
                    if (pass_end) begin
                        if (final_pass) begin
                            state <= STATE_LAND;
                            upd_cycles[act] <= cycles;
                        end else begin
                            kind <= next_kind;
                            stage <= next_stage;
                            read_buf <= !read_buf;
                            issuing <= 1'b1;
                            issue_count <= 9'd0;
                        end
                    end
                end
                default: begin
                    if (!store_active) begin
                        state <= STATE_IDLE;
                        store_buf <= !read_buf;
                    end
                end
            endcase
        end
    end

    assign store_start = state == STATE_LAND && !store_active;
    assign busy = state != STATE_IDLE || store_active;

    // LOAD
    // Wedges 2n and 2n + 1 form word n, which is written at address br8(n).
    assign ld_ready[0] = state == STATE_LOAD && !act && !wedge_count[9];
    assign ld_ready[1] = state == STATE_LOAD && act && !wedge_count[9];
    assign load_take = |(ld_valid & ld_ready);
    assign load_value = ld_data[act];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wedge_count <= 10'd0;
            word_valid <= 1'b0;
        end else begin
            if (state == STATE_IDLE)
                wedge_count <= 10'd0;
            else if (load_take)
                wedge_count <= wedge_count + 10'd1;
            word_valid <= load_take && wedge_count[0];
        end
    end

    always_ff @(posedge clk) begin
        if (load_take && !wedge_count[0])
            even_sum <= load_value;
        if (load_take && wedge_count[0]) begin
            word_index <= reverse8(wedge_count[8:1]);
            word_even <= even_sum;
            word_odd <= load_value;
        end
    end

    // STORE
    zap_seq_store u_store (
        .clk        (clk),
        .rst_n      (rst_n),
        .start      (store_start),
        .start_act  (act),
        .active     (store_active),
        .reading    (store_reading),
        .rd_valid   (store_rd_valid),
        .rd_index   (store_rd_index),
        .rd_data    (bank_rd_data[0]),
        .st_valid   (st_valid),
        .st_ready   (st_ready),
        .st_act     (st_act),
        .st_wedge   (st_wedge),
        .st_data    (st_data)
    );

    // LANES
    assign twiddle_enable = run && (is_transform || is_split);
    assign twiddle_inverse = kind == KIND_INVERSE || kind == KIND_ISPLIT;

    for (genvar l = 0; l < LANES; l++) begin : g_lane

        // Issue side: the operation of issue_count, requested from the banks a cycle later.
        zap_seq_schedule #(.LANES(LANES), .LANE(l)) u_issue (
            .transform (is_transform),
            .split     (is_split),
            .stage     (stage),
            .count     (issue_count),
            .valid     (gen_valid[l]),
            .index_a   (gen_a[l]),
            .index_b   (gen_b[l]),
            .b_used    (gen_b_used[l]),
            .zero      (gen_zero[l]),
            .self      (gen_self[l]),
            .twiddle   (gen_twiddle[l])
        );

        // Write side: the same operation again, counted by the results leaving the lanes.
        // The indices of the next result are registered, which keeps the schedule off the
        // path from the lane outputs to the bank pins.
        zap_seq_schedule #(.LANES(LANES), .LANE(l)) u_write (
            .transform (is_transform),
            .split     (is_split),
            .stage     (stage),
            .count     (write_next),
            .valid     (),
            .index_a   (put_a[l]),
            .index_b   (put_b[l]),
            .b_used    (put_b_used[l]),
            .zero      (),
            .self      (),
            .twiddle   ()
        );

        always_ff @(posedge clk) begin
            write_a[l] <= (kind == KIND_ISPLIT) ? reverse8(put_a[l]) : put_a[l];
            write_b[l] <= (kind == KIND_ISPLIT) ? reverse8(put_b[l]) : put_b[l];
            write_b_used[l] <= put_b_used[l];
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                request_valid[l] <= 1'b0;
                request_pending[l] <= 3'd0;
            end else begin
                request_valid[l] <= run && issuing && gen_valid[l];
                request_pending[l] <= {request_pending[l][1:0], request_valid[l]};
            end
        end

        always_ff @(posedge clk) begin
            request_a[l] <= gen_a[l];
            request_b[l] <= gen_b[l];
            request_b_used[l] <= gen_b_used[l];
            request_twiddle[l] <= gen_twiddle[l];
            request_zero[l] <= {request_zero[l][2:0], gen_zero[l]};
            request_self[l] <= {request_self[l][2:0], gen_self[l]};
        end

        zap_twiddle u_twiddle (
            .clk      (clk),
            .scan_en  (scan_en),
            .enable   (twiddle_enable),
            .index    (request_twiddle[l]),
            .inverse  (twiddle_inverse),
            .w_re     (twiddle_re[l]),
            .w_im     (twiddle_im[l])
        );

        // Lane operands arrive with the bank data, three cycles after the request.
        // In the chained update the last lane takes the first lane's P instead.
        always_comb begin
            lane_in_valid[l] = request_pending[l][2];
            lane_in_zero[l] = request_zero[l][3];
            lane_in_self[l] = request_self[l][3];
            lane_in_a[l] = bank_rd_data[2*l];
            lane_in_b[l] = bank_rd_data[2*l+1];
            lane_in_w[l] = {twiddle_re[l], twiddle_im[l]};
            lane_mode[l] = MODE_BFLY;
            lane_shift6[l] = 1'b0;
            lane_clamp[l] = 1'b0;
            case (kind)
                KIND_FSPLIT: lane_mode[l] = MODE_FSPLIT;
                KIND_ISPLIT: lane_mode[l] = MODE_ISPLIT;
                KIND_UPDATE: begin
                    lane_mode[l] = MODE_MUL;
                    if (l == 0) begin
                        lane_in_w[l] = sensitivity;
                        lane_shift6[l] = 1'b1;
                    end else begin
                        lane_in_valid[l] = lane_out_valid[0];
                        lane_in_zero[l] = lane_out_zero[0];
                        lane_in_self[l] = 1'b0;
                        lane_in_a[l] = lane_out_a[0];
                        lane_in_w[l] = {2'd0, gq_delay[GAIN_DELAY-1], 2'd0, lane_out_zero[0] ? gq256 : 14'd0};
                        lane_clamp[l] = 1'b1;
                    end
                end
                KIND_GAIN: begin
                    lane_mode[l] = MODE_MUL;
                    lane_in_w[l] = {2'd0, gq, 2'd0, request_zero[l][3] ? gq256 : 14'd0};
                    lane_clamp[l] = 1'b1;
                end
                default: lane_mode[l] = MODE_BFLY;
            endcase
        end

        zap_lane u_lane (
            .clk       (clk),
            .rst_n     (rst_n),
            .scan_en   (scan_en),
            .mode      (lane_mode[l]),
            .shift6    (lane_shift6[l]),
            .clamp     (lane_clamp[l]),
            .limit     (limit),
            .in_valid  (lane_in_valid[l]),
            .in_zero   (lane_in_zero[l]),
            .in_self   (lane_in_self[l]),
            .in_a      (lane_in_a[l]),
            .in_b      (lane_in_b[l]),
            .in_w      (lane_in_w[l]),
            .out_valid (lane_out_valid[l]),
            .out_zero  (lane_out_zero[l]),
            .out_a     (lane_out_a[l]),
            .out_b     (lane_out_b[l])
        );

    end

    // BANK READ PORTS
    always_comb begin
        bank_rd_buf = store_buf;
        bank_rd_valid = '0;
        bank_rd_index = '0;
        if (run) begin
            bank_rd_buf = read_buf;
            for (int l = 0; l < LANES; l++) begin
                bank_rd_valid[2*l] = request_valid[l];
                bank_rd_valid[2*l+1] = request_valid[l] && request_b_used[l];
                bank_rd_index[2*l] = request_a[l];
                bank_rd_index[2*l+1] = request_b[l];
            end
        end else begin
            bank_rd_valid[0] = store_rd_valid;
            bank_rd_index[0] = store_rd_index;
        end
    end

    // BANK WRITE PORTS
    // The inverse split writes to bit-reversed addresses. The update writes word k
    // through port a of the last lane.
    always_comb begin
        bank_wr_buf = load_buf;
        bank_wr_valid = '0;
        bank_wr_index = '0;
        bank_wr_data = '0;
        if (run) begin
            bank_wr_buf = !read_buf;
            if (is_update) begin
                bank_wr_valid[2*LAST] = lane_out_valid[LAST];
                bank_wr_index[2*LAST] = write_count[7:0];
                bank_wr_data[2*LAST] = lane_out_a[LAST];
            end else begin
                for (int l = 0; l < LANES; l++) begin
                    bank_wr_valid[2*l] = lane_out_valid[l];
                    bank_wr_valid[2*l+1] = lane_out_valid[l] && write_b_used[l];
                    bank_wr_index[2*l] = write_a[l];
                    bank_wr_index[2*l+1] = write_b[l];
                    bank_wr_data[2*l] = lane_out_a[l];
                    bank_wr_data[2*l+1] = lane_out_b[l];
                end
            end
        end else begin
            bank_wr_valid[0] = word_valid;
            bank_wr_index[0] = word_index;
            bank_wr_data[0] = {scaled(word_even), scaled(word_odd)};
        end
    end

    // INV CLEAR AND REGISTER PORT
    // A register access to INVa waits while the learning update of actuator a runs,
    // and every access waits for the clear after reset.
    assign clearing = !clear_count[8];
    assign inv_clear_busy = clearing;
    assign inv_read = run && is_update && issuing;
    assign access_go = inv_req && !clearing && !access_busy && !(run && is_update && inv_act == act);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_count <= 9'd0;
            access_busy <= 1'b0;
            access_pipe <= 3'd0;
            update_pipe <= 3'd0;
            inv_ack <= 1'b0;
        end else begin
            if (clearing)
                clear_count <= clear_count + 9'd1;
            if (access_go)
                access_busy <= 1'b1;
            else if (inv_ack)
                access_busy <= 1'b0;
            access_pipe <= {access_pipe[1:0], access_go};
            update_pipe <= {update_pipe[1:0], inv_read};
            inv_ack <= access_pipe[2];
        end
    end

    always_comb begin
        for (int i = 0; i < 2; i++) begin
            inv_en[i] = 1'b0;
            inv_we[i] = 1'b0;
            inv_addr[i] = inv_entry;
            inv_din[i] = inv_field ? {32'd0, inv_wdata[15:0]} : {inv_wdata, 16'd0};
            inv_mask[i] = inv_field ? {32'd0, 16'hffff} : {32'hffff_ffff, 16'd0};
            if (clearing) begin
                inv_en[i] = 1'b1;
                inv_we[i] = 1'b1;
                inv_addr[i] = clear_count[7:0];
                inv_din[i] = 48'd0;
                inv_mask[i] = {48{1'b1}};
            end else if (inv_read && act == 1'(i)) begin
                inv_en[i] = 1'b1;
                inv_addr[i] = issue_count[7:0];
            end else if (access_go && inv_act == 1'(i)) begin
                inv_en[i] = 1'b1;
                inv_we[i] = inv_write;
            end
        end
    end

    assign inv_pins_active = |inv_en;

    zap_clock_gate u_inv_gate (
        .clk         (clk),
        .enable      (inv_pins_active),
        .test_enable (scan_en),
        .gclk        (inv_gclk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inv_en_q <= 2'b00;
            inv_we_q <= 2'b00;
        end else begin
            inv_en_q <= inv_en;
            inv_we_q <= inv_we;
        end
    end

    always_ff @(posedge inv_gclk) begin
        inv_addr_q <= inv_addr;
        inv_din_q <= inv_din;
        inv_mask_q <= inv_mask;
    end

    zap_sram_256x48 u_inv0 (
        .clk   (clk),
        .en    (inv_en_q[0]),
        .we    (inv_we_q[0]),
        .addr  (inv_addr_q[0]),
        .wdata (inv_din_q[0]),
        .bmask (inv_mask_q[0]),
        .rdata (inv_dout[0])
    );

    zap_sram_256x48 u_inv1 (
        .clk   (clk),
        .en    (inv_en_q[1]),
        .we    (inv_we_q[1]),
        .addr  (inv_addr_q[1]),
        .wdata (inv_din_q[1]),
        .bmask (inv_mask_q[1]),
        .rdata (inv_dout[1])
    );

    // The requester holds inv_act and inv_field until the acknowledge.
    assign access_entry = inv_dout[inv_act];

    always_ff @(posedge clk) begin
        if (access_pipe[2])
            inv_rdata <= inv_field ? {16'd0, access_entry[15:0]} : access_entry[47:16];
    end

    // UPDATE OPERANDS
    // gq = (g x Q) >> 18 comes from the table entry. During the forward split the
    // multiplier forms gq256 from Q256 instead, and gq256 holds it for the update.
    assign update_entry = inv_dout[act];
    assign q_operand = update_pipe[2] ? update_entry[15:0] : q256;
    assign gain_product = gain * q_operand;
    assign gain_active = run && (kind == KIND_FSPLIT || is_update);

    zap_clock_gate u_gain_gate (
        .clk         (clk),
        .enable      (gain_active),
        .test_enable (scan_en),
        .gclk        (gain_gclk)
    );

    always_ff @(posedge gain_gclk) begin
        limit <= upd_limit[act];
        gain <= upd_gain[act];
        q256 <= upd_q256[act];
        sensitivity <= update_entry[47:16];
        gq <= gain_product[31:18];
        if (kind == KIND_FSPLIT)
            gq256 <= gq;
    end

    // The chained lane takes gq five cycles later, when P of the same bin leaves lane 0.
    if (LANES == 2) begin : g_chain
        always_ff @(posedge gain_gclk) begin
            gq_delay[0] <= gq;
            for (int d = 1; d < GAIN_DELAY; d++)
                gq_delay[d] <= gq_delay[d-1];
        end
    end

    // CHECKS
    assert property (@(posedge clk) disable iff (!rst_n) !(inv_read && access_go && inv_act == act));
    assert property (@(posedge clk) disable iff (!rst_n) (run && issuing) |-> !store_reading);

endmodule
