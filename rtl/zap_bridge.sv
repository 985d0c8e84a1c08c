// Four-phase request and acknowledge bridge from the hclk domain into the clk domain.
module zap_bridge (
    // HCLK SIDE
    input  logic        hclk,
    input  logic        hrst_n,
    input  logic        addr_load,
    input  logic [13:2] addr_in,
    input  logic        write_in,
    input  logic        wdata_load,
    input  logic [31:0] wdata_in,
    input  logic        req_set,
    input  logic        req_clear,
    output logic        ack_seen,
    output logic [31:0] rdata_hold,

    // CLK SIDE
    input  logic        clk,
    input  logic        rst_n,
    output logic        acc_valid,
    output logic        acc_cancel,
    output logic [13:2] acc_addr,
    output logic        acc_write,
    output logic [31:0] acc_wdata,
    input  logic        acc_done,
    input  logic [31:0] acc_rdata
);

    localparam logic [1:0] STATE_IDLE = 2'd0;
    localparam logic [1:0] STATE_BUSY = 2'd1;
    localparam logic [1:0] STATE_ACK = 2'd2;

    logic [13:2] addr_hold;
    logic        write_hold;
    logic [31:0] wdata_hold;
    logic        req;
    logic        req_seen;
    logic        ack;
    logic        withdrawn;          // the request fell during the access
    logic [1:0]  state;

    // HOLDING REGISTERS, HCLK SIDE
    // They have no reset, because hresetn alone must not change what the clk side samples.
    always_ff @(posedge hclk) begin
        if (addr_load) begin
            addr_hold <= addr_in;
            write_hold <= write_in;
        end
        if (wdata_load)
            wdata_hold <= wdata_in;
    end

    // REQUEST
    always_ff @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n)
            req <= 1'b0;
        else if (req_set)
            req <= 1'b1;
        else if (req_clear)
            req <= 1'b0;
    end

    // The acknowledge synchronizer comes out of reset showing a high acknowledge, so
    // after hresetn no request rises before the real acknowledge has been seen low.
    zap_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_sync_ack (
        .clk   (hclk),
        .rst_n (hrst_n),
        .d     (ack),
        .q     (ack_seen)
    );

    // CLK SIDE
    zap_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_sync_req (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (req),
        .q     (req_seen)
    );

    // An access whose request fell at any time ends without an acknowledge, even if a
    // new request has risen since. That request is then served as an access of its own.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            ack <= 1'b0;
            withdrawn <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    withdrawn <= 1'b0;
                    if (req_seen)
                        state <= STATE_BUSY;
                end
                STATE_BUSY: begin
                    if (!req_seen)
                        withdrawn <= 1'b1;
                    if (acc_done) begin
                        if (req_seen & ~withdrawn) begin
                            ack <= 1'b1;
                            state <= STATE_ACK;
                        end else begin
                            state <= STATE_IDLE;
                        end
                    end
                end
                default: begin
                    if (!req_seen) begin
                        ack <= 1'b0;
                        state <= STATE_IDLE;
                    end
                end
            endcase
        end
    end

    // ACCESS COPY, CLK SIDE
    // The access runs from a copy taken when it starts, because a table access can
    // outlive a request that hresetn withdrew, and a new transfer may then reload the
    // holding registers.
    always_ff @(posedge clk) begin
        if ((state == STATE_IDLE) & req_seen) begin
            acc_addr <= addr_hold;
            acc_write <= write_hold;
            acc_wdata <= wdata_hold;
        end
    end

    assign acc_valid = (state == STATE_BUSY);
    assign acc_cancel = withdrawn | ~req_seen;

    // READ DATA HOLDING REGISTER, CLK SIDE
    always_ff @(posedge clk) begin
        if ((state == STATE_BUSY) & acc_done & req_seen & ~withdrawn)
            rdata_hold <= acc_rdata;
    end

endmodule
