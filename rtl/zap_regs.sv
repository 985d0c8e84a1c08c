// Register file of the clk domain and the routing of table accesses.
module zap_regs (
    input  logic             clk,
    input  logic             rst_n,

    // ACCESS FROM THE BRIDGE
    input  logic             acc_valid,
    input  logic             acc_cancel,
    input  logic [13:2]      acc_addr,
    input  logic             acc_write,
    input  logic [31:0]      acc_wdata,
    output logic             acc_done,
    output logic [31:0]      acc_rdata,

    // SETTINGS
    output logic [1:0]       enable,
    output logic [1:0][3:0]  cfg_nm1,
    output logic [1:0][15:0] cfg_gain,
    output logic [1:0][27:0] cfg_limit,
    output logic [1:0][15:0] cfg_q256,

    // STATUS SOURCES
    input  logic             clear_busy,
    input  logic [1:0]       job_pending,
    input  logic             seq_busy,
    input  logic [1:0]       store_done,
    input  logic [1:0]       drop_event,
    input  logic [1:0]       miss_event,
    input  logic [1:0][15:0] windows,
    input  logic [1:0][9:0]  missed,
    input  logic [1:0][15:0] dropped,
    input  logic [1:0][15:0] upd_cycles,

    // CORRECTION TABLE PORT
    output logic             cor_req,
    output logic             cor_act,
    output logic             cor_write,
    output logic [8:0]       cor_wedge,
    output logic [31:0]      cor_wdata,
    input  logic             cor_ack,
    input  logic [31:0]      cor_rdata,

    // SENSITIVITY TABLE PORT
    output logic             inv_req,
    output logic             inv_write,
    output logic             inv_act,
    output logic [7:0]       inv_entry,
    output logic             inv_field,
    output logic [31:0]      inv_wdata,
    input  logic             inv_ack,
    input  logic [31:0]      inv_rdata,

    // INTERRUPT
    output logic             irq_level
);

    localparam logic [2:0] STATE_IDLE = 3'd0;
    localparam logic [2:0] STATE_CLEAR_WAIT = 3'd1;
    localparam logic [2:0] STATE_COR = 3'd2;
    localparam logic [2:0] STATE_INV = 3'd3;
    localparam logic [2:0] STATE_DONE = 3'd4;

    logic [2:0]  state;
    logic [5:0]  irq_status;
    logic [5:0]  irq_enable;
    logic [5:0]  irq_set;
    logic [5:0]  irq_clear;

    // DECODE
    logic        space_local;
    logic        space_cor;
    logic        space_inv;
    logic        table_access;
    logic        actuator_reg;
    logic        reg_act;
    logic [2:0]  reg_index;
    logic        local_write;
    logic [31:0] local_rdata;

    assign space_local = (acc_addr[13:12] == 2'b00);
    assign space_cor = (acc_addr[13:12] == 2'b01);
    assign space_inv = (acc_addr[13:12] == 2'b10);
    assign table_access = space_cor | space_inv;
    assign actuator_reg = space_local & (acc_addr[11:7] == 5'd0) & acc_addr[6];
    assign reg_act = acc_addr[5];
    assign reg_index = acc_addr[4:2];
    assign local_write = (state == STATE_IDLE) & acc_valid & acc_write & space_local;

    // TABLE REQUEST FIELDS
    assign cor_act = acc_addr[11];
    assign cor_write = acc_write;
    assign cor_wedge = acc_addr[10:2];
    assign cor_wdata = acc_wdata;
    assign inv_act = acc_addr[11];
    assign inv_write = acc_write;
    assign inv_entry = acc_addr[10:3];
    assign inv_field = acc_addr[2];
    assign inv_wdata = acc_wdata;

    // LOCAL READ
    always_comb begin
        local_rdata = 32'd0;
        if (space_local & (acc_addr[11:4] == 8'd0)) begin
            case (acc_addr[3:2])
                2'd0: local_rdata = {30'd0, enable};
                2'd1: local_rdata = {28'd0, seq_busy, job_pending, clear_busy};
                2'd2: local_rdata = {26'd0, irq_status};
                default: local_rdata = {26'd0, irq_enable};
            endcase
        end else if (actuator_reg) begin
            case (reg_index)
                3'd0: local_rdata = {28'd0, cfg_nm1[reg_act]};
                3'd1: local_rdata = {16'd0, cfg_gain[reg_act]};
                3'd2: local_rdata = {4'd0, cfg_limit[reg_act]};
                3'd3: local_rdata = {16'd0, cfg_q256[reg_act]};
                3'd4: local_rdata = {16'd0, windows[reg_act]};
                3'd5: local_rdata = {22'd0, missed[reg_act]};
                3'd6: local_rdata = {16'd0, dropped[reg_act]};
                default: local_rdata = {16'd0, upd_cycles[reg_act]};
            endcase
        end
    end

    // ACCESS SEQUENCE
    // A table access waits for the clear after reset. Until its table request is raised
    // the bridge may still cancel it; after that it runs to the acknowledge.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            acc_done <= 1'b0;
            cor_req <= 1'b0;
            inv_req <= 1'b0;
        end else begin
            acc_done <= 1'b0;
            case (state)
                STATE_IDLE: begin
                    if (acc_valid) begin
                        if (table_access) begin
                            state <= STATE_CLEAR_WAIT;
                        end else begin
                            acc_done <= 1'b1;
                            state <= STATE_DONE;
                        end
                    end
                end
                STATE_CLEAR_WAIT: begin
                    if (acc_cancel) begin
                        acc_done <= 1'b1;
                        state <= STATE_DONE;
                    end else if (!clear_busy) begin
                        if (space_cor) begin
                            cor_req <= 1'b1;
                            state <= STATE_COR;
                        end else begin
                            inv_req <= 1'b1;
                            state <= STATE_INV;
                        end
                    end
                end
                STATE_COR: begin
                    if (cor_ack) begin
                        cor_req <= 1'b0;
                        acc_done <= 1'b1;
                        state <= STATE_DONE;
                    end
                end
                STATE_INV: begin
                    if (inv_ack) begin
                        inv_req <= 1'b0;
                        acc_done <= 1'b1;
                        state <= STATE_DONE;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if ((state == STATE_IDLE) & acc_valid & ~table_access)
            acc_rdata <= acc_write ? 32'd0 : local_rdata;
        else if ((state == STATE_CLEAR_WAIT) & acc_cancel)
            acc_rdata <= 32'd0;
        else if ((state == STATE_COR) & cor_ack)
            acc_rdata <= acc_write ? 32'd0 : cor_rdata;
        else if ((state == STATE_INV) & inv_ack)
            acc_rdata <= acc_write ? 32'd0 : inv_rdata;
    end

    // SETTINGS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable <= 2'b00;
            irq_enable <= 6'd0;
            cfg_nm1 <= '0;
            cfg_gain <= '0;
            cfg_limit <= '0;
            cfg_q256 <= '0;
        end else if (local_write) begin
            if (acc_addr[11:2] == 10'd0)
                enable <= acc_wdata[1:0];
            if (acc_addr[11:2] == 10'd3)
                irq_enable <= acc_wdata[5:0];
            if (actuator_reg & (reg_index == 3'd0))
                cfg_nm1[reg_act] <= acc_wdata[3:0];
            if (actuator_reg & (reg_index == 3'd1))
                cfg_gain[reg_act] <= acc_wdata[15:0];
            if (actuator_reg & (reg_index == 3'd2))
                cfg_limit[reg_act] <= acc_wdata[27:0];
            if (actuator_reg & (reg_index == 3'd3))
                cfg_q256[reg_act] <= acc_wdata[15:0];
        end
    end

    // INTERRUPTS
    assign irq_set = {miss_event, drop_event, store_done};
    assign irq_clear = (local_write & (acc_addr[11:2] == 10'd2)) ? acc_wdata[5:0] : 6'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            irq_status <= 6'd0;
            irq_level <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;
            irq_level <= |(irq_status & irq_enable);
        end
    end

    // ASSERTIONS
    assert property (@(posedge clk) disable iff (!rst_n) !(cor_req && inv_req));
    assert property (@(posedge clk) disable iff (!rst_n) !(acc_done && state != STATE_DONE));

endmodule
