// Two ping-pong buffers of 256 complex words in eight banks, with the lane crossbars.
module zap_banks #(
    parameter int LANES = 2
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     scan_en,

    // READ PORTS
    input  logic                     rd_buf,
    input  logic [2*LANES-1:0]       rd_valid,
    input  logic [2*LANES-1:0][7:0]  rd_index,
    output logic [2*LANES-1:0][63:0] rd_data,   // three cycles after the request

    // WRITE PORTS
    input  logic                     wr_buf,
    input  logic [2*LANES-1:0]       wr_valid,
    input  logic [2*LANES-1:0][7:0]  wr_index,
    input  logic [2*LANES-1:0][63:0] wr_data
);

    localparam int PORTS = 2 * LANES;
    localparam int RETURN_STAGES = 3;

    function automatic logic [1:0] bank_of(input logic [7:0] index);
        return {index[0] ^ index[6], ^index};
    endfunction

    logic [PORTS-1:0][1:0] rd_bank;
    logic [PORTS-1:0][1:0] wr_bank;

    logic [1:0]            buffer_active;
    logic [1:0]            gclk;

    logic [7:0]            bank_read;
    logic [7:0]            bank_write;
    logic [7:0][5:0]       bank_addr;
    logic [7:0][63:0]      bank_wdata;

    logic [7:0]            en_q;
    logic [7:0]            we_q;
    logic [7:0][5:0]       addr_q;
    logic [7:0][63:0]      wdata_q;
    logic [7:0][63:0]      rdata;

    logic [PORTS-1:0][RETURN_STAGES-1:0][2:0] return_bank;

    // BANK MAPPING
    always_comb begin
        for (int p = 0; p < PORTS; p++) begin
            rd_bank[p] = bank_of(rd_index[p]);
            wr_bank[p] = bank_of(wr_index[p]);
        end
    end

    // WRITE AND READ CROSSBARS
    // Each bank takes at most one port, so the port fields are ORed together.
    always_comb begin
        for (int g = 0; g < 8; g++) begin
            bank_read[g] = 1'b0;
            bank_write[g] = 1'b0;
            bank_addr[g] = 6'd0;
            bank_wdata[g] = 64'd0;
            for (int p = 0; p < PORTS; p++) begin
                if (wr_valid[p] && {wr_buf, wr_bank[p]} == 3'(g)) begin
                    bank_write[g] = 1'b1;
                    bank_addr[g] = bank_addr[g] | wr_index[p][7:2];
                    bank_wdata[g] = bank_wdata[g] | wr_data[p];
                end
                if (rd_valid[p] && {rd_buf, rd_bank[p]} == 3'(g)) begin
                    bank_read[g] = 1'b1;
                    bank_addr[g] = bank_addr[g] | rd_index[p][7:2];
                end
            end
        end
    end

    // CLOCK GATES, one per buffer
    assign buffer_active[0] = (|rd_valid && !rd_buf) || (|wr_valid && !wr_buf);
    assign buffer_active[1] = (|rd_valid && rd_buf) || (|wr_valid && wr_buf);

    for (genvar u = 0; u < 2; u++) begin : g_gate
        zap_clock_gate u_gate (
            .clk         (clk),
            .enable      (buffer_active[u]),
            .test_enable (scan_en),
            .gclk        (gclk[u])
        );
    end

    // MACRO PIN REGISTERS
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            en_q <= 8'd0;
            we_q <= 8'd0;
        end else begin
            en_q <= bank_read | bank_write;
            we_q <= bank_write;
        end
    end

    for (genvar g = 0; g < 8; g++) begin : g_pins
        always_ff @(posedge gclk[g / 4]) begin
            addr_q[g] <= bank_addr[g];
            wdata_q[g] <= bank_wdata[g];
        end
    end

    // BANKS
    zap_sram_64x64 u_buf0 (.clk(clk), .en(en_q[0]), .we(we_q[0]), .addr(addr_q[0]), .wdata(wdata_q[0]), .rdata(rdata[0]));
    zap_sram_64x64 u_buf1 (.clk(clk), .en(en_q[1]), .we(we_q[1]), .addr(addr_q[1]), .wdata(wdata_q[1]), .rdata(rdata[1]));
    zap_sram_64x64 u_buf2 (.clk(clk), .en(en_q[2]), .we(we_q[2]), .addr(addr_q[2]), .wdata(wdata_q[2]), .rdata(rdata[2]));
    zap_sram_64x64 u_buf3 (.clk(clk), .en(en_q[3]), .we(we_q[3]), .addr(addr_q[3]), .wdata(wdata_q[3]), .rdata(rdata[3]));
    zap_sram_64x64 u_buf4 (.clk(clk), .en(en_q[4]), .we(we_q[4]), .addr(addr_q[4]), .wdata(wdata_q[4]), .rdata(rdata[4]));
    zap_sram_64x64 u_buf5 (.clk(clk), .en(en_q[5]), .we(we_q[5]), .addr(addr_q[5]), .wdata(wdata_q[5]), .rdata(rdata[5]));
    zap_sram_64x64 u_buf6 (.clk(clk), .en(en_q[6]), .we(we_q[6]), .addr(addr_q[6]), .wdata(wdata_q[6]), .rdata(rdata[6]));
    zap_sram_64x64 u_buf7 (.clk(clk), .en(en_q[7]), .we(we_q[7]), .addr(addr_q[7]), .wdata(wdata_q[7]), .rdata(rdata[7]));

    // READ RETURN
    // The bank of each read follows its data through the pin register, the macro and the
    // read register, and selects that bank's read register for the port.
    always_ff @(posedge clk) begin
        for (int p = 0; p < PORTS; p++) begin
            return_bank[p][0] <= {rd_buf, rd_bank[p]};
            for (int s = 1; s < RETURN_STAGES; s++)
                return_bank[p][s] <= return_bank[p][s-1];
        end
    end

    always_comb begin
        for (int p = 0; p < PORTS; p++)
            rd_data[p] = rdata[return_bank[p][RETURN_STAGES-1]];
    end

    // CHECKS
    // Both buffers in one direction would put a read and a write on one single-port bank.
    assert property (@(posedge clk) disable iff (!rst_n) (|rd_valid && |wr_valid) |-> rd_buf != wr_buf);
    for (genvar p = 0; p < PORTS; p++) begin : g_check
        for (genvar q = p + 1; q < PORTS; q++) begin : g_pair
            assert property (@(posedge clk) disable iff (!rst_n) (rd_valid[p] && rd_valid[q]) |-> rd_bank[p] != rd_bank[q]);
            assert property (@(posedge clk) disable iff (!rst_n) (wr_valid[p] && wr_valid[q]) |-> wr_bank[p] != wr_bank[q]);
        end
    end

endmodule
