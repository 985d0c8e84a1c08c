diff --git a/rtl/zap_ahb.sv b/rtl/zap_ahb.sv
index 35894c7..018fc87 100644
--- a/rtl/zap_ahb.sv
+++ b/rtl/zap_ahb.sv
@@ -65,7 +65,9 @@ module zap_ahb (
     assign clk_in_reset = ~clk_running;
 
     // TRANSFER DECODE
-    assign selected = hsel & hready & htrans[1];
+    // A transfer seen during hresetn starts nothing and loads no holding register, so
+    // the clk side finds them as it last sampled them.
+    assign selected = hsel & hready & htrans[1] & hrst_n;
     assign refused = (hsize != 3'b010) | (haddr_low != 2'b00) | clk_in_reset;
 
     assign addr_load = (state == STATE_IDLE) & selected & ~refused;
@@ -125,4 +127,8 @@ module zap_ahb (
         end
     end
 
+    // ASSERTIONS
+    // The write data's load is held off by the state's reset, without a gate of its own.
+    assert property (@(posedge hclk) !hrst_n |-> !addr_load && !wdata_load);
+
 endmodule
diff --git a/rtl/zap_engine.sv b/rtl/zap_engine.sv
index fc27b47..97b91e1 100644
--- a/rtl/zap_engine.sv
+++ b/rtl/zap_engine.sv
@@ -54,7 +54,6 @@ module zap_engine #(
 
     // RESETS
     logic rst_n_sync;
-    logic hrst_n_sync;
 
     // SETTINGS AND STATUS
     logic [1:0]        enable;
@@ -144,7 +143,9 @@ module zap_engine #(
     logic [2*LANES-1:0][7:0]    bank_wr_index;
     logic [2*LANES-1:0][63:0]   bank_wr_data;
 
-    // RESET SYNCHRONIZERS
+    // RESET SYNCHRONIZER
+    // The hclk domain takes hresetn as it comes, because AHB-Lite releases it on an
+    // edge of hclk and a master may start a transfer on the next edge.
     zap_reset_sync u_reset_clk (
         .clk       (clk),
         .rst_n     (rst_n),
@@ -152,13 +153,6 @@ module zap_engine #(
         .rst_n_out (rst_n_sync)
     );
 
-    zap_reset_sync u_reset_hclk (
-        .clk       (hclk),
-        .rst_n     (hresetn),
-        .test_mode (test_mode),
-        .rst_n_out (hrst_n_sync)
-    );
-
     // WEDGE INTERFACES
     zap_wedge u_wedge0 (
         .clk         (clk),
@@ -379,7 +373,7 @@ module zap_engine #(
     // AHB SLAVE AND BRIDGE
     zap_ahb u_ahb (
         .hclk       (hclk),
-        .hrst_n     (hrst_n_sync),
+        .hrst_n     (hresetn),
         .hsel       (hsel),
         .htrans     (htrans),
         .hsize      (hsize),
@@ -401,7 +395,7 @@ module zap_engine #(
 
     zap_bridge u_bridge (
         .hclk       (hclk),
-        .hrst_n     (hrst_n_sync),
+        .hrst_n     (hresetn),
         .addr_load  (addr_load),
         .addr_in    (haddr[13:2]),
         .write_in   (hwrite),
diff --git a/tb/zap_tb.sv b/tb/zap_tb.sv
index a1bc554..02937b6 100644
--- a/tb/zap_tb.sv
+++ b/tb/zap_tb.sv
@@ -49,6 +49,8 @@ module zap_tb;
     localparam logic [7:0] OP_LANDING      = 8'h1A;
     localparam logic [7:0] OP_PRELOAD      = 8'h1B;
     localparam logic [7:0] OP_SAT_CLEAR    = 8'h1C;
+    localparam logic [7:0] OP_EARLY_XFER   = 8'h1D;
+    localparam logic [7:0] OP_HRESETN_BUS  = 8'h1E;
     localparam logic [7:0] OP_PES_REV      = 8'h21;
     localparam logic [7:0] OP_PES_ONE      = 8'h22;
 
@@ -130,7 +132,10 @@ module zap_tb;
     longint rstn_rise_cycle = -100000;
     longint rstn_fall_hcycle = 0;
     longint rstn_rise_hcycle = -100000;
+    bit     rstn_rise_bypassed = 1'b0;
+    longint hresetn_fall_hcycle = -100000;
     longint hresetn_rise_hcycle = -100000;
+    bit     hresetn_alone = 1'b0;
 
     always @(negedge rst_n) begin
         rstn_fall_cycle = cycle;
@@ -140,9 +145,31 @@ module zap_tb;
     always @(posedge rst_n) begin
         rstn_rise_cycle = cycle;
         rstn_rise_hcycle = hclk_cycle;
+        rstn_rise_bypassed = test_mode === 1'b1;
     end
 
-    always @(posedge hresetn) hresetn_rise_hcycle = hclk_cycle;
+    always @(negedge hresetn) hresetn_fall_hcycle = hclk_cycle;
+
+    // hresetn alone with rst_n settled
+    always @(posedge hresetn) begin
+        hresetn_rise_hcycle = hclk_cycle;
+        hresetn_alone = rst_n === 1'b1 && rstn_rise_hcycle >= rstn_fall_hcycle &&
+                        hresetn_fall_hcycle - rstn_rise_hcycle >= 16;
+    end
+
+    // CLK DOMAIN RELEASE
+    // The clk domain leaves reset on the second clk edge after rst_n rises.
+    longint  clk_release_hcycle = -100000;
+    realtime clk_release_time = 0;
+    realtime last_clk_rise = 0;
+
+    always @(posedge clk) begin
+        last_clk_rise = $realtime;
+        if (rst_n === 1'b1 && cycle == rstn_rise_cycle + 1) begin
+            clk_release_hcycle = hclk_cycle;
+            clk_release_time = $realtime;
+        end
+    end
 
     // SYNCHRONIZATION MARKS
     bit marks [256];
@@ -440,6 +467,7 @@ module zap_tb;
         int act;
         int wedge;
         bit ok;
+        int ready_edge;
         if (cycle < 4) begin
             for (int i = 0; i < 4; i++) response_valid[i] = 1'b0;
         end else if (rst_n === 1'b0) begin
@@ -449,12 +477,16 @@ module zap_tb;
             if (cor_rsp_data !== 32'h0) fail("cor_rsp_data not zero during rst_n");
             req_ready_high_since_reset = 1'b0;
         end else begin
-            // ready on the third edge after release, one cycle after the
-            // synchronizer releases the domain
-            if (cycle - rstn_rise_cycle <= 2 && cor_req_ready !== 1'b0 && test_mode !== 1'b1)
-                fail("cor_req_ready high before the clk domain left reset");
-            if (cycle - rstn_rise_cycle >= 3 && cor_req_ready !== 1'b1)
-                fail($sformatf("cor_req_ready low %0d cycles after rst_n released", cycle - rstn_rise_cycle));
+            // Ready on the third edge after release, one cycle after the
+            // synchronizer releases the domain. With test_mode at 1 the
+            // domain leaves reset with rst_n, so ready rises on the first edge.
+            ready_edge = rstn_rise_bypassed ? 1 : 3;
+            if (cycle - rstn_rise_cycle < ready_edge && cor_req_ready !== 1'b0)
+                fail($sformatf("cor_req_ready high after clk edge %0d since rst_n rose, test_mode %b, due high from edge %0d",
+                               cycle - rstn_rise_cycle, rstn_rise_bypassed, ready_edge));
+            if (cycle - rstn_rise_cycle >= ready_edge && cor_req_ready !== 1'b1)
+                fail($sformatf("cor_req_ready low after clk edge %0d since rst_n rose, test_mode %b, due high from edge %0d",
+                               cycle - rstn_rise_cycle, rstn_rise_bypassed, ready_edge));
             if (cor_req_ready === 1'b1)
                 req_ready_high_since_reset = 1'b1;
             else if (req_ready_high_since_reset)
@@ -902,8 +934,19 @@ module zap_tb;
     int           ahb_next_id = 0;
     bit           ahb_error_first = 1'b0;
     int           ahb_wait = 0;
+    bit           ahb_at_release = 1'b0;
     bit           dut_data_phase = 1'b0;
 
+    // TRANSFERS DURING HRESETN
+    // When asked, the bench drives NONSEQ writes and reads to one address on
+    // every hclk edge of an hresetn pulse, from the moment hresetn falls. No
+    // AHB-Lite master may do this; the slave must ignore them.
+    bit           hresetn_bus = 1'b0;
+    logic [13:0]  hresetn_bus_addr = '0;
+    logic [31:0]  hresetn_bus_data = '0;
+    bit           hresetn_bus_write = 1'b0;
+    int           hresetn_bus_count = 0;
+
     assign hready = dut_data_phase ? hreadyout : 1'b1;
 
     task automatic drive_address(input ahb_request_t request, input bit present);
@@ -923,7 +966,9 @@ module zap_tb;
     endtask
 
     always @(posedge hclk) begin : ahb_master
-        bit accepted;
+        bit     accepted;
+        longint edge_after;
+        string  kind;
         if (hresetn !== 1'b1) begin
             if (ahb_data_busy) begin
                 ahb_aborted[ahb_data_request.id] = 1'b1;
@@ -937,9 +982,14 @@ module zap_tb;
             ahb_data_busy = 1'b0;
             dut_data_phase <= 1'b0;
             ahb_error_first = 1'b0;
-            drive_address(ahb_address_request, 1'b0);
             if (hclk_cycle > 2 && hreadyout !== 1'b1) fail("hreadyout low during hresetn");
             if (hclk_cycle > 2 && hresp !== 1'b0) fail("hresp high during hresetn");
+            if (hresetn_bus && hsel === 1'b1 && htrans === 2'b10)
+                hresetn_bus_count = hresetn_bus_count + 1;
+            if (hresetn_bus)
+                drive_hresetn_bus();
+            else
+                drive_address(ahb_address_request, 1'b0);
         end else begin
             accepted = 1'b0;
             // data phase
@@ -968,6 +1018,15 @@ module zap_tb;
                             $display("[%0t] hclk_cycle %0d AHB %s %h data %h resp %b after %0d cycles", $realtime, hclk_cycle,
                                      ahb_data_request.write ? "write" : "read", ahb_data_request.addr,
                                      ahb_data_request.write ? ahb_data_request.wdata : hrdata, hresp, ahb_wait);
+                        // no ERROR on the first two edges after hresetn alone
+                        edge_after = ahb_start[ahb_data_request.id] - hresetn_rise_hcycle + 1;
+                        if (hresp === 1'b1 && hresetn_alone && !ahb_rstn_seen[ahb_data_request.id] &&
+                            ahb_data_request.size == 3'b010 && ahb_data_request.addr[1:0] == 2'b00 &&
+                            edge_after >= 1 && edge_after <= 2) begin
+                            kind = ahb_data_request.write ? "write" : "read";
+                            fail($sformatf("%s %h on hclk edge %0d after hresetn alone ended ERROR, expected OKAY",
+                                           kind, ahb_data_request.addr, edge_after));
+                        end
                         ahb_done[ahb_data_request.id] = 1'b1;
                         ahb_data_busy = 1'b0;
                         ahb_error_first = 1'b0;
@@ -993,7 +1052,7 @@ module zap_tb;
                 end
             end else begin
                 accepted = 1'b1;
-                if (hclk_cycle - hresetn_rise_hcycle > 3 && (hreadyout !== 1'b1 || hresp !== 1'b0))
+                if (hreadyout !== 1'b1 || hresp !== 1'b0)
                     fail($sformatf("slave not idle with no transfer: hreadyout %b hresp %b", hreadyout, hresp));
             end
 
@@ -1025,6 +1084,44 @@ module zap_tb;
         end
     end
 
+    // When asked, a request queued during hresetn goes on the bus at the
+    // release, so that its address phase is sampled at the first hclk edge.
+    always @(posedge hresetn) begin
+        if (ahb_at_release && ahb_queue.size() > 0) begin
+            ahb_address_request = ahb_queue.pop_front();
+            ahb_address_busy = 1'b1;
+            drive_address(ahb_address_request, 1'b1);
+        end else begin
+            if (ahb_at_release)
+                fail("no transfer was queued for the first hclk edge after hresetn");
+            if (hresetn_bus)
+                drive_address(ahb_address_request, 1'b0);
+        end
+        ahb_at_release = 1'b0;
+    end
+
+    always @(negedge hresetn) begin
+        if (hresetn_bus) begin
+            hresetn_bus_write = 1'b1;
+            drive_hresetn_bus();
+        end
+    end
+
+    // writes and reads in turn
+    task automatic drive_hresetn_bus();
+        ahb_request_t request;
+        request.addr = hresetn_bus_addr;
+        request.write = hresetn_bus_write;
+        request.size = 3'b010;
+        request.htrans = 2'b10;
+        request.select = 1'b1;
+        request.wdata = hresetn_bus_data;
+        request.id = '0;
+        drive_address(request, 1'b1);
+        hwdata <= hresetn_bus_data;
+        hresetn_bus_write = ~hresetn_bus_write;
+    endtask
+
     task automatic cor_write_started(input logic [13:0] addr, input logic [31:0] data);
         int a;
         int w;
@@ -1173,7 +1270,11 @@ module zap_tb;
             if (!cor_match(a, w, value, 1'b1))
                 fail($sformatf("COR%0d[%0d] read %h, expected one of %s", a, w, value, cor_candidates(a, w)));
         end else if ((value & mask) !== (expected & mask)) begin
-            fail($sformatf("read %h: %h, expected %h under mask %h", addr, value, expected, mask));
+            if (hresetn_bus && addr == hresetn_bus_addr)
+                fail($sformatf("read %h: %h, expected %h; the writes and reads driven to it during hresetn changed it",
+                               addr, value, expected));
+            else
+                fail($sformatf("read %h: %h, expected %h under mask %h", addr, value, expected, mask));
         end
         if (addr == ADDR_IRQ_STATUS)
             irq_status_read(value);
@@ -1329,7 +1430,9 @@ module zap_tb;
 
     // A reset asserted a chosen number of hclk cycles after the address
     // phase of a transfer, or before it when the number is negative; the
-    // outcome is judged by the reset rules.
+    // outcome is judged by the reset rules. After hresetn alone in a transfer
+    // the task returns while hresetn is still low, and the next transfer goes
+    // on the bus at the release, to be sampled at the first hclk edge.
     task automatic reset_in_transfer(input logic [13:0] addr, input bit write, input logic [31:0] wdata,
                                      input int which, input int after_cycles, input int length_ns,
                                      input bit held = 1'b0);
@@ -1351,20 +1454,164 @@ module zap_tb;
             repeat (after_cycles) @(posedge hclk);
             if (held && ahb_done[id])
                 fail($sformatf("transfer to %h ended before the reset", addr));
-            pulse_reset(which, length_ns);
+            if (which == 2) begin
+                fork
+                    pulse_reset(which, length_ns);
+                join_none
+                wait (hresetn === 1'b0);
+            end else begin
+                pulse_reset(which, length_ns);
+            end
         end
         wait (ahb_done[id]);
         ahb_finish(id, addr, write, wdata, RESP_EITHER, resp);
         if (resp == RESP_OKAY && !write && addr[13:12] == 2'b00 && addr[11:0] == 12'h0
             && which == 2 && ahb_rdata[id] !== expected_ctrl)
             fail($sformatf("CTRL read %h around hresetn, expected %h", ahb_rdata[id], expected_ctrl));
-        if (which[1])
+        if (which == 2 && hresetn === 1'b0)
+            ahb_at_release = 1'b1;
+        else if (which[1])
             after_hresetn();
     endtask
 
+    // Called while hresetn is low: queue a transfer so that its address phase
+    // is sampled at the given hclk edge after hresetn rises.
+    task automatic issue_after_hresetn(input logic [13:0] addr, input bit write, input logic [31:0] wdata,
+                                       input int edge_after, output int id);
+        if (edge_after == 1)
+            ahb_at_release = 1'b1;
+        if (edge_after > 2) begin
+            wait (hresetn === 1'b1);
+            repeat (edge_after - 2) @(posedge hclk);
+        end
+        ahb_issue(addr, write, 3'b010, wdata, 2'b10, 1'b1, id);
+    endtask
+
+    // hresetn alone or both resets, then a transfer whose address phase is
+    // sampled at a chosen hclk edge after the release, and a read back.
+    //
+    // hresetn alone falls just after an hclk edge. With rst_n settled the
+    // transfer must end OKAY with its effect: the AHB master fails an ERROR on
+    // the first two edges, and the read back shows the effect. Otherwise ERROR
+    // without effect is taken as well.
+    //
+    // Both resets take their minimum lengths, rst_n 60 ns and hresetn 40 ns,
+    // and rise together halfway between two rising hclk edges, at the one that
+    // puts the first clk edge about phase_ns after the release. The clk domain
+    // leaves reset on the second clk edge after rst_n rises. A transfer
+    // sampled before that edge must end ERROR without effect, one sampled on
+    // the first or second hclk edge after it may end either way, and a later
+    // one must end OKAY with its effect.
+    task automatic early_transfer(input logic [13:0] addr, input bit write, input logic [31:0] wdata,
+                                  input logic [31:0] previous, input int edge_after, input bit both,
+                                  input int length_ns, input real phase_ns);
+        int          id;
+        int          resp;
+        int          read_resp;
+        int          wait_states;
+        realtime     release_time;
+        realtime     first_clk;
+        real         offset;
+        longint      edge_after_clk;
+        logic [31:0] value;
+        string       resets;
+        string       kind;
+        string       outcome;
+        string       position;
+        resets = both ? "both resets" : "hresetn";
+        kind = write ? "write" : "read";
+
+        // start of the reset
+        @(posedge hclk);
+        if (both) begin
+            for (int tries = 0; tries <= 100; tries++) begin
+                // hclk runs at 10 ns, so a release 65 ns after its rising edge lies halfway to the next one.
+                release_time = $realtime + 65.0;
+                first_clk = last_clk_rise;
+                while (first_clk <= release_time)
+                    first_clk = first_clk + period_ns;
+                offset = first_clk - release_time - phase_ns;
+                if (offset > -0.65 && offset <= 0.65)
+                    break;
+                if (tries == 100) begin
+                    fail($sformatf("no hclk edge puts a clk edge %.1f ns after the release of both resets", phase_ns));
+                    break;
+                end
+                @(posedge hclk);
+            end
+        end
+
+        // resets and the transfer
+        fork
+            if (both) begin
+                #5.0;
+                assert_rstn();
+                #20.0;
+                hresetn = 1'b0;
+                #40.0;
+                rst_n = 1'b1;
+                hresetn = 1'b1;
+            end else begin
+                pulse_reset(2, length_ns);
+            end
+            begin
+                wait (hresetn === 1'b0);
+                issue_after_hresetn(addr, write, wdata, edge_after, id);
+            end
+        join
+        wait (ahb_done[id]);
+        ahb_finish(id, addr, write, wdata, RESP_EITHER, resp);
+        wait_states = ahb_wait;
+        if (ahb_start[id] - hresetn_rise_hcycle + 1 != edge_after)
+            fail($sformatf("address phase to %h at hclk edge %0d after %s, expected edge %0d", addr,
+                           ahb_start[id] - hresetn_rise_hcycle + 1, resets, edge_after));
+        if (resp != RESP_OKAY && resp != RESP_ERROR) begin
+            fail($sformatf("transfer to %h at hclk edge %0d after %s has no response", addr, edge_after, resets));
+            return;
+        end
+
+        // Read back, repeated while the slave still refuses after both resets.
+        ahb_access(addr, 1'b0, 3'b010, '0, both ? RESP_RETRY : RESP_OKAY, read_resp, value);
+        outcome = resp == RESP_OKAY ? "OKAY" : "ERROR";
+        position = "";
+        edge_after_clk = ahb_start[id] - clk_release_hcycle + 1;
+        if (both && edge_after_clk <= 0)
+            position = $sformatf(", before the clk domain left reset %.1f ns after the release",
+                                 clk_release_time - release_time);
+        else if (both)
+            position = $sformatf(", hclk edge %0d after the clk domain left reset %.1f ns after the release",
+                                 edge_after_clk, clk_release_time - release_time);
+        $display("%s: %s %h at hclk edge %0d after the release%s, %s after %0d wait states, reads back %h", resets,
+                 kind, addr, edge_after, position, outcome, wait_states, value);
+
+        // judgement
+        if (both && edge_after_clk <= 0 && resp != RESP_ERROR)
+            fail($sformatf("%s %h at hclk edge %0d after both resets, before the clk domain left reset, ended OKAY",
+                           kind, addr, edge_after));
+        if (both && edge_after_clk >= 3 && resp != RESP_OKAY)
+            fail($sformatf("%s %h at hclk edge %0d after both resets, edge %0d after the clk domain left reset, ended ERROR",
+                           kind, addr, edge_after, edge_after_clk));
+        if (write && resp == RESP_OKAY && value !== wdata)
+            fail($sformatf("write %h at hclk edge %0d after %s ended OKAY and was lost: read back %h, expected %h",
+                           addr, edge_after, resets, value, wdata));
+        if (write && resp == RESP_ERROR && value !== previous)
+            fail($sformatf("write %h at hclk edge %0d after %s ended ERROR and took effect: read back %h, expected %h",
+                           addr, edge_after, resets, value, previous));
+        if (!write && resp == RESP_OKAY && ahb_rdata[id] !== previous)
+            fail($sformatf("read %h at hclk edge %0d after %s ended OKAY with false data %h, the register holds %h",
+                           addr, edge_after, resets, ahb_rdata[id], previous));
+        if (!write && value !== previous)
+            fail($sformatf("read back %h after the read at hclk edge %0d after %s: %h, expected %h",
+                           addr, edge_after, resets, value, previous));
+
+        // Repeat a refused write as an ordinary transfer, so that the
+        // register holds what the case expects from here on.
+        if (write && resp == RESP_ERROR)
+            ahb_access(addr, 1'b1, 3'b010, wdata, both ? RESP_RETRY : RESP_OKAY, read_resp, value);
+    endtask
+
     // Return so that the next transfer's address phase is sampled at the
-    // third hclk edge after hresetn rises, the first one after the two-stage
-    // synchronizer has released.
+    // third hclk edge after hresetn rises.
     task automatic after_hresetn();
         @(posedge hclk);
         #1;
@@ -1603,6 +1850,27 @@ module zap_tb;
                               cases[pc + 3], arg[23]);
                     pc = pc + 4;
                 end
+                OP_EARLY_XFER: begin
+                    // arg[23:8] is the length of hresetn alone, or the clk phase of both resets in 0.1 ns
+                    early_transfer(cases[pc + 1][13:0], arg[3], cases[pc + 2], cases[pc + 3], int'(arg[2:0]), arg[4],
+                                   int'(arg[23:8]), real'(arg[23:8]) / 10.0);
+                    pc = pc + 4;
+                end
+                OP_HRESETN_BUS: begin
+                    if (arg[0]) begin
+                        hresetn_bus_addr = cases[pc + 1][13:0];
+                        hresetn_bus_data = cases[pc + 2];
+                        hresetn_bus_count = 0;
+                        hresetn_bus = 1'b1;
+                    end else begin
+                        hresetn_bus = 1'b0;
+                        $display("hresetn: %0d transfers to %h driven while hresetn was low", hresetn_bus_count,
+                                 hresetn_bus_addr);
+                        if (hresetn_bus_count == 0)
+                            fail("no transfer was driven during hresetn");
+                    end
+                    pc = pc + 3;
+                end
                 default: begin
                     fail($sformatf("program: unknown command %h at %0d", word, pc));
                     break;
diff --git a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
index 1f1b773..e83fb45 100644
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -44,6 +44,8 @@ OP_PIPELINED = 0x19
 OP_LANDING = 0x1A
 OP_PRELOAD = 0x1B
 OP_SAT_CLEAR = 0x1C
+OP_EARLY_XFER = 0x1D
+OP_HRESETN_BUS = 0x1E
 OP_PES_REV = 0x21
 OP_PES_ONE = 0x22
 
@@ -291,6 +293,39 @@ class Case:
         if which & RSTN:
             self.clk_reset()
 
+    def early_transfer(self, addr, edge, write=False, data=0, length_ns=40):
+        """hresetn alone, then a transfer whose address phase is sampled at the given hclk edge after the
+        release, 1 or 2, and a read back. With rst_n settled the transfer must end OKAY with its effect."""
+        assert edge in (1, 2) and 0x040 <= addr < 0x1000
+        status, previous = self.model.reg_read(addr)
+        assert status == 'OKAY'
+        if write:
+            assert self.model.reg_write(addr, u32(data)) == 'OKAY'
+            assert self.model.reg_read(addr) == ('OKAY', u32(data))
+        self.program += [(OP_EARLY_XFER << 24) | edge | (write << 3) | (length_ns << 8), addr, u32(data), previous]
+
+    def both_early_transfer(self, addr, edge, phase_ns, data):
+        """Both resets at their minimum lengths, released together between two hclk edges with the first
+        clk edge about phase_ns later, then a write whose address phase is sampled at the given hclk edge
+        after the release, 1 to 4, and a read back. The bench judges the write by the clk edge on which the
+        clk domain leaves reset, and repeats a refused write."""
+        assert 1 <= edge <= 4 and 0 < phase_ns < 10 and 0x040 <= addr < 0x1000
+        self.clk_reset()
+        status, previous = self.model.reg_read(addr)
+        assert status == 'OKAY'
+        assert self.model.reg_write(addr, u32(data)) == 'OKAY'
+        write, both = 1, 1
+        self.program += [(OP_EARLY_XFER << 24) | edge | (write << 3) | (both << 4) | (round(phase_ns * 10) << 8),
+                         addr, u32(data), previous]
+
+    def hresetn_bus(self, addr=None, data=0):
+        """From here on the bench drives NONSEQ writes of data and reads to addr on every hclk edge while
+        hresetn is low; None stops it. The slave must ignore them."""
+        if addr is None:
+            self.program += [OP_HRESETN_BUS << 24, 0, 0]
+        else:
+            self.program += [(OP_HRESETN_BUS << 24) | 1, addr, u32(data)]
+
     def rstn_set(self, value):
         self.program.append((OP_RSTN_SET << 24) | value)
         if not value:
@@ -1383,6 +1418,13 @@ def reset_clk():
         case.wait_clear()
         case.write(cor(0, 5), 1000 + after)
 
+    # rst_n at its minimum with the synchronizer bypassed
+    case.test_mode(1)
+    case.reset(RSTN, 60)
+    case.after_clk_reset()
+    case.read_cor(0, 5)
+    case.test_mode(0)
+
     # traffic after the last reset
     setup()
     window()
@@ -1395,29 +1437,45 @@ def reset_clk():
 
 
 def reset_hclk():
-    """hresetn alone in each phase of the bridge handshake (Design review, item 6)."""
+    """hresetn alone in each phase of the bridge handshake (Design review, item 6), transfers on the
+    first two hclk edges after its release, and transfers driven while it is low."""
     case, table, profile = reset_case("reset_hclk", 101)
+
+    # a write and a read on each of the first two edges after release
+    case.write(gain(0), 0x1916)
+    case.read(gain(0))
+    case.early_transfer(gain(0), 1, write=True, data=0x4C43)
+    case.early_transfer(gain(0), 2, write=True, data=0x2E71)
+    case.early_transfer(gain(0), 1)
+    case.early_transfer(gain(0), 2)
+
     reset_settings(case, table)
     case.write(cor(0, 5), 0x05050505)
     case.write(cor(0, 6), 0x06060606)
     case.pes_hold()
 
-    # a pending COR read, hresetn in each cycle of it, then a CTRL write in
-    # the first cycle after release and a read back
+    # Every hresetn from here to the traffic has writes and reads to LIMIT1
+    # on the bus while it is low, and LIMIT1 must keep its value.
+    case.hresetn_bus(limit(1), 0x5A5AA5A5)
+
+    # a pending COR read, hresetn in each cycle of it, then a CTRL write on
+    # the first hclk edge after release, which changes CTRL, and a read back
     for after in range(0, 16):
         case.reset_in_transfer(HRESETN, cor(0, 5), after, 40)
-        value = after % 4
-        case.write(CTRL, value)
+        case.write(CTRL, (after + 1) % 4)
         case.read(CTRL)
         case.read_cor(0, 6)
+        case.read(limit(1))
     # writes cut by hresetn may or may not be done
     for after in range(0, 16):
         case.reset_in_transfer(HRESETN, gain(0), after, 40, write=True, data=0x1000 + after)
-        case.write(q256(1), 0x8000)
+        case.write(q256(1), 0x7FFF if after % 2 == 0 else 0x8000)
         case.read(q256(1))
         case.read_either(gain(0), 0x8000 if after == 0 else 0x1000 + after - 1, 0x1000 + after)
         case.write(gain(0), 0x8000 if after == 15 else 0x1000 + after, apply=False)
+        case.read(limit(1))
     case.model.reg_write(gain(0), 0x8000)
+    case.hresetn_bus(None)
     case.write(CTRL, 3)
 
     # hresetn during traffic: the clk domain carries on
@@ -1434,8 +1492,8 @@ def reset_hclk():
     case.read(inv_s(0, 4))
     for after in range(0, 24, 3):
         case.reset_in_transfer(HRESETN, gain(1), after, 40)
-        case.write(CTRL, 3)
         case.read(gain(1))
+        case.write(CTRL, 3)
     case.wait_done(0)
     case.wait_done(1)
     for act in range(2):
@@ -1473,6 +1531,13 @@ def reset_both():
         case.read(gain(1), 0)
         case.wait_clear()
 
+    # released together, then a write on each of the first four hclk edges,
+    # with the clk domain leaving reset at three points of an hclk cycle
+    for phase_ns in (1.5, 4.5, 7.5):
+        for edge in range(1, 5):
+            case.both_early_transfer(gain(1), edge, phase_ns, 0x5100 + 0x10 * edge + round(phase_ns))
+    case.wait_clear()
+
     # together in mid-traffic, with hresetn at its own minimum
     setup()
     case.release()
@@ -1496,7 +1561,7 @@ def reset_both():
     for act in range(2):
         case.wait_frames(act)
 
-    # test_mode bypasses both synchronizers
+    # test_mode bypasses the clk synchronizer
     case.pes_hold()
     case.test_mode(1)
     case.reset(RSTN, 60)
