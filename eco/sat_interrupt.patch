--- a/design.json
+++ b/design.json
@@ -60,6 +60,9 @@
     "data": [
       "tests/cases"
     ],
+    "defines": [
+      "ZAP_CASE_DIR=\"tests/cases\""
+    ],
     "seconds": 40,
     "plusargs": [
       "+test=workload",
@@ -72,7 +75,8 @@
       "+test=tables",
       "+test=nyquist",
       "+test=missing",
-      "+test=collide"
+      "+test=collide",
+      "+test=sat"
     ]
   },
   "spec": "doc/spec.rst",
--- a/model/test_zap_model.py
+++ b/model/test_zap_model.py
@@ -210,7 +210,66 @@
     words = [(rng.randint(-2 ** 30, 2 ** 30), rng.randint(-2 ** 30, 2 ** 30)) for _ in range(256)]
     learned = zap.learn(words, [(32767, -32768, 65535)] * 256, 65535, 5000, 65535)
     assert max(max(abs(re), abs(im)) for re, im in learned) == 5000
-    assert zap.store([(1 << 31) - 5, -(1 << 31) + 5], [10, -10]) == [(1 << 31) - 1, -(1 << 31)]
+    assert zap.store([(1 << 31) - 5, -(1 << 31) + 5], [10, -10]) == ([(1 << 31) - 1, -(1 << 31)], [0, 1])
+    assert zap.store([(1 << 31) - 10, -(1 << 31) + 10, 7], [9, -10, 0]) == ([(1 << 31) - 1, -(1 << 31), 7], [])
+
+
+# SATURATION INTERRUPT
+
+def clamp_window(model, act, pes_value, preload):
+    """One revolution of constant PES after the listed COR words were written; returns the new IRQ_STATUS."""
+    for w, value in preload.items():
+        model.reg_write(zap.COR_BASE + zap.TABLE_STRIDE * act + 4 * w, value & 0xFFFFFFFF)
+    assert revolution(model, act, lambda w: pes_value)[-1][:2] == ('window_end', act)
+    return model.reg_read(zap.IRQ_STATUS)[1]
+
+
+def test_saturation_interrupt():
+    top = (1 << 31) - 1
+    bottom = -(1 << 31)
+    sat = [1 << zap.IRQ_SAT, 1 << (zap.IRQ_SAT + 1)]
+    done = [1 << zap.IRQ_DONE, 1 << (zap.IRQ_DONE + 1)]
+    for act in range(2):
+        model = engine(act=act)
+        inc = 4 * 1000
+        assert zap.update([1000] * 512, identity_inv(), IDENTITY_G, L_MAX, IDENTITY_G) == [inc] * 512
+
+        # exactly full scale is no clamp
+        status = clamp_window(model, act, 1000, {3: top - inc})
+        assert status == done[act] and model.actuators[act].last_clamps == []
+        assert model.lookup(act, 3) == top
+        model.reg_write(zap.IRQ_STATUS, 0xFF)
+        status = clamp_window(model, act, -1000, {3: bottom + inc})
+        assert status == done[act] and model.actuators[act].last_clamps == []
+        assert model.lookup(act, 3) == bottom
+
+        # +full scale, then -full scale; the other actuator's bit stays clear
+        model.reg_write(zap.IRQ_STATUS, 0xFF)
+        status = clamp_window(model, act, 1000, {100: top - inc + 1, 101: top - inc})
+        assert status == done[act] | sat[act] and model.actuators[act].last_clamps == [100]
+        assert model.lookup(act, 100) == top and model.lookup(act, 101) == top
+        model.reg_write(zap.IRQ_STATUS, sat[act])
+        assert model.reg_read(zap.IRQ_STATUS)[1] == done[act]
+        status = clamp_window(model, act, -1000, {100: 0, 101: 0, 200: bottom + inc - 1})
+        assert status == done[act] | sat[act] and model.actuators[act].last_clamps == [200]
+        assert model.lookup(act, 200) == bottom
+
+    # a set wins over a write of 1 in the same cycle, other bits keep their state
+    model = zap.ZapModel()
+    model.irq_cycle(sets=0x15)
+    model.irq_cycle(sets=sat[0], clears=0xFF)
+    assert model.reg_read(zap.IRQ_STATUS)[1] == sat[0]
+    model.irq_cycle(sets=sat[1] | done[0])
+    model.reg_write(zap.IRQ_STATUS, 0x3F)
+    assert model.reg_read(zap.IRQ_STATUS)[1] == sat[0] | sat[1]
+
+    # IRQ_ENABLE has eight bits and irq is the OR over all of them
+    model.reg_write(zap.IRQ_ENABLE, 0xFFFFFF3F)
+    assert model.reg_read(zap.IRQ_ENABLE)[1] == 0x3F and model.irq() is False
+    model.reg_write(zap.IRQ_ENABLE, sat[1])
+    assert model.irq() is True
+    model.reg_write(zap.IRQ_STATUS, sat[1])
+    assert model.irq() is False and model.reg_read(zap.IRQ_STATUS)[1] == sat[0]
 
 
 # WINDOWS
