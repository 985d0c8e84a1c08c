// Correction tables of both actuators with lookup, store and register access.
module zap_correction (
    input  logic             clk,
    input  logic             rst_n,

    // LOOKUP PORT
    input  logic             cor_req_valid,
    input  logic             cor_req_act,
    input  logic [8:0]       cor_req_wedge,
    output logic             cor_req_ready,
    output logic             cor_rsp_valid,
    output logic [31:0]      cor_rsp_data,

    // STORE STREAM
    input  logic             st_valid,
    output logic             st_ready,
    input  logic             st_act,
    input  logic [8:0]       st_wedge,
    input  logic [31:0]      st_data,
    output logic [1:0]       store_done,
    output logic [30:0]      store_magnitude,  // OR of the magnitudes of the store's new values

    // REGISTER PORT
    input  logic             reg_req,
    input  logic             reg_act,
    input  logic             reg_write,
    input  logic [8:0]       reg_wedge,
    input  logic [31:0]      reg_wdata,
    output logic             reg_ack,
    output logic [31:0]      reg_rdata,

    // READ PASS
    input  logic [1:0]       pass_req,
    input  logic [1:0][8:0]  pass_wedge,
    output logic [1:0]       pass_grant,
    output logic [1:0]       pass_valid,
    output logic [1:0][31:0] pass_data,

    // STATUS
    output logic             clear_busy
);

    localparam logic [8:0] LAST_WEDGE = 9'd511;

    // CLEAR
    logic        clear_active;
    logic [8:0]  clear_addr;

    // LOOKUP
    logic        req_valid_q;
    logic        req_act_q;
    logic [8:0]  req_wedge_q;
    logic        ready_seen;
    logic        lookup;
    logic [1:0]  lookup_hit;
    logic        rsp_valid_1;
    logic        rsp_act_1;
    logic        rsp_zero_1;
    logic [1:0]  rsp_select;

    // STORE INPUT FIFO
    logic        fifo_act [2];
    logic [8:0]  fifo_wedge [2];
    logic [31:0] fifo_inc [2];
    logic [1:0]  fifo_count;
    logic        fifo_head;
    logic        fifo_tail;
    logic        fifo_push;
    logic        head_valid;
    logic        head_act;
    logic [8:0]  head_wedge;
    logic [31:0] head_inc;

    // STORE ENTRIES
    logic        entry_act [4];
    logic [8:0]  entry_wedge [4];
    logic [31:0] entry_sum [4];
    logic [1:0]  issue_ptr;
    logic [1:0]  data_ptr;
    logic [1:0]  write_ptr;
    logic [1:0]  inflight;
    logic        sum_ready;
    logic        store_read;
    logic        store_write;
    logic        write_act;
    logic [8:0]  write_wedge;
    logic [31:0] write_value;
    logic [30:0] write_magnitude;
    logic [1:0]  write_hit;
    logic [1:0]  read_hit;
    logic        read_1;
    logic        read_2;
    logic        read_act_1;
    logic        read_act_2;
    logic [31:0] read_inc_1;
    logic [31:0] read_inc_2;

    // SATURATING ADD
    logic [31:0] sum_base;
    logic [32:0] sum_wide;
    logic [31:0] sum_sat;

    // REGISTER ACCESS
    logic        reg_busy;
    logic        reg_grant;
    logic [1:0]  reg_hit;
    logic        reg_read_1;
    logic        reg_read_2;

    // READ PASS
    logic [1:0]  pass_read_1;

    // MACRO PORTS
    logic [1:0]        cor_en;
    logic [1:0]        cor_we;
    logic [1:0][8:0]   cor_addr;
    logic [1:0][31:0]  cor_wdata;
    logic [1:0][31:0]  cor_rdata;

    // CLEAR AFTER RESET
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_active <= 1'b1;
            clear_addr <= 9'd0;
        end else if (clear_active) begin
            clear_addr <= clear_addr + 9'd1;
            if (clear_addr == LAST_WEDGE)
                clear_active <= 1'b0;
        end
    end

    assign clear_busy = clear_active;

    // LOOKUP CAPTURE
    // The request is taken only if cor_req_ready was high in its cycle, which the
    // delayed copy of the ready flop tells.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cor_req_ready <= 1'b0;
            ready_seen <= 1'b0;
            req_valid_q <= 1'b0;
        end else begin
            cor_req_ready <= 1'b1;
            ready_seen <= cor_req_ready;
            req_valid_q <= cor_req_valid;
        end
    end

    always_ff @(posedge clk) begin
        req_act_q <= cor_req_act;
        req_wedge_q <= cor_req_wedge;
    end

    assign lookup = req_valid_q & ready_seen;
    assign lookup_hit[0] = lookup & ~clear_active & ~req_act_q;
    assign lookup_hit[1] = lookup & ~clear_active & req_act_q;

    // LOOKUP RESPONSE
    // The wrappers' read registers hold the word in the response cycle, so only the
    // actuator select stands between them and cor_rsp_data. A response flop would make
    // the latency four cycles.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rsp_valid_1 <= 1'b0;
            rsp_act_1 <= 1'b0;
            rsp_zero_1 <= 1'b0;
            cor_rsp_valid <= 1'b0;
            rsp_select <= 2'b00;
        end else begin
            rsp_valid_1 <= lookup;
            rsp_act_1 <= req_act_q;
            rsp_zero_1 <= clear_active;
            cor_rsp_valid <= rsp_valid_1;
            rsp_select[0] <= rsp_valid_1 & ~rsp_act_1 & ~rsp_zero_1;
            rsp_select[1] <= rsp_valid_1 & rsp_act_1 & ~rsp_zero_1;
        end
    end

    assign cor_rsp_data = ({32{rsp_select[0]}} & cor_rdata[0]) | ({32{rsp_select[1]}} & cor_rdata[1]);

    // STORE ISSUE
    // Up to three read-modify-writes are in flight and writes go before new reads, which
    // keeps the store at two cycles a wedge between lookups.
    assign inflight = issue_ptr - write_ptr;
    assign sum_ready = (data_ptr != write_ptr);
    assign write_act = entry_act[write_ptr];
    assign write_wedge = entry_wedge[write_ptr];
    assign write_value = entry_sum[write_ptr];
    assign store_write = sum_ready & ~clear_active & ~lookup_hit[write_act];
    assign write_hit[0] = store_write & ~write_act;
    assign write_hit[1] = store_write & write_act;

    // STORE INPUT
    assign st_ready = ~clear_active & (fifo_count != 2'd2);
    assign fifo_push = st_valid & st_ready;
    assign head_valid = (fifo_count != 2'd0);
    assign head_act = fifo_act[fifo_head];
    assign head_wedge = fifo_wedge[fifo_head];
    assign head_inc = fifo_inc[fifo_head];

    always_ff @(posedge clk) begin
        if (fifo_push) begin
            fifo_act[fifo_tail] <= st_act;
            fifo_wedge[fifo_tail] <= st_wedge;
            fifo_inc[fifo_tail] <= st_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_count <= 2'd0;
            fifo_head <= 1'b0;
            fifo_tail <= 1'b0;
        end else begin
            fifo_count <= fifo_count + {1'b0, fifo_push} - {1'b0, store_read};
            if (fifo_push)
                fifo_tail <= ~fifo_tail;
            if (store_read)
                fifo_head <= ~fifo_head;
        end
    end

    // A pending register access stops new reads until its acknowledge.
    assign store_read = head_valid & ~clear_active & ~reg_req & (inflight != 2'd3) & ~lookup_hit[head_act] & ~write_hit[head_act];
    assign read_hit[0] = store_read & ~head_act;
    assign read_hit[1] = store_read & head_act;

    always_ff @(posedge clk) begin
        if (store_read) begin
            entry_act[issue_ptr] <= head_act;
            entry_wedge[issue_ptr] <= head_wedge;
        end
        read_act_1 <= head_act;
        read_inc_1 <= head_inc;
        read_act_2 <= read_act_1;
        read_inc_2 <= read_inc_1;
        if (read_2)
            entry_sum[data_ptr] <= sum_sat;
    end

    // SATURATING ADD
    assign sum_base = read_act_2 ? cor_rdata[1] : cor_rdata[0];
    assign sum_wide = {sum_base[31], sum_base} + {read_inc_2[31], read_inc_2};

    always_comb begin
        if (sum_wide[32] != sum_wide[31])
            sum_sat = sum_wide[32] ? 32'h8000_0000 : 32'h7fff_ffff;
        else
            sum_sat = sum_wide[31:0];
    end

    // STORE POINTERS
    assign write_magnitude = write_value[31] ? ~write_value[30:0] : write_value[30:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_ptr <= 2'd0;
            data_ptr <= 2'd0;
            write_ptr <= 2'd0;
            read_1 <= 1'b0;
            read_2 <= 1'b0;
            store_done <= 2'b00;
            store_magnitude <= 31'd0;
        end else begin
            read_1 <= store_read;
            read_2 <= read_1;
            if (store_read)
                issue_ptr <= issue_ptr + 2'd1;
            if (read_2)
                data_ptr <= data_ptr + 2'd1;
            if (store_write)
                write_ptr <= write_ptr + 2'd1;

            store_done[0] <= write_hit[0] & (write_wedge == LAST_WEDGE);
            store_done[1] <= write_hit[1] & (write_wedge == LAST_WEDGE);

            if (store_write) begin
                if (write_wedge == 9'd0)
                    store_magnitude <= write_magnitude;
                else
                    store_magnitude <= store_magnitude | write_magnitude;
            end
        end
    end

    // REGISTER ACCESS
    // The access waits until the store's read-modify-writes in flight are written.
    assign reg_grant = reg_req & ~reg_busy & ~clear_active & (inflight == 2'd0) & ~lookup_hit[reg_act];
    assign reg_hit[0] = reg_grant & ~reg_act;
    assign reg_hit[1] = reg_grant & reg_act;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reg_busy <= 1'b0;
            reg_read_1 <= 1'b0;
            reg_read_2 <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            reg_read_1 <= reg_grant & ~reg_write;
            reg_read_2 <= reg_read_1;
            reg_ack <= (reg_grant & reg_write) | reg_read_2;
            if (reg_grant)
                reg_busy <= 1'b1;
            else if (reg_ack)
                reg_busy <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (reg_read_2)
            reg_rdata <= reg_act ? cor_rdata[1] : cor_rdata[0];
    end

    // READ PASS
    always_comb begin
        for (int m = 0; m < 2; m++) begin
            pass_grant[m] = pass_req[m] & ~clear_active & ~lookup_hit[m] & ~write_hit[m] & ~reg_hit[m] & ~read_hit[m];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_read_1 <= 2'b00;
            pass_valid <= 2'b00;
        end else begin
            pass_read_1 <= pass_grant;
            pass_valid <= pass_read_1;
        end
    end

    assign pass_data = cor_rdata;

    // MACRO PORTS
    always_comb begin
        for (int m = 0; m < 2; m++) begin
            cor_en[m] = clear_active | lookup_hit[m] | write_hit[m] | reg_hit[m] | read_hit[m] | pass_grant[m];
            cor_we[m] = clear_active | write_hit[m] | (reg_hit[m] & reg_write);
            if (clear_active)
                cor_addr[m] = clear_addr;
            else if (lookup_hit[m])
                cor_addr[m] = req_wedge_q;
            else if (write_hit[m])
                cor_addr[m] = write_wedge;
            else if (reg_hit[m])
                cor_addr[m] = reg_wedge;
            else if (read_hit[m])
                cor_addr[m] = head_wedge;
            else
                cor_addr[m] = pass_wedge[m];
            if (clear_active)
                cor_wdata[m] = 32'd0;
            else if (write_hit[m])
                cor_wdata[m] = write_value;
            else
                cor_wdata[m] = reg_wdata;
        end
    end

    zap_sram_512x32 u_cor0 (
        .clk   (clk),
        .en    (cor_en[0]),
        .we    (cor_we[0]),
        .addr  (cor_addr[0]),
        .wdata (cor_wdata[0]),
        .rdata (cor_rdata[0])
    );

    zap_sram_512x32 u_cor1 (
        .clk   (clk),
        .en    (cor_en[1]),
        .we    (cor_we[1]),
        .addr  (cor_addr[1]),
        .wdata (cor_wdata[1]),
        .rdata (cor_rdata[1])
    );

    // ASSERTIONS
    assert property (@(posedge clk) disable iff (!rst_n) !(store_read && inflight == 2'd3));
    assert property (@(posedge clk) disable iff (!rst_n) !(reg_grant && inflight != 2'd0));
    assert property (@(posedge clk) disable iff (!rst_n) $onehot0({lookup_hit[0], write_hit[0], reg_hit[0], read_hit[0], pass_grant[0]}));
    assert property (@(posedge clk) disable iff (!rst_n) $onehot0({lookup_hit[1], write_hit[1], reg_hit[1], read_hit[1], pass_grant[1]}));

endmodule
