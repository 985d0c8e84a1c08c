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
index a1bc554..9b5e3e7 100644
--- a/tb/zap_tb.sv
+++ b/tb/zap_tb.sv
@@ -49,6 +49,7 @@ module zap_tb;
     localparam logic [7:0] OP_LANDING      = 8'h1A;
     localparam logic [7:0] OP_PRELOAD      = 8'h1B;
     localparam logic [7:0] OP_SAT_CLEAR    = 8'h1C;
+    localparam logic [7:0] OP_EARLY_XFER   = 8'h1D;
     localparam logic [7:0] OP_PES_REV      = 8'h21;
     localparam logic [7:0] OP_PES_ONE      = 8'h22;
 
@@ -902,6 +903,7 @@ module zap_tb;
     int           ahb_next_id = 0;
     bit           ahb_error_first = 1'b0;
     int           ahb_wait = 0;
+    bit           ahb_at_release = 1'b0;
     bit           dut_data_phase = 1'b0;
 
     assign hready = dut_data_phase ? hreadyout : 1'b1;
@@ -993,7 +995,7 @@ module zap_tb;
                 end
             end else begin
                 accepted = 1'b1;
-                if (hclk_cycle - hresetn_rise_hcycle > 3 && (hreadyout !== 1'b1 || hresp !== 1'b0))
+                if (hreadyout !== 1'b1 || hresp !== 1'b0)
                     fail($sformatf("slave not idle with no transfer: hreadyout %b hresp %b", hreadyout, hresp));
             end
 
@@ -1025,6 +1027,17 @@ module zap_tb;
         end
     end
 
+    // When asked, a request queued during hresetn goes on the bus at the
+    // release, so that its address phase is sampled at the first hclk edge.
+    always @(posedge hresetn) begin
+        if (ahb_at_release && ahb_queue.size() > 0) begin
+            ahb_address_request = ahb_queue.pop_front();
+            ahb_address_busy = 1'b1;
+            drive_address(ahb_address_request, 1'b1);
+        end
+        ahb_at_release = 1'b0;
+    end
+
     task automatic cor_write_started(input logic [13:0] addr, input logic [31:0] data);
         int a;
         int w;
@@ -1362,9 +1375,63 @@ module zap_tb;
             after_hresetn();
     endtask
 
+    // hresetn alone from just after an hclk edge, with a transfer queued while
+    // it is low, so that its address phase is sampled at the first or second
+    // hclk edge after the release. The transfer must end OKAY with its effect
+    // or ERROR without it, as the read back shows.
+    task automatic early_transfer(input logic [13:0] addr, input bit write, input logic [31:0] wdata,
+                                  input logic [31:0] previous, input int edge_after, input int length_ns);
+        int          id;
+        int          resp;
+        logic [31:0] value;
+        string       kind;
+        string       outcome;
+        @(posedge hclk);
+        fork
+            pulse_reset(2, length_ns);
+            begin
+                wait (hresetn === 1'b0);
+                ahb_at_release = edge_after == 1;
+                ahb_issue(addr, write, 3'b010, wdata, 2'b10, 1'b1, id);
+            end
+        join
+        wait (ahb_done[id]);
+        ahb_finish(id, addr, write, wdata, RESP_EITHER, resp);
+        if (ahb_start[id] - hresetn_rise_hcycle + 1 != edge_after)
+            fail($sformatf("address phase to %h at hclk edge %0d after hresetn, expected edge %0d", addr,
+                           ahb_start[id] - hresetn_rise_hcycle + 1, edge_after));
+        if (resp != RESP_OKAY && resp != RESP_ERROR) begin
+            fail($sformatf("transfer to %h at hclk edge %0d after hresetn has no response", addr, edge_after));
+            return;
+        end
+        kind = write ? "write" : "read";
+        outcome = resp == RESP_OKAY ? "OKAY" : "ERROR";
+        $display("hresetn: %s %h at hclk edge %0d after the release, %s after %0d wait states", kind, addr,
+                 edge_after, outcome, ahb_wait);
+
+        ahb_read(addr, value);
+        if (write && resp == RESP_OKAY && value !== wdata)
+            fail($sformatf("write %h at hclk edge %0d after hresetn ended OKAY and was lost: read back %h, expected %h",
+                           addr, edge_after, value, wdata));
+        if (write && resp == RESP_ERROR && value !== previous)
+            fail($sformatf("write %h at hclk edge %0d after hresetn ended ERROR and took effect: read back %h, expected %h",
+                           addr, edge_after, value, previous));
+        if (!write && resp == RESP_OKAY && ahb_rdata[id] !== previous)
+            fail($sformatf("read %h at hclk edge %0d after hresetn ended OKAY with false data %h, the register holds %h",
+                           addr, edge_after, ahb_rdata[id], previous));
+        if (!write && value !== previous)
+            fail($sformatf("read back %h after the read at hclk edge %0d after hresetn: %h, expected %h",
+                           addr, edge_after, value, previous));
+
+        // Repeat a refused write as an ordinary transfer, so that the
+        // register holds what the case expects from here on.
+        if (write && resp == RESP_ERROR)
+            ahb_write(addr, wdata);
+    endtask
+
     // Return so that the next transfer's address phase is sampled at the
-    // third hclk edge after hresetn rises, the first one after the two-stage
-    // synchronizer has released.
+    // third hclk edge after hresetn rises. early_transfer covers the first
+    // and second edges.
     task automatic after_hresetn();
         @(posedge hclk);
         #1;
@@ -1603,6 +1670,11 @@ module zap_tb;
                               cases[pc + 3], arg[23]);
                     pc = pc + 4;
                 end
+                OP_EARLY_XFER: begin
+                    early_transfer(cases[pc + 1][13:0], arg[2], cases[pc + 2], cases[pc + 3], int'(arg[1:0]),
+                                   int'(arg[23:8]));
+                    pc = pc + 4;
+                end
                 default: begin
                     fail($sformatf("program: unknown command %h at %0d", word, pc));
                     break;
diff --git a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
index 1f1b773..53cc8e6 100644
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -44,6 +44,7 @@ OP_PIPELINED = 0x19
 OP_LANDING = 0x1A
 OP_PRELOAD = 0x1B
 OP_SAT_CLEAR = 0x1C
+OP_EARLY_XFER = 0x1D
 OP_PES_REV = 0x21
 OP_PES_ONE = 0x22
 
@@ -291,6 +292,17 @@ class Case:
         if which & RSTN:
             self.clk_reset()
 
+    def early_transfer(self, addr, edge, write=False, data=0, length_ns=40):
+        """hresetn alone, then a transfer whose address phase is sampled at the given hclk edge after the
+        release, 1 or 2, and a read back. The transfer must end OKAY with its effect or ERROR without it."""
+        assert edge in (1, 2) and 0x040 <= addr < 0x1000
+        status, previous = self.model.reg_read(addr)
+        assert status == 'OKAY'
+        if write:
+            assert self.model.reg_write(addr, u32(data)) == 'OKAY'
+            assert self.model.reg_read(addr) == ('OKAY', u32(data))
+        self.program += [(OP_EARLY_XFER << 24) | edge | (write << 2) | (length_ns << 8), addr, u32(data), previous]
+
     def rstn_set(self, value):
         self.program.append((OP_RSTN_SET << 24) | value)
         if not value:
@@ -1395,8 +1407,18 @@ def reset_clk():
 
 
 def reset_hclk():
-    """hresetn alone in each phase of the bridge handshake (Design review, item 6)."""
+    """hresetn alone in each phase of the bridge handshake (Design review, item 6), and transfers
+    on the first two hclk edges after its release."""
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