@@ -383,7 +442,7 @@
     assert model.reg_read(0x068) == ('OKAY', 0x0FFFFFFF)
     assert model.reg_read(0x06C) == ('OKAY', 0xFFFF)
     assert model.reg_read(0x070) == ('OKAY', 0)
-    assert model.reg_read(0x00C) == ('OKAY', 0x3F)
+    assert model.reg_read(0x00C) == ('OKAY', 0xFF)
     assert model.reg_read(0x3000) == ('OKAY', 0)
     assert model.reg_read(0x040) == ('OKAY', 0)
 
--- a/model/zap_model.py
+++ b/model/zap_model.py
@@ -228,7 +228,15 @@
 
 
 def store(cor, inc):
-    return [sat32(signed(c, 32) + i) for c, i in zip(cor, inc)]
+    """New corrections, and the wedges whose 33-bit sum did not fit in 32 bits and was clamped."""
+    words = []
+    clamps = []
+    for w, (c, i) in enumerate(zip(cor, inc)):
+        total = signed(c, 32) + i
+        words.append(sat32(total))
+        if words[-1] != total:
+            clamps.append(w)
+    return words, clamps
 
 
 def compress(cor):
@@ -275,6 +283,8 @@
 IRQ_DONE = 0
 IRQ_DROP = 2
 IRQ_MISS = 4
+IRQ_SAT = 6
+IRQ_BITS = 0xFF
 
 
 # ENGINE
@@ -291,6 +301,7 @@
         self.cor = [0] * WEDGES
         self.inv = [[0, 0, 0] for _ in range(WORDS)]
         self.last_increments = [0] * WEDGES
+        self.last_clamps = []
         self.idle()
 
     def idle(self):
@@ -320,7 +331,8 @@
     Every update runs at once at its window end. INV is read there, so an
     INV write between a window end and that window's learning update is
     not seen by it. STATUS, DROPPED and UPD_CYCLES depend on timing and
