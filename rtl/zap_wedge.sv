// Wedge interface of one actuator, with its PES sums in ACC.
module zap_wedge (
    input  logic        clk,
    input  logic        rst_n,

    // PES PORT
    input  logic        pes_valid,
    input  logic [8:0]  pes_wedge,
    input  logic [15:0] pes_data,
    output logic        pes_ready,

    // SETTINGS
    input  logic        enable,
    input  logic [3:0]  cfg_nm1,
    input  logic [15:0] cfg_gain,
    input  logic [27:0] cfg_limit,
    input  logic [15:0] cfg_q256,

    // JOB
    output logic        job_req,
    input  logic        job_ack,
    output logic [15:0] upd_gain,
    output logic [27:0] upd_limit,
    output logic [15:0] upd_q256,
    output logic [15:0] upd_window,
    input  logic        store_done,

    // LOAD STREAM
    output logic        ld_valid,
    input  logic        ld_ready,
    output logic [19:0] ld_data,

    // STATUS
    output logic        clear_busy,
    output logic        job_pending,
    output logic [15:0] windows,
    output logic [9:0]  missed,
    output logic        miss_event
);

    localparam logic [8:0] LAST_WEDGE = 9'd511;

    // PES QUEUE
    logic [8:0]  queue_wedge [2];
    logic [15:0] queue_data [2];
    logic [1:0]  queue_count;
    logic [1:0]  queue_count_next;
    logic        queue_head;
    logic        queue_tail;
    logic        queue_push;
    logic        queue_pop;
    logic        head_valid;
    logic [8:0]  head_wedge;
    logic [15:0] head_data;

    // WINDOW STATE
    logic        enabled;            // CTRL.EN, registered at the wedge interface
    logic        window_active;
    logic        prev_valid;
    logic [8:0]  prev_wedge;
    logic [3:0]  revolution;
    logic [3:0]  active_nm1;
    logic [15:0] active_gain;
    logic [27:0] active_limit;
    logic [15:0] active_q256;
    logic [4:0]  update_count;       // N of the update set, 1 to 16
    logic        update_held;

    // HEAD STEP
    logic        compared;           // the flags below hold the head's comparisons
    logic        is_wrap;
    logic        last_revolution;
    logic        last_wedge;
    logic        below_clear;
    logic        pass_restart;
    logic        step_enable;
    logic        normal_end;
    logic        end_free;
    logic        add_allowed;
    logic        step_drop;
    logic        step_start;
    logic        step_wrap;
    logic        step_fallback;
    logic        step_next_revolution;
    logic        step_add;
    logic        window_end;
    logic        abandon;

    // CLEAR, LOAD AND SCRUB PASSES
    logic        clear_active;       // clear after reset
    logic        clear_active_next;
    logic        load_owed;          // window ended, its load has not cleared every wedge
    logic        load_active;
    logic        scrub_owed;         // abandoned window waits for the load to finish
    logic        scrub_active;
    logic [9:0]  clear_ptr;          // wedges cleared by the running pass
    logic [9:0]  read_ptr;

    // PES READ-MODIFY-WRITE
    logic [1:0]  rmw_stage;
    logic [8:0]  rmw_wedge;
    logic [15:0] rmw_pes;
    logic        pes_read;
    logic        pes_write;
    logic [4:0]  new_count;
    logic [19:0] new_sum;

    // ACC PORT
    logic        port_free;
    logic        pass_write;
    logic        load_read;
    logic        load_zero_pending;
    logic        last_zero_write;
    logic        acc_en;
    logic        acc_we;
    logic [8:0]  acc_addr;
    logic [31:0] acc_wdata;
    logic [31:0] acc_rdata;

    // LOAD DATA
    logic        load_read_1;
    logic        load_read_2;
    logic        load_last_1;
    logic        load_last_2;
    logic        load_miss;
    logic [19:0] load_value;
    logic [9:0]  missed_count;
    logic [9:0]  missed_total;
    logic [19:0] ld_fifo [2];
    logic [1:0]  ld_fifo_count;
    logic        ld_fifo_head;
    logic        ld_fifo_tail;
    logic        ld_pop;
    logic        load_credit;

    // QUEUE CONTROL
    assign queue_push = pes_valid & pes_ready;
    assign queue_count_next = queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
    assign head_valid = (queue_count != 2'd0);
    assign head_wedge = queue_wedge[queue_head];
    assign head_data = queue_data[queue_head];

    always_ff @(posedge clk) begin
        if (queue_push) begin
            queue_wedge[queue_tail] <= pes_wedge;
            queue_data[queue_tail] <= pes_data;
        end
    end

    assign clear_active_next = clear_active & (clear_ptr[8:0] != LAST_WEDGE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
            queue_head <= 1'b0;
            queue_tail <= 1'b0;
            pes_ready <= 1'b0;
        end else begin
            queue_count <= queue_count_next;
            if (queue_push)
                queue_tail <= ~queue_tail;
            if (queue_pop)
                queue_head <= ~queue_head;
            pes_ready <= ~clear_active_next & (queue_count_next != 2'd2);
        end
    end

    // HEAD COMPARISON
    // The head is compared in one cycle and stepped in the next, to keep the step short.
    // A pass that restarts in between voids the comparison with its clear pointer.
    assign pass_restart = window_end | abandon | (last_zero_write & load_active);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            compared <= 1'b0;
            is_wrap <= 1'b0;
            last_revolution <= 1'b0;
            last_wedge <= 1'b0;
            below_clear <= 1'b0;
        end else begin
            compared <= head_valid & ~compared;
            is_wrap <= prev_valid & (head_wedge <= prev_wedge);
            last_revolution <= (revolution == active_nm1);
            last_wedge <= (head_wedge == LAST_WEDGE);
            below_clear <= ({1'b0, head_wedge} < clear_ptr) & ~pass_restart;
        end
    end

    // HEAD STEP
    assign step_enable = compared & head_valid & (rmw_stage == 2'd0) & ~clear_active;
    assign normal_end = last_wedge & last_revolution;
    assign end_free = ~update_held & ~scrub_active & ~scrub_owed;

    // A PES of the new window waits until the running pass has cleared its wedge.
    assign add_allowed = ~scrub_owed & (~(load_owed | scrub_active) | below_clear);

    assign step_drop = step_enable & ~enabled;
    assign step_start = step_enable & enabled & ~window_active;
    assign step_wrap = step_enable & enabled & window_active & is_wrap;
    assign step_fallback = step_wrap & last_revolution & end_free;
    assign step_next_revolution = step_wrap & ~last_revolution;
    assign step_add = step_enable & enabled & window_active & ~is_wrap & add_allowed & (~normal_end | end_free);
    assign window_end = step_fallback | (step_add & normal_end);
    assign queue_pop = step_drop | step_add;
    assign abandon = window_active & ~enabled;

    // WINDOW CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enabled <= 1'b0;
            window_active <= 1'b0;
            prev_valid <= 1'b0;
            prev_wedge <= 9'd0;
            revolution <= 4'd0;
            active_nm1 <= 4'd0;
            active_gain <= 16'd0;
            active_limit <= 28'd0;
            active_q256 <= 16'd0;
        end else begin
            enabled <= enable;
            if (abandon) begin
                window_active <= 1'b0;
                prev_valid <= 1'b0;
            end else if (step_start) begin
                window_active <= 1'b1;
                prev_valid <= 1'b0;
                revolution <= 4'd0;
            end else if (step_next_revolution) begin
                revolution <= revolution + 4'd1;
                prev_valid <= 1'b0;
            end else if (window_end) begin
                revolution <= 4'd0;
                prev_valid <= 1'b0;
            end else if (step_add) begin
                prev_valid <= 1'b1;
                prev_wedge <= head_wedge;
            end

            if (step_start | window_end) begin
                active_nm1 <= cfg_nm1;
                active_gain <= cfg_gain;
                active_limit <= cfg_limit;
                active_q256 <= cfg_q256;
            end
        end
    end

    // UPDATE SET AND JOB
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            update_count <= 5'd1;
            upd_gain <= 16'd0;
            upd_limit <= 28'd0;
            upd_q256 <= 16'd0;
            upd_window <= 16'd0;
            windows <= 16'd0;
            update_held <= 1'b0;
            job_req <= 1'b0;
        end else begin
            if (window_end) begin
                update_count <= {1'b0, active_nm1} + 5'd1;
                upd_gain <= active_gain;
                upd_limit <= active_limit;
                upd_q256 <= active_q256;
                upd_window <= windows + 16'd1;
                windows <= windows + 16'd1;
                update_held <= 1'b1;
                job_req <= 1'b1;
            end else begin
                if (job_ack)
                    job_req <= 1'b0;
                if (store_done)
                    update_held <= 1'b0;
            end
        end
    end

    assign job_pending = update_held;

    // PES READ-MODIFY-WRITE
    // One PES at a time, so no other PES access meets its wedge between read and write.
    assign pes_read = step_add;
    assign pes_write = (rmw_stage == 2'd2);
    assign new_count = acc_rdata[24:20] + 5'd1;
    assign new_sum = acc_rdata[19:0] + {{4{rmw_pes[15]}}, rmw_pes};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rmw_stage <= 2'd0;
        end else begin
            if (pes_read)
                rmw_stage <= 2'd1;
            else if (rmw_stage == 2'd1)
                rmw_stage <= 2'd2;
            else if (rmw_stage == 2'd2)
                rmw_stage <= 2'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (pes_read) begin
            rmw_wedge <= head_wedge;
            rmw_pes <= head_data;
        end
    end

    // ACC PORT
    assign port_free = ~pes_read & ~pes_write;
    assign load_zero_pending = load_active & (read_ptr != clear_ptr);
    assign pass_write = port_free & (clear_active | (scrub_active & ~clear_ptr[9]) | load_zero_pending);
    assign load_credit = ({1'b0, ld_fifo_count} + {2'b00, load_read_1} + {2'b00, load_read_2}) < 3'd2;
    assign load_read = port_free & load_active & (read_ptr == clear_ptr) & ~read_ptr[9] & load_credit;
    assign last_zero_write = pass_write & (clear_ptr[8:0] == LAST_WEDGE);

    assign acc_en = pes_read | pes_write | pass_write | load_read;
    assign acc_we = pes_write | pass_write;

    always_comb begin
        if (pes_read)
            acc_addr = head_wedge;
        else if (pes_write)
            acc_addr = rmw_wedge;
        else if (pass_write)
            acc_addr = clear_ptr[8:0];
        else
            acc_addr = read_ptr[8:0];
    end

    assign acc_wdata = pes_write ? {7'b0, new_count, new_sum} : 32'd0;

    zap_sram_512x32 u_acc (
        .clk   (clk),
        .en    (acc_en),
        .we    (acc_we),
        .addr  (acc_addr),
        .wdata (acc_wdata),
        .rdata (acc_rdata)
    );

    // PASS CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_active <= 1'b1;
            clear_ptr <= 10'd0;
            read_ptr <= 10'd0;
            load_owed <= 1'b0;
            load_active <= 1'b0;
            scrub_owed <= 1'b0;
            scrub_active <= 1'b0;
        end else begin
            clear_active <= clear_active_next;

            if (window_end) begin
                load_owed <= 1'b1;
                clear_ptr <= 10'd0;
            end else if (abandon & ~load_owed) begin
                scrub_active <= 1'b1;
                clear_ptr <= 10'd0;
            end else if (pass_write) begin
                clear_ptr <= clear_ptr + 10'd1;
            end

            if (abandon & load_owed)
                scrub_owed <= 1'b1;

            if (job_ack) begin
                load_active <= 1'b1;
                read_ptr <= 10'd0;
            end else if (load_read) begin
                read_ptr <= read_ptr + 10'd1;
            end

            // The scrub of an abandoned window follows the load that was owed.
            if (last_zero_write & load_active) begin
                load_active <= 1'b0;
                load_owed <= 1'b0;
                if (scrub_owed | (abandon & load_owed)) begin
                    scrub_owed <= 1'b0;
                    scrub_active <= 1'b1;
                    clear_ptr <= 10'd0;
                end
            end else if (last_zero_write & scrub_active & ~abandon) begin
                scrub_active <= 1'b0;
            end
        end
    end

    assign clear_busy = clear_active;

    // LOAD DATA
    assign load_miss = (acc_rdata[24:20] != update_count);
    assign load_value = load_miss ? 20'd0 : acc_rdata[19:0];
    assign missed_total = missed_count + {9'd0, load_miss};
    assign ld_pop = ld_valid & ld_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_read_1 <= 1'b0;
            load_read_2 <= 1'b0;
            load_last_1 <= 1'b0;
            load_last_2 <= 1'b0;
            missed_count <= 10'd0;
            missed <= 10'd0;
            miss_event <= 1'b0;
        end else begin
            load_read_1 <= load_read;
            load_read_2 <= load_read_1;
            load_last_1 <= load_read & (read_ptr[8:0] == LAST_WEDGE);
            load_last_2 <= load_last_1;
            miss_event <= 1'b0;

            if (job_ack)
                missed_count <= 10'd0;
            else if (load_read_2)
                missed_count <= missed_total;

            if (load_last_2) begin
                missed <= missed_total;
                miss_event <= (missed_total != 10'd0);
            end
        end
    end

    // LOAD FIFO
    always_ff @(posedge clk) begin
        if (load_read_2)
            ld_fifo[ld_fifo_tail] <= load_value;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ld_fifo_count <= 2'd0;
            ld_fifo_head <= 1'b0;
            ld_fifo_tail <= 1'b0;
        end else begin
            ld_fifo_count <= ld_fifo_count + {1'b0, load_read_2} - {1'b0, ld_pop};
            if (load_read_2)
                ld_fifo_tail <= ~ld_fifo_tail;
            if (ld_pop)
                ld_fifo_head <= ~ld_fifo_head;
        end
    end

    assign ld_valid = (ld_fifo_count != 2'd0);
    assign ld_data = ld_fifo[ld_fifo_head];

    // ASSERTIONS
    assert property (@(posedge clk) disable iff (!rst_n) !(queue_push && queue_count == 2'd2 && !queue_pop));
    assert property (@(posedge clk) disable iff (!rst_n) !(load_read_2 && ld_fifo_count == 2'd2 && !ld_pop));
    assert property (@(posedge clk) disable iff (!rst_n) !(job_ack && !job_req));
    assert property (@(posedge clk) disable iff (!rst_n) !(store_done && !update_held));
    assert property (@(posedge clk) disable iff (!rst_n) !(pass_write && rmw_stage != 2'd0 && clear_ptr[8:0] == rmw_wedge));

endmodule
