// AHB-Lite slave on hclk in front of the bridge, with the interrupt output.
module zap_ahb (
    input  logic        hclk,
    input  logic        hrst_n,

    // AHB-LITE
    input  logic        hsel,
    input  logic [1:0]  htrans,
    input  logic [2:0]  hsize,
    input  logic [1:0]  haddr_low,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,
    output logic        irq,

    // FROM THE CLK DOMAIN
    input  logic        clk_rst_n,
    input  logic        irq_level,

    // BRIDGE
    output logic        addr_load,
    output logic        wdata_load,
    output logic        req_set,
    output logic        req_clear,
    input  logic        ack_seen,
    input  logic [31:0] rdata_hold
);

    localparam logic [2:0] STATE_IDLE = 3'd0;
    localparam logic [2:0] STATE_DATA = 3'd1;
    localparam logic [2:0] STATE_ACK_LOW = 3'd2;
    localparam logic [2:0] STATE_REQ = 3'd3;
    localparam logic [2:0] STATE_ERROR = 3'd4;

    logic [2:0] state;
    logic       clk_running;
    logic       clk_in_reset;
    logic       selected;
    logic       refused;

    // CLK DOMAIN RESET AND INTERRUPT
    // The reset is seen as released until the synchronizer has sampled it, so that a
    // transfer right after hresetn alone is not refused.
    zap_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b1)
    ) u_sync_clkrst (
        .clk   (hclk),
        .rst_n (hrst_n),
        .d     (clk_rst_n),
        .q     (clk_running)
    );

    zap_sync #(
        .WIDTH       (1),
        .RESET_VALUE (1'b0)
    ) u_sync_irq (
        .clk   (hclk),
        .rst_n (hrst_n),
        .d     (irq_level),
        .q     (irq)
    );

    assign clk_in_reset = ~clk_running;

    // TRANSFER DECODE
    assign selected = hsel & hready & htrans[1];
    assign refused = (hsize != 3'b010) | (haddr_low != 2'b00) | clk_in_reset;

    assign addr_load = (state == STATE_IDLE) & selected & ~refused;
    assign wdata_load = (state == STATE_DATA);
    assign req_set = ((state == STATE_DATA) | (state == STATE_ACK_LOW)) & ~clk_in_reset & ~ack_seen;
    assign req_clear = (state == STATE_REQ) & (clk_in_reset | ack_seen);

    // TRANSFER SEQUENCE
    always_ff @(posedge hclk or negedge hrst_n) begin
        if (!hrst_n) begin
            state <= STATE_IDLE;
            hreadyout <= 1'b1;
            hresp <= 1'b0;
            hrdata <= 32'd0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (selected & refused) begin
                        hreadyout <= 1'b0;
                        hresp <= 1'b1;
                        state <= STATE_ERROR;
                    end else if (selected) begin
                        hreadyout <= 1'b0;
                        hresp <= 1'b0;
                        state <= STATE_DATA;
                    end else begin
                        hreadyout <= 1'b1;
                        hresp <= 1'b0;
                    end
                end
                STATE_DATA, STATE_ACK_LOW: begin
                    if (clk_in_reset) begin
                        hresp <= 1'b1;
                        state <= STATE_ERROR;
                    end else if (!ack_seen) begin
                        state <= STATE_REQ;
                    end else begin
                        state <= STATE_ACK_LOW;
                    end
                end
                STATE_REQ: begin
                    if (clk_in_reset) begin
                        hresp <= 1'b1;
                        state <= STATE_ERROR;
                    end else if (ack_seen) begin
                        hrdata <= rdata_hold;
                        hreadyout <= 1'b1;
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    hreadyout <= 1'b1;
                    hresp <= 1'b1;
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

endmodule