-    read as zero here. Frame drops are not modelled.
+    read as zero here. Frame drops are not modelled. The interrupt
+    registers are those of revisions A1 and B1, with SAT0 and SAT1.
     """
 
     def __init__(self):
@@ -337,6 +349,10 @@
     def irq(self):
         return (self.irq_status & self.irq_enable) != 0
 
+    def irq_cycle(self, sets=0, clears=0):
+        """One cycle of IRQ_STATUS: a set wins over a write of 1 in the same cycle."""
+        self.irq_status = ((self.irq_status & ~clears) | sets) & IRQ_BITS
+
     # WEDGE INTERFACE
 
     def pes(self, act, wedge, data):
@@ -394,13 +410,15 @@
             entry[1] = 0
         unit.missed = missed
         if missed:
-            self.irq_status |= 1 << (IRQ_MISS + act)
+            self.irq_cycle(sets=1 << (IRQ_MISS + act))
 
         inv = [tuple(entry) for entry in unit.inv]
         inc = update(sums, inv, g, limit, q256)
         unit.last_increments = inc
-        unit.cor = store(unit.cor, inc)
-        self.irq_status |= 1 << (IRQ_DONE + act)
+        unit.cor, unit.last_clamps = store(unit.cor, inc)
+        if unit.last_clamps:
+            self.irq_cycle(sets=1 << (IRQ_SAT + act))
+        self.irq_cycle(sets=1 << (IRQ_DONE + act))
 
         # Shift and bytes come from the same corrections. A register write to
         # CORa between the landing and the compressor's read pass is not
@@ -464,9 +482,9 @@
                 if not (self.ctrl >> number) & 1:
                     each.abandon()
         elif index == IRQ_STATUS:
-            self.irq_status &= ~data & 0x3F
+            self.irq_cycle(clears=data)
         elif index == IRQ_ENABLE:
-            self.irq_enable = data & 0x3F
+            self.irq_enable = data & IRQ_BITS
         return 'OKAY'
 
     def reg_read(self, addr):
--- a/rtl/zap_correction.sv
+++ b/rtl/zap_correction.sv
@@ -18,6 +18,7 @@
     input  logic [8:0]       st_wedge,
     input  logic [31:0]      st_data,
     output logic [1:0]       store_done,
+    output logic [1:0]       sat_event,        // the sum stage clamped a word of the actuator
     output logic [30:0]      store_magnitude,  // OR of the magnitudes of the store's new values
 
     // REGISTER PORT
@@ -99,6 +100,7 @@
     logic [31:0] sum_base;
     logic [32:0] sum_wide;
     logic [31:0] sum_sat;
+    logic        sum_clamp;
 
     // REGISTER ACCESS
     logic        reg_busy;
@@ -242,13 +244,25 @@
     assign sum_base = read_act_2 ? cor_rdata[1] : cor_rdata[0];
     assign sum_wide = {sum_base[31], sum_base} + {read_inc_2[31], read_inc_2};
 
+    assign sum_clamp = sum_wide[32] != sum_wide[31];
+
     always_comb begin
-        if (sum_wide[32] != sum_wide[31])
+        if (sum_clamp)
             sum_sat = sum_wide[32] ? 32'h8000_0000 : 32'h7fff_ffff;
         else
             sum_sat = sum_wide[31:0];
     end
 
+    // CLAMP EVENT
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            sat_event <= 2'b00;
+        end else begin
+            sat_event[0] <= read_2 & ~read_act_2 & sum_clamp;
+            sat_event[1] <= read_2 & read_act_2 & sum_clamp;
+        end
+    end
+
     // STORE POINTERS
     assign write_magnitude = write_value[31] ? ~write_value[30:0] : write_value[30:0];
 
--- a/rtl/zap_engine.sv
+++ b/rtl/zap_engine.sv
@@ -92,6 +92,7 @@
     logic [8:0]        st_wedge;
     logic [31:0]       st_data;
     logic [1:0]        store_done;
+    logic [1:0]        sat_event;
     logic [30:0]       store_magnitude;
 
     // TABLE PORTS
@@ -290,6 +291,7 @@
         .st_wedge        (st_wedge),
         .st_data         (st_data),
         .store_done      (store_done),
+        .sat_event       (sat_event),
         .store_magnitude (store_magnitude),
         .reg_req         (cor_reg_req),
         .reg_act         (cor_reg_act),
@@ -351,6 +353,7 @@
         .store_done  (store_done),
         .drop_event  (drop_event),
         .miss_event  (miss_event),
+        .sat_event   (sat_event),
         .windows     (windows),
         .missed      (missed),
         .dropped     (dropped),
--- a/rtl/zap_regs.sv
+++ b/rtl/zap_regs.sv
@@ -26,6 +26,7 @@
     input  logic [1:0]       store_done,
     input  logic [1:0]       drop_event,
     input  logic [1:0]       miss_event,
+    input  logic [1:0]       sat_event,
     input  logic [1:0][15:0] windows,
     input  logic [1:0][9:0]  missed,
     input  logic [1:0][15:0] dropped,
@@ -61,10 +62,10 @@
     localparam logic [2:0] STATE_DONE = 3'd4;
 
     logic [2:0]  state;
-    logic [5:0]  irq_status;
-    logic [5:0]  irq_enable;
-    logic [5:0]  irq_set;
-    logic [5:0]  irq_clear;
+    logic [7:0]  irq_status;
+    logic [7:0]  irq_enable;
+    logic [7:0]  irq_set;
+    logic [7:0]  irq_clear;
 
     // DECODE
     logic        space_local;
@@ -104,8 +105,8 @@
             case (acc_addr[3:2])
                 2'd0: local_rdata = {30'd0, enable};
                 2'd1: local_rdata = {28'd0, seq_busy, job_pending, clear_busy};
-                2'd2: local_rdata = {26'd0, irq_status};
-                default: local_rdata = {26'd0, irq_enable};
+                2'd2: local_rdata = {24'd0, irq_status};
+                default: local_rdata = {24'd0, irq_enable};
             endcase
         end else if (actuator_reg) begin
             case (reg_index)
@@ -193,7 +194,7 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             enable <= 2'b00;
-            irq_enable <= 6'd0;
+            irq_enable <= 8'd0;
             cfg_nm1 <= '0;
             cfg_gain <= '0;
             cfg_limit <= '0;
@@ -202,7 +203,7 @@
             if (acc_addr[11:2] == 10'd0)
                 enable <= acc_wdata[1:0];
             if (acc_addr[11:2] == 10'd3)
-                irq_enable <= acc_wdata[5:0];
+                irq_enable <= acc_wdata[7:0];
             if (actuator_reg & (reg_index == 3'd0))
                 cfg_nm1[reg_act] <= acc_wdata[3:0];
             if (actuator_reg & (reg_index == 3'd1))
@@ -215,12 +216,12 @@
     end
 
     // INTERRUPTS
-    assign irq_set = {miss_event, drop_event, store_done};
-    assign irq_clear = (local_write & (acc_addr[11:2] == 10'd2)) ? acc_wdata[5:0] : 6'd0;
+    assign irq_set = {sat_event, miss_event, drop_event, store_done};
+    assign irq_clear = (local_write & (acc_addr[11:2] == 10'd2)) ? acc_wdata[7:0] : 8'd0;
 
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            irq_status <= 6'd0;
+            irq_status <= 8'd0;
             irq_level <= 1'b0;
         end else begin
             irq_status <= (irq_status & ~irq_clear) | irq_set;
@@ -231,5 +232,6 @@
     // ASSERTIONS
     assert property (@(posedge clk) disable iff (!rst_n) !(cor_req && inv_req));
     assert property (@(posedge clk) disable iff (!rst_n) !(acc_done && state != STATE_DONE));
+    assert property (@(posedge clk) disable iff (!rst_n) (irq_set != 8'd0) |=> ((irq_status & $past(irq_set)) == $past(irq_set)));
 
 endmodule
--- a/tb/run.sh
+++ b/tb/run.sh
@@ -6,7 +6,7 @@
 shift || true
 tests=("$@")
 if [ ${#tests[@]} -eq 0 ]; then
-    tests=(workload reset_clk reset_hclk reset_both windows saturate frames tables nyquist missing collide windows_wrap)
+    tests=(workload reset_clk reset_hclk reset_both windows saturate frames tables nyquist missing collide windows_wrap sat)
 fi
 period=${PERIOD_NS:-8.70}
 rtl=${RTL_DIR:-rtl}
--- a/tb/zap_tb.sv
+++ b/tb/zap_tb.sv
@@ -48,6 +48,7 @@
     localparam logic [7:0] OP_PIPELINED    = 8'h19;
     localparam logic [7:0] OP_LANDING      = 8'h1A;
     localparam logic [7:0] OP_PRELOAD      = 8'h1B;
+    localparam logic [7:0] OP_SAT_CLEAR    = 8'h1C;
     localparam logic [7:0] OP_PES_REV      = 8'h21;
     localparam logic [7:0] OP_PES_ONE      = 8'h22;
 
@@ -61,6 +62,7 @@
     // EXACT SCHEDULE
     localparam int UPDATE_CYCLES = 1585;
     localparam int HEADER_AFTER_TAKE = 4170;
+    localparam int STORE_AFTER_TAKE = 2630;  // the store writes CORa[0]
 
     // REGISTER MAP
     localparam logic [13:0] ADDR_CTRL       = 14'h000;
@@ -99,7 +101,11 @@
             test_name = "workload";
         if (!$value$plusargs("period_ns=%f", period_ns))
             period_ns = 8.70;
+`ifdef ZAP_CASE_DIR
+        case_path = {`ZAP_CASE_DIR, "/", test_name, ".hex"};
+`else
         case_path = {"tests/cases/", test_name, ".hex"};
+`endif
     end
 
     initial begin
@@ -1115,7 +1121,7 @@
     endtask
 
     // IRQ CHECK
-    logic [5:0] irq_enable_shadow = '0;
+    logic [7:0] irq_enable_shadow = '0;
     bit         irq_enable_known = 1'b1;
     longint     irq_enable_hcycle = 0;
     bit         irq_must_be_high = 1'b0;
@@ -1138,7 +1144,7 @@
         if (hresetn === 1'b1 && hclk_cycle - hresetn_rise_hcycle > 4) begin
             if (irq === 1'bx)
                 fail("irq unknown");
-            if (irq_enable_known && irq_enable_shadow == 6'b0 && hclk_cycle - irq_enable_hcycle > 6 && irq !== 1'b0)
+            if (irq_enable_known && irq_enable_shadow == 8'b0 && hclk_cycle - irq_enable_hcycle > 6 && irq !== 1'b0)
                 fail("irq high with IRQ_ENABLE zero");
             if (irq_must_be_high && hclk_cycle >= irq_high_from && irq !== 1'b1)
                 fail("irq low while an enabled IRQ_STATUS bit was read set");
@@ -1150,7 +1156,7 @@
     end
 
     task automatic irq_status_read(input logic [31:0] value);
-        if (irq_enable_known && (value[5:0] & irq_enable_shadow) != 6'b0 && rst_n === 1'b1) begin
+        if (irq_enable_known && (value[7:0] & irq_enable_shadow) != 8'b0 && rst_n === 1'b1) begin
             irq_must_be_high = 1'b1;
             irq_high_from = hclk_cycle + 4;
         end
@@ -1196,7 +1202,9 @@
         frames_new_epoch();
     endtask
 
-    task automatic wait_done(input int a);
+    // With sat at 0 or 1, the read that first shows DONEa must show SATa
+    // as the store left it.
+    task automatic wait_done(input int a, input int sat = -1);
         logic [31:0] value;
         int          polls;
         polls = 0;
@@ -1211,7 +1219,10 @@
             end
             repeat (20) @(posedge hclk);
         end
-        if (lookup_mode == 2 && a == 1 && pending_count[1] > 0 && irq_enable_shadow == 6'b000010 &&
+        if (sat >= 0 && value[6 + a] !== sat[0])
+            fail($sformatf("IRQ_STATUS %h shows DONE%0d with SAT%0d %b, the store gives %0d", value, a, a,
+                           value[6 + a], sat));
+        if (lookup_mode == 2 && a == 1 && pending_count[1] > 0 && irq_enable_shadow == 8'b0000_0010 &&
             irq_rise_cycle > pending_end_cycle[1][0]) begin
             if (irq_rise_cycle - pending_end_cycle[1][0] > max_land_irq_cycles)
                 max_land_irq_cycles = irq_rise_cycle - pending_end_cycle[1][0];
@@ -1221,6 +1232,71 @@
         tracker_landed(a);
     endtask
 
+    // SATURATION CLEARS
+    // In a window alone the store writes CORa[w] about 2,630 + 2w edges after
+    // the last PES and SATa is set within a cycle of that write, so the set of
+    // a clamp is taken to lie within SET_MARGIN cycles of that edge. A clear
+    // whose transfer ends before the set must leave SAT set, and one whose
+    // transfer starts after it must clear SAT. Either value is taken where the
+    // transfer overlaps the set, since the cycle in which the write acts is not
+    // seen at the ports; each sweep must still reach both sides of the set.
+    localparam int SET_MARGIN = 3;
+
+    int sat_before [2] = '{0, 0};
+    int sat_after [2] = '{0, 0};
+    int sat_overlap [2] = '{0, 0};
+    int sat_overlap_set [2] = '{0, 0};
+
+    task automatic sat_clear(input int a, input int wedge, input int offset, input logic [31:0] expected,
+                             input logic [31:0] mask, input bit last);
+        longint      set_cycle;
+        longint      issued;
+        longint      ended;
+        logic [31:0] bit_mask;
+        logic [31:0] value;
+        set_cycle = pes_take[a] + STORE_AFTER_TAKE + 2 * wedge;
+        bit_mask = 32'h40 << a;
+        if (cycle >= set_cycle + offset)
+            fail($sformatf("SAT%0d clear for wedge %0d due at cycle %0d, reached at %0d", a, wedge,
+                           set_cycle + offset, cycle));
+        wait (cycle >= set_cycle + offset);
+        @(posedge hclk);
+        irq_must_be_high = 1'b0;
+        issued = cycle;
+        ahb_write(ADDR_IRQ_STATUS, bit_mask);
+        ended = cycle;
+        wait (cycle >= set_cycle + SET_MARGIN);
+        @(posedge hclk);
+        ahb_read(ADDR_IRQ_STATUS, value);
+        if ((value & mask & ~bit_mask) !== (expected & mask & ~bit_mask))
+            fail($sformatf("read %h after the SAT%0d clear: %h, expected %h under mask %h", ADDR_IRQ_STATUS, a,
+                           value, expected, mask & ~bit_mask));
+        if (ended < set_cycle - SET_MARGIN) begin
+            sat_before[a]++;
+            if ((value & bit_mask) == 0)
+                fail($sformatf("SAT%0d clear ended %0d cycles before the set by wedge %0d, SAT%0d reads 0", a,
+                               set_cycle - ended, wedge, a));
+        end else if (issued > set_cycle + SET_MARGIN) begin
+            sat_after[a]++;
+            if ((value & bit_mask) != 0)
+                fail($sformatf("SAT%0d clear issued %0d cycles after the set by wedge %0d, SAT%0d reads 1", a,
+                               issued - set_cycle, wedge, a));
+        end else begin
+            sat_overlap[a]++;
+            if ((value & bit_mask) != 0)
+                sat_overlap_set[a]++;
+            $display("sat: actuator %0d wedge %0d, clear from cycle %0d to %0d of the set, SAT%0d reads %0d", a, wedge,
+                     issued - set_cycle, ended - set_cycle, a, (value & bit_mask) != 0);
+        end
+        if (last) begin
+            $display("sat: actuator %0d, %0d clears before the set, %0d overlapping (%0d read set), %0d after", a,
+                     sat_before[a], sat_overlap[a], sat_overlap_set[a], sat_after[a]);
+            if (sat_before[a] == 0 || sat_after[a] == 0)
+                fail($sformatf("SAT%0d clears did not reach both sides of the set", a));
+        end
+        irq_status_read(value);
+    endtask
+
     logic [31:0] inv_s_words [256];
     logic [31:0] inv_q_words [256];
 
@@ -1321,7 +1397,7 @@
                     if (cases[pc + 1][13:0] == ADDR_CTRL && resp == RESP_OKAY)
                         expected_ctrl = cases[pc + 2] & 32'h3;
                     if (cases[pc + 1][13:0] == ADDR_IRQ_ENABLE && resp == RESP_OKAY) begin
-                        irq_enable_shadow = cases[pc + 2][5:0];
+                        irq_enable_shadow = cases[pc + 2][7:0];
                         irq_enable_known = 1'b1;
                         irq_enable_hcycle = hclk_cycle;
                     end
@@ -1382,7 +1458,7 @@
                     pc = pc + 4;
                 end
                 OP_WAIT_DONE: begin
-                    wait_done(int'(arg[0]));
+                    wait_done(int'(arg[0]), arg[8] ? int'(arg[9]) : -1);
                     pc = pc + 1;
                 end
                 OP_LOAD_INV: begin
@@ -1522,6 +1598,11 @@
                     idle_transfers(cases[pc + 1][13:0]);
                     pc = pc + 2;
                 end
+                OP_SAT_CLEAR: begin
+                    sat_clear(int'(arg[0]), int'(arg[16:8]), int'($signed(cases[pc + 1])), cases[pc + 2],
+                              cases[pc + 3], arg[23]);
+                    pc = pc + 4;
+                end
                 default: begin
                     fail($sformatf("program: unknown command %h at %0d", word, pc));
                     break;
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -43,6 +43,7 @@
 OP_PIPELINED = 0x19
 OP_LANDING = 0x1A
 OP_PRELOAD = 0x1B
+OP_SAT_CLEAR = 0x1C
 OP_PES_REV = 0x21
 OP_PES_ONE = 0x22
 
@@ -253,10 +254,19 @@
             self.poll(windows(act), self.model.actuators[act].windows, 0xFFFF, tries=2000)
         self.poll(STATUS, 0, 0x6, tries=2000)
 
-    def wait_done(self, act):
-        self.program.append((OP_WAIT_DONE << 24) | act)
+    def wait_done(self, act, sat=None):
+        """Until DONE of the actuator reads set, then cleared; with sat, SAT of the actuator in that read."""
+        check = 0 if sat is None else (1 << 8) | (sat << 9)
+        self.program.append((OP_WAIT_DONE << 24) | act | check)
         self.model.reg_write(IRQ_STATUS, 1 << act)
 
+    def sat_clear(self, act, wedge, offset, before, last=False):
+        """A write of 1 to SAT of the actuator, offset cycles from the set by the clamp of the wedge in a
+        window alone, and a read of IRQ_STATUS. before is IRQ_STATUS ahead of the store."""
+        bit = 1 << (zm.IRQ_SAT + act)
+        self.program += [(OP_SAT_CLEAR << 24) | act | (wedge << 8) | (last << 23), u32(offset), before | bit, 0xFF]
+        self.model.reg_write(IRQ_STATUS, bit)
+
     def load_inv(self, act, table, fields=3, skip_zero=True):
         self.program.append((OP_LOAD_INV << 24) | act | (fields << 1) | (skip_zero << 3) | (table << 8))
         for k, (s_re, s_im, q) in enumerate(self.inv_tables[table]):
@@ -1123,6 +1133,179 @@
     return case
 
 
+def sat():
+    """Clamps at both full scales, exact full scale, lookups during the store, clears against the set and
+    the other interrupt bits (ZAP engine interface specification, section Saturation interrupt)."""
+    case = Case("sat", 131, lookup=0, fmt=0, limit_cycles=250000)
+    top = (1 << 31) - 1
+    bottom = -(1 << 31)
+    sat_bit = [1 << zm.IRQ_SAT, 1 << (zm.IRQ_SAT + 1)]
+    drop_bits = (1 << zm.IRQ_DROP) | (1 << (zm.IRQ_DROP + 1))
+
+    # Only bin 0 learns, so a constant PES gives the same increment on every wedge.
+    dc = case.inv_table([(128, 128, 46341)] + [(0, 0, 0)] * 255)
+    flat = case.profile([0] * 512)
+    for act in range(2):
+        case.settings(act, 0, 46341, (1 << 28) - 1, 46341)
+        case.load_inv(act, dc)
+    case.write(CTRL, 3)
+    case.barrier()
+
+    def increment(pes):
+        trial = copy.deepcopy(case.model)
+        for w in range(512):
+            trial.pes(0, w, pes & 0xFFFF)
+        values = set(trial.actuators[0].last_increments)
+        assert len(values) == 1
+        return values.pop()
+
+    def window(plan, clamps, enable, skip=None, stalled=False):
+        """One revolution of constant PES per actuator after the listed COR words were written."""
+        # The compressor's read pass must see the store's words, not the next preload.
+        if not stalled:
+            for act in range(2):
+                case.wait_frames(act)
+        case.write(IRQ_STATUS, 0xFF)
+        case.write(IRQ_ENABLE, enable)
+        for act, (_, preload) in plan.items():
+            for w, value in preload.items():
+                case.write(cor(act, w), value)
+        case.release()
+        for act, (pes, _) in plan.items():
+            case.rev(act, flat, pes, gap=2, skip=(skip,) if skip is not None and act == 1 else ())
+        case.barrier()
+        for act in plan:
+            assert case.model.actuators[act].last_clamps == clamps[act], (act, case.model.actuators[act].last_clamps)
+
+    def landed(plan):
+        for act in plan:
+            case.wait_done(act, sat=int(bool(case.model.actuators[act].last_clamps)))
+
+    plus = increment(1000)
+    minus = increment(-1000)
+    assert plus == 4000 and minus == -4000
+
+    # +full scale on actuator 1, exactly 0x7FFFFFFF on both; irq stays low while SAT is not enabled
+    window({0: (1000, {5: top - plus, 300: top - plus}), 1: (1000, {7: top - plus + 1, 8: top - plus})},
+           {0: [], 1: [7]}, 0x3C)
+    landed((0, 1))
+    case.read(IRQ_STATUS)
+    for act, w in ((0, 5), (0, 300), (1, 7), (1, 8)):
+        case.read_cor(act, w)
+    case.check_irq(0)
+    case.write(IRQ_ENABLE, sat_bit[0])
+    case.check_irq(0)
+    case.write(IRQ_ENABLE, sat_bit[1])
+    case.check_irq(1)
+    case.write(IRQ_STATUS, sat_bit[0])
+    case.read(IRQ_STATUS)
+    case.write(IRQ_STATUS, 0x3F)
+    case.read(IRQ_STATUS)
+    case.check_irq(1)
+    case.write(IRQ_STATUS, sat_bit[1])
+    case.read(IRQ_STATUS)
+    case.check_irq(0)
+
+    # -full scale on actuator 0, exactly 0x80000000 on actuator 1; writes of 1 to SAT leave DONE set
+    window({0: (-1000, {5: 0, 300: 0, 10: bottom - minus - 1}), 1: (-1000, {7: 0, 8: 0, 20: bottom - minus})},
+           {0: [10], 1: []}, sat_bit[0])
+    case.wait_irq(600)
+    case.poll(IRQ_STATUS, 0x3, 0x3)
+    case.read(IRQ_STATUS)
+    case.write(IRQ_STATUS, sat_bit[0] | sat_bit[1])
+    case.read(IRQ_STATUS)
+    for act in range(2):
+        case.wait_done(act, sat=0)
+    case.read(IRQ_STATUS, 0)
+    case.read_cor(0, 10)
+    case.read_cor(1, 20)
+    case.check_irq(0)
+    case.write(IRQ_ENABLE, 0xFFFFFFFF)
+    case.read(IRQ_ENABLE)
+
+    # clamps on the last wedge, whose set comes nearest DONE
+    window({0: (1000, {10: 0, 511: top - plus + 1}), 1: (1000, {20: 0, 0: top - plus})},
+           {0: [511], 1: []}, 0xC0)
+    case.wait_irq(600)
+    landed((0, 1))
+    case.read(IRQ_STATUS)
+    window({0: (-1000, {511: 0, 0: bottom - minus}), 1: (-1000, {0: 0, 511: bottom - minus - 1})},
+           {0: [], 1: [511]}, sat_bit[1])
+    case.wait_irq(600)
+    landed((0, 1))
+    case.read(IRQ_STATUS)
+    case.read_cor(0, 0)
+    case.read_cor(1, 511)
+
+    # Lookups of each actuator every eighth cycle while its store clamps 64 wedges in a row, so
+    # that some fall in the store's write cycles. Wedge 400 of actuator 1 is missed, for MISS1.
+    run = {w: top - 3000 for w in range(200, 264)}
+    case.lookup_mode(4)
+    window({0: (1000, run), 1: (1000, run)},
+           {0: list(run), 1: list(run)}, 1 << (zm.IRQ_MISS + 1), skip=400)
+    case.wait_irq(600)
+    landed((0, 1))
+    case.lookup_mode(0)
+    case.read(IRQ_STATUS)
+    case.read(missed(1))
+    for w in (200, 231, 263):
+        case.read_cor(0, w)
+        case.read_cor(1, w)
+
+    # The formatter stalls over two windows, so that the second frame of each actuator is dropped,
+    # with a clamp of actuator 0 in the same store. The model does not drop frames, so DROP is added here.
+    for act in range(2):
+        case.wait_frames(act)
+    case.fmt_mode(3)
+    window({0: (-1000, {0: 0, 100: bottom - 2 * minus - 1}), 1: (-1000, {511: 0})}, {0: [], 1: []}, 0, stalled=True)
+    landed((0, 1))
+    window({0: (-1000, {}), 1: (-1000, {})}, {0: [100], 1: []}, drop_bits, stalled=True)
+    case.wait_irq(600)
+    landed((0, 1))
+    case.poll(IRQ_STATUS, drop_bits, drop_bits)
+    case.model.irq_cycle(sets=drop_bits)
+    case.read(IRQ_STATUS)
+    case.write(IRQ_STATUS, drop_bits)
+    case.read(IRQ_STATUS)
+    case.check_irq(0)
+    case.fmt_mode(0)
+    for act in range(2):
+        case.wait_frames(act, case.frame_count[act] - 1)
+
+    # Each actuator's window alone, with one clamp every 24 wedges. A write of 1 to SAT follows each
+    # clamp, issued a cycle later than for the clamp before over the length of a transfer, so that the
+    # writes step across the set and one is expected to act in the set's own cycle. The ports do not
+    # show which one, so the bench takes either value where the transfer overlaps the set, from the
+    # schedule of a window alone. The first two writes end before the set and the last two start
+    # after it.
+    wedges = list(range(16, 496, 24))
+    offsets = [-24, -20] + list(range(-14, 2)) + [4, 8]
+    for act in range(2):
+        # the dropped frame of an actuator is only accounted at its next header
+        for other in range(2):
+            case.wait_frames(other, case.frame_count[other] - (other >= act))
+        case.write(IRQ_STATUS, 0xFF)
+        case.write(IRQ_ENABLE, sat_bit[act])
+        for w in wedges:
+            case.write(cor(act, w), top - plus + 1)
+        before = case.model.irq_status
+        case.release()
+        case.rev(act, flat, 1000, gap=1, real_from=511)
+        case.pes_reached()
+        assert case.model.actuators[act].last_clamps == wedges
+        for index, (w, offset) in enumerate(zip(wedges, offsets)):
+            case.sat_clear(act, w, offset, before, last=index == len(wedges) - 1)
+        case.wait_done(act, sat=0)
+        case.wait_frames(act)
+        case.read(IRQ_STATUS)
+        case.check_irq(0)
+        case.pes_hold()
+    for act in range(2):
+        case.check_dropped(act, 1)
+    case.release()
+    return case
+
+
 def reset_case(name, seed):
     """A case for the reset tests, with its INV table and runout profile."""
     case = Case(name, seed, lookup=1, fmt=1)
@@ -1328,7 +1511,7 @@
 
 def main():
     builders = [workload, reset_clk, reset_hclk, reset_both, windows_case, saturate, frames_case,
-                tables_case, nyquist, missing, collide, windows_wrap]
+                tables_case, nyquist, missing, collide, windows_wrap, sat]
     total = 0
     for build in builders:
         case = build()
