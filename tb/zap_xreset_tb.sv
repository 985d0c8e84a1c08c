`timescale 1ns / 1ps

module zap_xreset_tb;

    // REGISTER MAP
    localparam logic [13:0] ADDR_CTRL       = 14'h000;
    localparam logic [13:0] ADDR_STATUS     = 14'h004;
    localparam logic [13:0] ADDR_IRQ_STATUS = 14'h008;
    localparam logic [13:0] ADDR_IRQ_ENABLE = 14'h00C;

    // PORTS
    // Every input is defined from time 0, so any unknown output comes from the design.
    logic        fmt_ready = 1'b1;
    `include "zap_ports.svh"

    // The engine is the only slave, so it drives hready itself.
    assign hready = hreadyout;

    // SETTINGS
    string order;
    real   period_ns = 8.70;
    int    errors = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 50)
            $display("BENCH FAIL [%0t] %s", $realtime, message);
    endtask

    initial begin
        $timeformat(-9, 1, " ns", 12);
        if (!$value$plusargs("order=%s", order))
            order = "together";
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.70;
    end

    // CLOCKS
    initial begin
        #0.1;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    initial begin
        #3.17;
        forever #5.0 hclk = ~hclk;
    end

    // DOMAIN STATE
    // A domain is checked from the assertion of its reset on, and counts as out of
    // reset from the second rising edge of its clock after the release.
    bit clk_reset_seen = 1'b0;
    bit hclk_reset_seen = 1'b0;
    int clk_edges_out = 0;
    int hclk_edges_out = 0;
    bit clk_live;
    bit hclk_live;

    assign clk_live = clk_edges_out >= 2;
    assign hclk_live = hclk_edges_out >= 2;

    always @(negedge rst_n) clk_reset_seen = 1'b1;
    always @(negedge hresetn) hclk_reset_seen = 1'b1;

    always @(posedge clk) begin
        if (rst_n !== 1'b1)
            clk_edges_out <= 0;
        else if (clk_reset_seen && clk_edges_out < 2)
            clk_edges_out <= clk_edges_out + 1;
    end

    always @(posedge hclk) begin
        if (hresetn !== 1'b1)
            hclk_edges_out <= 0;
        else if (hclk_reset_seen && hclk_edges_out < 2)
            hclk_edges_out <= hclk_edges_out + 1;
    end

    // CLK DOMAIN OUTPUTS
    // Sampled mid-cycle, after the rising edge has updated every output register.
    longint clk_checks = 0;
    always @(negedge clk) begin
        if (clk_reset_seen) begin
            clk_checks = clk_checks + 1;
            if ($isunknown({pes0_ready, pes1_ready, cor_req_ready, cor_rsp_valid, fmt_valid, fmt_first, fmt_last}))
                fail($sformatf("unknown clk output: pes_ready %b%b cor_req_ready %b cor_rsp_valid %b fmt %b%b%b",
                               pes0_ready, pes1_ready, cor_req_ready, cor_rsp_valid, fmt_valid, fmt_first, fmt_last));
            if (cor_rsp_valid === 1'b0 && cor_rsp_data !== 32'h0)
                fail($sformatf("cor_rsp_data %h while cor_rsp_valid is low", cor_rsp_data));
            if (cor_rsp_valid === 1'b1 && $isunknown(cor_rsp_data))
                fail($sformatf("cor_rsp_data %h in a response", cor_rsp_data));
            if (fmt_valid === 1'b1 && $isunknown(fmt_data))
                fail($sformatf("fmt_data %h in an offered beat", fmt_data));
            if (rst_n === 1'b0 && {pes0_ready, pes1_ready, cor_req_ready, fmt_valid} !== 4'b0000)
                fail("a clk output is not low during rst_n");
        end
    end

    // HCLK DOMAIN OUTPUTS
    // irq follows a clk domain register, so it is judged once both domains have been reset.
    longint hclk_checks = 0;
    always @(negedge hclk) begin
        if (hclk_reset_seen) begin
            hclk_checks = hclk_checks + 1;
            if ($isunknown({hreadyout, hresp}))
                fail($sformatf("unknown AHB output: hreadyout %b hresp %b", hreadyout, hresp));
            if (clk_reset_seen && $isunknown(irq))
                fail("irq unknown");
            if (hresetn === 1'b0 && (hreadyout !== 1'b1 || hresp !== 1'b0))
                fail("AHB slave not idle during hresetn");
        end
    end

    // AHB MASTER
    // One transfer at a time. The data phase ends at the rising edge that samples
    // hreadyout high, and a read's hrdata must be known there.
    task automatic ahb(input logic [13:0] addr, input bit write, input logic [31:0] wdata,
                       output logic [31:0] rdata, output bit error);
        int waits;
        @(posedge hclk);
        #1;
        hsel = 1'b1;
        htrans = 2'b10;
        haddr = addr;
        hwrite = write;
        hsize = 3'b010;
        @(posedge hclk);
        #1;
        hsel = 1'b0;
        htrans = 2'b00;
        hwdata = wdata;
        waits = 0;
        forever begin
            @(posedge hclk);
            if (hreadyout === 1'b1)
                break;
            waits++;
            if (waits > 2000) begin
                fail($sformatf("transfer to %h never ended", addr));
                break;
            end
        end
        error = hresp === 1'b1;
        rdata = hrdata;
        if (!write && !error && $isunknown(hrdata))
            fail($sformatf("read %h returned %h", addr, hrdata));
    endtask

    task automatic ahb_write(input logic [13:0] addr, input logic [31:0] data);
        logic [31:0] rdata;
        bit          error;
        ahb(addr, 1'b1, data, rdata, error);
        if (error)
            fail($sformatf("write %h ended with ERROR", addr));
    endtask

    task automatic ahb_read(input logic [13:0] addr, output logic [31:0] data);
        bit error;
        ahb(addr, 1'b0, '0, data, error);
        if (error)
            fail($sformatf("read %h ended with ERROR", addr));
    endtask

    // LOOKUPS
    // One request every four cycles, the actuators in turn, which keeps to the
    // servo controller's rate of one per actuator in 8 cycles.
    int lookup_count = 0;
    always @(negedge clk) begin
        lookup_count <= lookup_count + 1;
        cor_req_valid <= lookup_count % 4 == 0;
        cor_req_act <= (lookup_count / 4) % 2 == 1;
        cor_req_wedge <= 9'((lookup_count * 37) % 512);
    end

    // PES STREAMS
    // One revolution for each actuator, a PES offered in every cycle.
    int pes_sent [2] = '{0, 0};
    bit pes_on = 1'b0;

    always @(posedge clk) begin
        if (pes0_valid === 1'b1 && pes0_ready === 1'b1)
            pes_sent[0] <= pes_sent[0] + 1;
        if (pes1_valid === 1'b1 && pes1_ready === 1'b1)
            pes_sent[1] <= pes_sent[1] + 1;
    end

    always @(negedge clk) begin
        pes0_valid <= pes_on && pes_sent[0] < 512;
        pes0_wedge <= 9'(pes_sent[0]);
        pes0_data <= 16'(pes_sent[0] * 13 - 3000);
        pes1_valid <= pes_on && pes_sent[1] < 512;
        pes1_wedge <= 9'(pes_sent[1]);
        pes1_data <= 16'(2000 - pes_sent[1] * 7);
    end

    // FRAMES
    int frames_ended = 0;
    always @(posedge clk) begin
        if (fmt_valid === 1'b1 && fmt_ready === 1'b1 && fmt_last === 1'b1)
            frames_ended <= frames_ended + 1;
    end

    // RESETS
    // Each reset is held for its minimum length, 60 ns for rst_n and 40 ns for
    // hresetn. rst_n falls before the first clk edge in every order, because the
    // design's assertions are not X-safe in a clk domain that was never reset.
    task automatic apply_resets();
        #1.3;
        case (order)
            "together": begin
                rst_n = 1'b0;
                hresetn = 1'b0;
                #40;
                hresetn = 1'b1;
                #20;
                rst_n = 1'b1;
            end
            "hclk_late": begin
                rst_n = 1'b0;
                #20;
                hresetn = 1'b0;
                #40;
                rst_n = 1'b1;
                hresetn = 1'b1;
            end
            "clk_first": begin
                rst_n = 1'b0;
                #40;
                hresetn = 1'b0;
                #20;
                rst_n = 1'b1;
                #20;
                hresetn = 1'b1;
            end
            default: fail($sformatf("unknown order %s", order));
        endcase
    endtask

    // MAIN
    initial begin : main
        logic [31:0] value;
        int          polls;

        apply_resets();
        wait (clk_live && hclk_live);
        repeat (4) @(posedge hclk);

        // the clears after rst_n
        polls = 0;
        do begin
            ahb_read(ADDR_STATUS, value);
            polls++;
        end while (value[0] !== 1'b0 && polls < 200);
        if (value[0] !== 1'b0)
            fail("the clear after rst_n never ended");
        repeat (8) @(posedge clk);
        if (pes0_ready !== 1'b1 || pes1_ready !== 1'b1)
            fail("PES ports not ready after the clear");

        // every table and register reads as known after the clear
        ahb_read(ADDR_CTRL, value);
        ahb_read(ADDR_IRQ_STATUS, value);
        ahb_read(14'h1000, value);
        ahb_read(14'h1FFC, value);
        ahb_read(14'h2000, value);
        ahb_read(14'h2FFC, value);

        // one window of one revolution on each actuator
        for (int a = 0; a < 2; a++) begin
            ahb_write(14'h040 + 14'(a * 14'h20), 32'h0);
            ahb_write(14'h044 + 14'(a * 14'h20), 32'h8000);
            ahb_write(14'h048 + 14'(a * 14'h20), 32'h00FF_FFFF);
            ahb_write(14'h04C + 14'(a * 14'h20), 32'h8000);
            ahb_write(14'h2008 + 14'(a * 14'h800), 32'h0080_0000);
            ahb_write(14'h200C + 14'(a * 14'h800), 32'hFFFF);
        end
        ahb_write(ADDR_IRQ_ENABLE, 32'h3);
        ahb_write(ADDR_CTRL, 32'h3);
        @(posedge clk);
        pes_on = 1'b1;

        wait (frames_ended == 2);
        repeat (100) @(posedge clk);
        ahb_read(ADDR_IRQ_STATUS, value);
        if (value[1:0] !== 2'b11)
            fail($sformatf("IRQ_STATUS %h after both frames", value));
        if (irq !== 1'b1)
            fail("irq low with DONE enabled");
        ahb_read(14'h1004, value);
        ahb_read(14'h1804, value);

        $display("%0d clk and %0d hclk cycles checked", clk_checks, hclk_checks);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    // WATCHDOG
    initial begin
        #200000;
        $display("BENCH FAIL watchdog: %0d frames ended, %0d and %0d PES taken", frames_ended, pes_sent[0], pes_sent[1]);
        $finish;
    end

endmodule
