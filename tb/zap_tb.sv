`timescale 1ns / 1ps

module zap_tb;

    // CASE FILE LAYOUT
    localparam int CASE_WORDS   = 1 << 17;
    localparam int HEADER_PES0     = 1;
    localparam int HEADER_PES1     = 2;
    localparam int HEADER_PROGRAM  = 3;
    localparam int HEADER_PROFILES = 4;
    localparam int HEADER_INV      = 5;
    localparam int HEADER_INCS     = 6;
    localparam int HEADER_FRAMES   = 7;
    localparam int HEADER_NINCS    = 8;
    localparam int HEADER_NFRAMES  = 9;
    localparam int HEADER_LOOKUP   = 10;
    localparam int HEADER_FMT      = 11;
    localparam int HEADER_SEED     = 12;
    localparam int HEADER_ORDERED  = 13;
    localparam int HEADER_LIMIT    = 14;

    // COMMANDS
    localparam logic [7:0] OP_END          = 8'h00;
    localparam logic [7:0] OP_WRITE        = 8'h01;
    localparam logic [7:0] OP_READ         = 8'h02;
    localparam logic [7:0] OP_READ_EITHER  = 8'h03;
    localparam logic [7:0] OP_WAIT_MARK    = 8'h04;
    localparam logic [7:0] OP_SET_MARK     = 8'h05;
    localparam logic [7:0] OP_WAIT_CLK     = 8'h06;
    localparam logic [7:0] OP_POLL         = 8'h07;
    localparam logic [7:0] OP_WAIT_DONE    = 8'h08;
    localparam logic [7:0] OP_LOAD_INV     = 8'h09;
    localparam logic [7:0] OP_RESET        = 8'h0A;
    localparam logic [7:0] OP_RESET_XFER   = 8'h0B;
    localparam logic [7:0] OP_FMT_MODE     = 8'h0C;
    localparam logic [7:0] OP_FMT_STALL    = 8'h0D;
    localparam logic [7:0] OP_CHECK_IRQ    = 8'h0E;
    localparam logic [7:0] OP_WAIT_IRQ     = 8'h0F;
    localparam logic [7:0] OP_FIGURES      = 8'h10;
    localparam logic [7:0] OP_WAIT_FRAMES  = 8'h11;
    localparam logic [7:0] OP_CHECK_DROP   = 8'h12;
    localparam logic [7:0] OP_RSTN_AT_BEAT = 8'h13;
    localparam logic [7:0] OP_LOOKUP_MODE  = 8'h14;
    localparam logic [7:0] OP_RSTN_SET     = 8'h15;
    localparam logic [7:0] OP_UPD_CYCLES   = 8'h16;
    localparam logic [7:0] OP_IDLE_XFER    = 8'h17;
    localparam logic [7:0] OP_TEST_MODE    = 8'h18;
    localparam logic [7:0] OP_PIPELINED    = 8'h19;
    localparam logic [7:0] OP_LANDING      = 8'h1A;
    localparam logic [7:0] OP_PRELOAD      = 8'h1B;
    localparam logic [7:0] OP_PES_REV      = 8'h21;
    localparam logic [7:0] OP_PES_ONE      = 8'h22;

    localparam int RESP_OKAY   = 0;
    localparam int RESP_ERROR  = 1;
    localparam int RESP_EITHER = 2;
    localparam int RESP_RETRY  = 3;

    localparam int REAL_WEDGE = 1871;

    // EXACT SCHEDULE
    localparam int UPDATE_CYCLES = 1585;
    localparam int HEADER_AFTER_TAKE = 4170;

    // REGISTER MAP
    localparam logic [13:0] ADDR_CTRL       = 14'h000;
    localparam logic [13:0] ADDR_STATUS     = 14'h004;
    localparam logic [13:0] ADDR_IRQ_STATUS = 14'h008;
    localparam logic [13:0] ADDR_IRQ_ENABLE = 14'h00C;
    localparam logic [13:0] ADDR_UPD_CYCLES = 14'h05C;

    // PORTS
    logic        fmt_ready = 1'b0;
    `include "zap_ports.svh"

    // TEST SELECTION AND CASE FILE
    string       test_name;
    string       case_path;
    real         period_ns = 8.70;
    logic [31:0] cases [CASE_WORDS];
    int          errors = 0;
    bit          verbose = 1'b0;
    bit          finished = 1'b0;

    task automatic fail(input string message);
        errors = errors + 1;
        if (errors <= 200)
            $display("BENCH FAIL [%0t] %s", $realtime, message);
    endtask

    function automatic int header(input int index);
        return int'(cases[index]);
    endfunction

    // CLOCKS
    initial begin
        $timeformat(-9, 1, " ns", 12);
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 8.70;
        case_path = {"tests/cases/", test_name, ".hex"};
    end

    initial begin
        #0.1;
        forever #(period_ns / 2.0) clk = ~clk;
    end

    // The fabric clock starts at an odd phase so that no edge lines up with clk.
    initial begin
        #3.17;
        forever #5.0 hclk = ~hclk;
    end

    longint cycle = 0;
    longint hclk_cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;
    always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;

    // RESET HISTORY
    int     epoch = 0;
    longint rstn_fall_cycle = 0;
    longint rstn_rise_cycle = -100000;
    longint rstn_fall_hcycle = 0;
    longint rstn_rise_hcycle = -100000;
    longint hresetn_rise_hcycle = -100000;

    always @(negedge rst_n) begin
        rstn_fall_cycle = cycle;
        rstn_fall_hcycle = hclk_cycle;
    end

    always @(posedge rst_n) begin
        rstn_rise_cycle = cycle;
        rstn_rise_hcycle = hclk_cycle;
    end

    always @(posedge hresetn) hresetn_rise_hcycle = hclk_cycle;

    // SYNCHRONIZATION MARKS
    bit marks [256];
    initial foreach (marks[i]) marks[i] = 1'b0;

    // THREAD STATE
    bit          pes_done [2] = '{1'b0, 1'b0};
    int          pes_word [2] = '{0, 0};
    int          program_word = 0;
    logic [31:0] expected_ctrl = '0;
    bit          req_ready_high_since_reset = 1'b0;

    // PRELOAD
    // The preload top sets the window counters when asked, so that this
    // bench never reaches into the design itself.
    bit          preload_due = 1'b0;
    logic [15:0] preload_windows [2];

    // FIGURES
    int     max_update_cycles = 0;
    longint max_land_cycles = 0;
    longint max_land_irq_cycles = 0;
    int     max_lookup_cycles = 0;
    longint max_pes_hold = 0;
    bit     land_measured = 1'b0;

    // ARITHMETIC
    function automatic logic [31:0] sat_add(input logic [31:0] a, input logic [31:0] b);
        logic signed [32:0] sum;
        sum = $signed({a[31], a}) + $signed({b[31], b});
        if (sum > 33'sh0_7FFF_FFFF)
            return 32'h7FFF_FFFF;
        if (sum < -33'sh0_8000_0000)
            return 32'h8000_0000;
        return sum[31:0];
    endfunction

    // LANDING AND LOOKUP SETTINGS
    longint last_end_cycle [2] = '{-1, -1};
    bit     landing_armed [2] = '{1'b0, 1'b0};
    longint new_seen_cycle [2] = '{-1, -1};
    bit     land_pair_open = 1'b0;
    int     lookup_mode = 0;
    int     lookup_gap = 4;

    // CORRECTION TRACKER
    // Each actuator keeps the corrections before its pending stores, the
    // increments of the windows that ended and have not been seen to land,
    // and per wedge the number of those stores already seen applied.
    logic [31:0] cor_base [2][512];
    int          cor_stage [2][512];
    bit          cor_alt_valid [2][512];
    logic [31:0] cor_alt [2][512];
    bit          cor_writing [2][512];
    logic [31:0] cor_writing_value [2][512];
    int          pending_inc [2][8];
    int          pending_count [2];
    longint      pending_end_cycle [2][8];
    int          inc_cursor [2];
    bit          seen_new_last [2];

    task automatic tracker_reset();
        for (int a = 0; a < 2; a++) begin
            for (int w = 0; w < 512; w++) begin
                cor_base[a][w] = '0;
                cor_stage[a][w] = 0;
                cor_alt_valid[a][w] = 1'b0;
                cor_writing[a][w] = 1'b0;
            end
            pending_count[a] = 0;
        end
    endtask

    function automatic logic [31:0] inc_word(input int entry, input int wedge);
        logic [31:0] word;
        if (cases[entry][2])
            return '0;
        if (cases[entry][1]) begin
            word = cases[entry + 1 + wedge / 2];
            return wedge % 2 == 0 ? {{16{word[15]}}, word[15:0]} : {{16{word[31]}}, word[31:16]};
        end
        return cases[entry + 1 + wedge];
    endfunction

    // Accept v if it is a value the wedge can hold now; adopt moves the
    // wedge's stage forward so that an older value is refused afterwards.
    function automatic bit cor_match(input int a, input int w, input logic [31:0] v, input bit adopt);
        logic [31:0] candidate;
        candidate = cor_base[a][w];
        if (cor_writing[a][w] && v == cor_writing_value[a][w])
            return 1'b1;
        if (cor_alt_valid[a][w] && v == cor_alt[a][w])
            return 1'b1;
        for (int j = 0; j <= pending_count[a]; j++) begin
            if (j >= cor_stage[a][w] && v == candidate) begin
                if (adopt)
                    cor_stage[a][w] = j;
                return 1'b1;
            end
            if (j < pending_count[a])
                candidate = sat_add(candidate, inc_word(pending_inc[a][j], w));
        end
        return 1'b0;
    endfunction

    // Allowed values for messages: each with the window whose store it follows.
    function automatic string cor_candidates(input int a, input int w);
        string       text;
        logic [31:0] candidate;
        candidate = cor_base[a][w];
        text = "";
        for (int j = 0; j <= pending_count[a]; j++) begin
            if (j >= cor_stage[a][w]) begin
                if (j == 0)
                    text = {text, $sformatf("%h (landed)", candidate)};
                else
                    text = {text, $sformatf(" %h (after window %0d)", candidate, cases[pending_inc[a][j - 1]][31:16])};
            end
            if (j < pending_count[a])
                candidate = sat_add(candidate, inc_word(pending_inc[a][j], w));
        end
        if (cor_writing[a][w])
            text = {text, $sformatf(" %h (write in flight)", cor_writing_value[a][w])};
        if (cor_alt_valid[a][w])
            text = {text, $sformatf(" %h (write after the store)", cor_alt[a][w])};
        return text;
    endfunction

    function automatic logic [31:0] cor_expected(input int a, input int w);
        logic [31:0] candidate;
        candidate = cor_base[a][w];
        for (int j = 0; j < pending_count[a]; j++)
            candidate = sat_add(candidate, inc_word(pending_inc[a][j], w));
        return candidate;
    endfunction

    task automatic tracker_window_end(input int a, input longint at_cycle);
        int entry;
        entry = inc_cursor[a];
        while (entry < header(HEADER_NINCS) && cases[incs_offset(entry)][0] != a[0])
            entry++;
        if (entry >= header(HEADER_NINCS)) begin
            fail($sformatf("actuator %0d: window end with no increment table left", a));
            return;
        end
        if (int'(cases[incs_offset(entry)][15:8]) != epoch)
            fail($sformatf("actuator %0d: increment table epoch %0d, bench epoch %0d", a,
                           cases[incs_offset(entry)][15:8], epoch));
        inc_cursor[a] = entry + 1;
        if (pending_count[a] == 8) begin
            fail("more than eight windows pending");
            return;
        end
        pending_inc[a][pending_count[a]] = incs_offset(entry);
        pending_end_cycle[a][pending_count[a]] = at_cycle;
        pending_count[a] = pending_count[a] + 1;
        seen_new_last[a] = 1'b0;
        last_end_cycle[a] = at_cycle;
        new_seen_cycle[a] = -1;
        if (lookup_mode == 2)
            land_pair_open = 1'b1;
    endtask

    task automatic tracker_landed(input int a);
        if (pending_count[a] == 0) begin
            fail($sformatf("actuator %0d: DONE with no window pending", a));
            return;
        end
        for (int w = 0; w < 512; w++) begin
            cor_base[a][w] = sat_add(cor_base[a][w], inc_word(pending_inc[a][0], w));
            if (cor_stage[a][w] > 0)
                cor_stage[a][w] = cor_stage[a][w] - 1;
        end
        for (int j = 1; j < pending_count[a]; j++) begin
            pending_inc[a][j - 1] = pending_inc[a][j];
            pending_end_cycle[a][j - 1] = pending_end_cycle[a][j];
        end
        pending_count[a] = pending_count[a] - 1;
    endtask

    function automatic int incs_offset(input int entry);
        return int'(cases[header(HEADER_INCS) + entry]);
    endfunction

    // COR write outcome: before any store is pending the write simply
    // replaces the word; with a store pending either order is allowed.
    task automatic tracker_cor_written(input int a, input int w, input logic [31:0] v);
        cor_base[a][w] = v;
        cor_stage[a][w] = 0;
        if (pending_count[a] > 0) begin
            cor_alt_valid[a][w] = 1'b1;
            cor_alt[a][w] = v;
        end else begin
            cor_alt_valid[a][w] = 1'b0;
        end
    endtask

    // LOOKUP PORT
    logic [31:0] lfsr = 32'h1;
    longint      last_request [2] = '{-100, -100};

    function automatic logic [31:0] next_random();
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        return lfsr;
    endfunction

    // The drivers act on the falling edge, after every check and thread of
    // the rising edge has run, so that the stimulus is the same in any
    // simulator. cycle then already names the next rising edge.
    //
    // While rst_n is low and just after it, actuator 0 asks in every cycle,
    // so that a request falls in the first cycle the port is ready again.
    always @(negedge clk) begin : lookup_driver
        logic [31:0] r;
        bit          request;
        int          act;
        int          wedge;
        request = 1'b0;
        act = 0;
        wedge = 0;
        r = next_random();
        if (!finished && lookup_mode != 0 && (rst_n !== 1'b1 || (cycle - rstn_rise_cycle <= 8 && !req_ready_high_since_reset))) begin
            request = 1'b1;
            wedge = int'(r[8:0]);
        end else if (!finished) begin
            case (lookup_mode)
                1, 2, 4, 5: begin
                    if (cycle % lookup_gap == 0) begin
                        request = 1'b1;
                        act = int'((cycle / lookup_gap) % 2);
                        wedge = int'(r[8:0]);
                        if (lookup_mode == 2 && pending_count[act] > 0 && !seen_new_last[act])
                            wedge = 511;
                        if (lookup_mode == 4)
                            wedge = 200 + int'(r[3:0]);
                        if (lookup_mode == 5)
                            wedge = act == 0 ? 511 : 0;
                    end
                end
                3: begin
                    act = int'(r[9]);
                    if (r[12:10] == 3'd0) begin
                        request = 1'b1;
                        wedge = int'(r[8:0]);
                    end
                end
                default: request = 1'b0;
            endcase
            if (request && cycle - last_request[act] < longint'(lookup_gap == 4 ? 8 : lookup_gap * 2))
                request = 1'b0;
        end
        cor_req_valid = request;
        cor_req_act = act[0];
        cor_req_wedge = wedge[8:0];
        if (request)
            last_request[act] = cycle;
    end

    // The servo controller sends at most one request for each actuator in
    // any 8 cycles, so a faster pattern is a fault of the stimulus.
    longint contract_last [2] = '{-100, -100};
    always @(posedge clk) begin
        if (cor_req_valid === 1'b1 && cor_req_ready === 1'b1) begin
            assert (cycle - contract_last[cor_req_act] >= 8)
            else fail($sformatf("lookup contract: two requests for actuator %0d within 8 cycles", cor_req_act));
            contract_last[cor_req_act] = cycle;
        end
    end

    // LOOKUP CHECK
    bit          response_valid [4];
    int          response_act [4];
    int          response_wedge [4];
    logic [31:0] response_value_at_request [4];
    longint      response_cycle [4];

    initial for (int i = 0; i < 4; i++) response_valid[i] = 1'b0;

    longint lookup_requests [$];
    always @(posedge clk) begin : lookup_latency
        if (rst_n !== 1'b1) begin
            lookup_requests.delete();
        end else begin
            if (cor_rsp_valid === 1'b1 && lookup_requests.size() > 0) begin
                if (int'(cycle - lookup_requests[0]) > max_lookup_cycles)
                    max_lookup_cycles = int'(cycle - lookup_requests[0]);
                void'(lookup_requests.pop_front());
            end
            if (cor_req_valid === 1'b1 && cor_req_ready === 1'b1)
                lookup_requests.push_back(cycle);
        end
    end

    always @(posedge clk) begin : lookup_check
        int act;
        int wedge;
        bit ok;
        if (cycle < 4) begin
            for (int i = 0; i < 4; i++) response_valid[i] = 1'b0;
        end else if (rst_n === 1'b0) begin
            for (int i = 0; i < 4; i++) response_valid[i] = 1'b0;
            if (cor_req_ready !== 1'b0) fail("cor_req_ready high during rst_n");
            if (cor_rsp_valid !== 1'b0) fail("cor_rsp_valid high during rst_n");
            if (cor_rsp_data !== 32'h0) fail("cor_rsp_data not zero during rst_n");
            req_ready_high_since_reset = 1'b0;
        end else begin
            // ready on the third edge after release, one cycle after the
            // synchronizer releases the domain
            if (cycle - rstn_rise_cycle <= 2 && cor_req_ready !== 1'b0 && test_mode !== 1'b1)
                fail("cor_req_ready high before the clk domain left reset");
            if (cycle - rstn_rise_cycle >= 3 && cor_req_ready !== 1'b1)
                fail($sformatf("cor_req_ready low %0d cycles after rst_n released", cycle - rstn_rise_cycle));
            if (cor_req_ready === 1'b1)
                req_ready_high_since_reset = 1'b1;
            else if (req_ready_high_since_reset)
                fail("cor_req_ready fell outside reset");

            // response slot of this cycle
            if (response_valid[3]) begin
                act = response_act[3];
                wedge = response_wedge[3];
                if (cor_rsp_valid !== 1'b1) begin
                    fail($sformatf("no lookup response 3 cycles after the request (actuator %0d wedge %0d)", act, wedge));
                end else begin
                    ok = cor_match(act, wedge, cor_rsp_data, 1'b1);
                    // a write that lands between request and response may be seen either way
                    if (!ok && cor_rsp_data != response_value_at_request[3])
                        fail($sformatf("lookup actuator %0d wedge %0d returned %h, expected one of %s",
                                       act, wedge, cor_rsp_data, cor_candidates(act, wedge)));
                    if (wedge == 511 && pending_count[act] > 0 && !seen_new_last[act] &&
                        cor_rsp_data == cor_expected(act, 511) && cor_rsp_data != cor_base[act][511]) begin
                        seen_new_last[act] = 1'b1;
                        new_seen_cycle[act] = response_cycle[3];
                    end
                end
            end else begin
                if (cor_rsp_valid !== 1'b0) fail("cor_rsp_valid high with no request 3 cycles earlier");
                if (cor_rsp_data !== 32'h0) fail($sformatf("cor_rsp_data %h while cor_rsp_valid is low", cor_rsp_data));
            end

            // shift and take this cycle's request
            for (int i = 3; i > 0; i--) begin
                response_valid[i] = response_valid[i - 1];
                response_act[i] = response_act[i - 1];
                response_wedge[i] = response_wedge[i - 1];
                response_value_at_request[i] = response_value_at_request[i - 1];
                response_cycle[i] = response_cycle[i - 1];
            end
            response_valid[1] = cor_req_valid === 1'b1 && cor_req_ready === 1'b1;
            response_act[1] = int'(cor_req_act);
            response_wedge[1] = int'(cor_req_wedge);
            response_value_at_request[1] = cor_expected(int'(cor_req_act), int'(cor_req_wedge));
            response_cycle[1] = cycle;
            if (verbose && response_valid[1])
                $display("[%0t] cycle %0d lookup actuator %0d wedge %0d", $realtime, cycle, cor_req_act, cor_req_wedge);
            if (response_valid[1] && (^cor_req_wedge === 1'bx))
                fail("lookup request with unknown wedge");
        end
    end

    // LANDING FIGURE
    // The landing is taken from the window end to the first lookup of
    // wedge 511 that returns the new correction, for both actuators. The
    // lookups of one actuator are 8 cycles apart, so the figure is late by
    // at most 8 cycles.
    always @(posedge clk) begin : land_figure
        longint end_cycle;
        longint seen_cycle;
        if (land_pair_open && new_seen_cycle[0] >= 0 && new_seen_cycle[1] >= 0) begin
            end_cycle = last_end_cycle[0] > last_end_cycle[1] ? last_end_cycle[0] : last_end_cycle[1];
            seen_cycle = new_seen_cycle[0] > new_seen_cycle[1] ? new_seen_cycle[0] : new_seen_cycle[1];
            if (seen_cycle - end_cycle > max_land_cycles)
                max_land_cycles = seen_cycle - end_cycle;
            land_measured = 1'b1;
            land_pair_open = 1'b0;
            $display("land: last window end at cycle %0d, wedge 511 of both actuators new at cycle %0d, %0d cycles",
                     end_cycle, seen_cycle, seen_cycle - end_cycle);
        end
    end

    // PES PORTS
    // The streams queue their PES here; this block alone drives the ports
    // and samples ready, on the rising edge like the design.
    typedef struct packed {
        logic [8:0]  wedge;
        logic [15:0] data;
        logic [15:0] gap;
        logic        real_rate;
        logic        ends_window;
    } pes_item_t;

    pes_item_t pes_queue0 [$];
    pes_item_t pes_queue1 [$];
    pes_item_t pes_current [2];
    bit        pes_presented [2] = '{1'b0, 1'b0};
    longint    pes_offer [2] = '{-100000, -100000};
    longint    pes_take [2] = '{-100000, -100000};
    longint    pes_taken_count [2] = '{0, 0};

    function automatic int pes_queued(input int a);
        return a == 0 ? pes_queue0.size() : pes_queue1.size();
    endfunction

    task automatic drive_pes(input int a, input bit valid, input pes_item_t item);
        if (a == 0) begin
            pes0_valid <= valid;
            pes0_wedge <= item.wedge;
            pes0_data <= item.data;
        end else begin
            pes1_valid <= valid;
            pes1_wedge <= item.wedge;
            pes1_data <= item.data;
        end
    endtask

    task automatic pes_taken(input int a);
        longint hold;
        pes_take[a] = cycle;
        pes_taken_count[a] = pes_taken_count[a] + 1;
        if (verbose)
            $display("[%0t] cycle %0d PES %0d wedge %0d data %h taken%s", $realtime, cycle, a,
                     pes_current[a].wedge, pes_current[a].data, pes_current[a].ends_window ? ", window end" : "");
        hold = pes_take[a] - pes_offer[a];
        if (pes_current[a].real_rate) begin
            if (hold > max_pes_hold)
                max_pes_hold = hold;
            if (hold >= REAL_WEDGE)
                fail($sformatf("actuator %0d wedge %0d held %0d cycles, more than one wedge", a,
                               pes_current[a].wedge, hold));
        end
        if (pes_current[a].ends_window)
            tracker_window_end(a, pes_take[a]);
    endtask

    always @(posedge clk) begin : pes_agent
        pes_item_t item;
        longint    target;
        bit        ready;
        for (int a = 0; a < 2; a++) begin
            ready = (a == 0 ? pes0_ready : pes1_ready) === 1'b1;
            if (pes_presented[a] && ready && rst_n === 1'b1) begin
                pes_presented[a] = 1'b0;
                pes_taken(a);
            end
            if (!pes_presented[a] && pes_queued(a) > 0) begin
                item = a == 0 ? pes_queue0[0] : pes_queue1[0];
                target = pes_offer[a] + longint'(item.gap);
                if (pes_take[a] + 1 > target)
                    target = pes_take[a] + 1;
                if (cycle + 1 >= target) begin
                    if (a == 0)
                        void'(pes_queue0.pop_front());
                    else
                        void'(pes_queue1.pop_front());
                    pes_current[a] = item;
                    pes_presented[a] = 1'b1;
                    pes_offer[a] = cycle + 1;
                end
            end
            drive_pes(a, pes_presented[a], pes_current[a]);
        end
    end

    // Queue one PES; the stream runs at most two PES ahead of the port.
    task automatic send_pes(input int a, input int wedge, input int data, input int gap,
                            input bit real_rate, input bit ends_window);
        pes_item_t item;
        item.wedge = wedge[8:0];
        item.data = data[15:0];
        item.gap = gap[15:0];
        item.real_rate = real_rate;
        item.ends_window = ends_window;
        wait (pes_queued(a) < 2);
        if (a == 0)
            pes_queue0.push_back(item);
        else
            pes_queue1.push_back(item);
    endtask

    task automatic pes_drain(input int a);
        wait (pes_queued(a) == 0 && !pes_presented[a]);
    endtask

    function automatic int profile_value(input int profile, input int wedge);
        logic [31:0] word;
        word = cases[header(HEADER_PROFILES) + profile * 256 + wedge / 2];
        return wedge % 2 == 0 ? int'(word[15:0]) : int'(word[31:16]);
    endfunction

    task automatic pes_thread(input int a);
        int          pc;
        logic [31:0] word;
        logic [7:0]  op;
        logic [23:0] arg;
        int          first;
        int          last;
        int          profile;
        int          offset;
        int          skip_a;
        int          skip_b;
        int          gap;
        int          real_from;
        int          gap_now;
        bit          real_now;
        bit          ends;
        pc = header(a == 0 ? HEADER_PES0 : HEADER_PES1);
        forever begin
            pes_word[a] = pc;
            word = cases[pc];
            op = word[31:24];
            arg = word[23:0];
            case (op)
                OP_END: break;
                OP_WAIT_MARK: begin
                    pes_drain(a);
                    wait (marks[arg[7:0]]);
                    @(posedge clk);
                    pc = pc + 1;
                end
                OP_SET_MARK: begin
                    pes_drain(a);
                    marks[arg[7:0]] = 1'b1;
                    pc = pc + 1;
                end
                OP_PES_ONE: begin
                    send_pes(a, int'(arg[8:0]), int'(cases[pc + 1][15:0]), int'(cases[pc + 1][31:16]),
                             arg[10], arg[9]);
                    pc = pc + 2;
                end
                OP_PES_REV: begin
                    first = int'(arg[8:0]);
                    last = int'(arg[17:9]);
                    offset = int'(cases[pc + 1][15:0]);
                    profile = int'(cases[pc + 1][23:16]);
                    skip_a = int'(cases[pc + 2][9:0]);
                    skip_b = int'(cases[pc + 2][25:16]);
                    gap = int'(cases[pc + 3][15:0]);
                    real_from = int'(cases[pc + 3][25:16]);
                    for (int w = first; w <= last; w++) begin
                        if (w == skip_a || w == skip_b)
                            continue;
                        real_now = w >= real_from;
                        gap_now = real_now ? REAL_WEDGE : gap;
                        ends = (w == first && arg[18]) || (w == last && arg[19]);
                        send_pes(a, w, (profile_value(profile, w) + offset) & 16'hFFFF, gap_now, real_now, ends);
                    end
                    pc = pc + 4;
                end
                default: begin
                    fail($sformatf("PES program %0d: unknown command %h at %0d", a, word, pc));
                    break;
                end
            endcase
        end
        pes_drain(a);
        pes_done[a] = 1'b1;
    endtask

    // PES HANDSHAKE MONITOR
    // Counts takes as the port sees them, to cross-check the drivers.
    longint port_takes [2] = '{0, 0};
    always @(posedge clk) begin
        if (rst_n === 1'b1 && pes0_valid === 1'b1 && pes0_ready === 1'b1)
            port_takes[0] = port_takes[0] + 1;
        if (rst_n === 1'b1 && pes1_valid === 1'b1 && pes1_ready === 1'b1)
            port_takes[1] = port_takes[1] + 1;
    end

    // PES READY CHECK
    always @(posedge clk) begin
        for (int a = 0; a < 2 && cycle > 3; a++) begin
            if (rst_n === 1'b0 && (a == 0 ? pes0_ready : pes1_ready) !== 1'b0)
                fail($sformatf("pes%0d_ready high during rst_n", a));
            // The clear writes 512 words after the synchronized release, two
            // cycles earlier when test_mode bypasses the synchronizer.
            if (rst_n === 1'b1 && cycle - rstn_rise_cycle <= (test_mode === 1'b1 ? 510 : 512) &&
                (a == 0 ? pes0_ready : pes1_ready) !== 1'b0)
                fail($sformatf("pes%0d_ready high %0d cycles after rst_n, before the ACC clear can end", a,
                               cycle - rstn_rise_cycle));
            if (rst_n === 1'b1 && cycle - rstn_rise_cycle == 530 && pes_take[a] < rstn_rise_cycle &&
                (a == 0 ? pes0_ready : pes1_ready) !== 1'b1)
                fail($sformatf("pes%0d_ready still low 530 cycles after rst_n with an empty queue", a));
            if (rst_n === 1'b1 && cycle - rstn_rise_cycle > 4 && (a == 0 ? pes0_ready : pes1_ready) === 1'bx)
                fail($sformatf("pes%0d_ready unknown", a));
        end
    end

    // FORMATTER
    int     fmt_mode = 0;
    int     stall_after_beats = -1;
    int     stall_cycles = 0;
    int     stall_left = 0;
    int     frame_beat = -1;
    int     frame_entry = -1;
    int     frame_cursor [2] = '{0, 0};
    int     frames_consumed [2] = '{0, 0};
    int     frames_dropped [2] = '{0, 0};
    int     last_frame_index = -1;
    logic   fmt_prev_hold = 1'b0;
    logic [33:0] fmt_prev_beat;

    function automatic int frame_offset(input int entry);
        return header(HEADER_FRAMES) + entry * 130;
    endfunction

    // Walk an actuator's cursor past its frames of older epochs.
    task automatic frames_new_epoch();
        for (int a = 0; a < 2; a++) begin
            while (frame_cursor[a] < header(HEADER_NFRAMES)) begin
                if (cases[frame_offset(frame_cursor[a])][0] == a[0] &&
                    int'(cases[frame_offset(frame_cursor[a])][15:8]) >= epoch)
                    break;
                if (cases[frame_offset(frame_cursor[a])][0] == a[0])
                    frames_consumed[a] = frames_consumed[a] + 1;
                frame_cursor[a] = frame_cursor[a] + 1;
            end
            frames_dropped[a] = 0;
        end
    endtask

    logic [31:0] fmt_lfsr = 32'h2545_F491;
    always @(negedge clk) begin : fmt_driver
        logic [31:0] r;
        bit          ready;
        fmt_lfsr = {fmt_lfsr[30:0], fmt_lfsr[31] ^ fmt_lfsr[21] ^ fmt_lfsr[1] ^ fmt_lfsr[0]};
        r = fmt_lfsr;
        case (fmt_mode)
            1: ready = r[17:16] != 2'b00;
            2: ready = r[17:16] == 2'b00;
            3: ready = 1'b0;
            default: ready = 1'b1;
        endcase
        if (stall_left > 0) begin
            ready = 1'b0;
            stall_left = stall_left - 1;
        end
        fmt_ready = ready;
    end

    always @(posedge clk) begin : fmt_check
        int          act;
        int          entry;
        int          skipped;
        logic [31:0] expected;
        if (rst_n === 1'b0) begin
            if (cycle > 3 && fmt_valid !== 1'b0)
                fail("fmt_valid high during rst_n");
            frame_beat = -1;
            fmt_prev_hold = 1'b0;
        end else begin
            if (fmt_prev_hold && (fmt_valid !== 1'b1 || {fmt_first, fmt_last, fmt_data} !== fmt_prev_beat))
                fail($sformatf("formatter beat changed while stalled: %h first %b last %b, was %h first %b last %b",
                               fmt_data, fmt_first, fmt_last, fmt_prev_beat[31:0], fmt_prev_beat[33], fmt_prev_beat[32]));
            if (cycle - rstn_rise_cycle > 4 && fmt_valid === 1'bx)
                fail("fmt_valid unknown");
            if (fmt_valid === 1'b1 && frame_beat < 0 &&
                frames_consumed[0] + frames_consumed[1] == header(HEADER_NFRAMES))
                fail($sformatf("beat %h offered after every expected frame was sent", fmt_data));
            fmt_prev_hold = fmt_valid === 1'b1 && fmt_ready !== 1'b1;
            fmt_prev_beat = {fmt_first, fmt_last, fmt_data};

            if (fmt_valid === 1'b1 && fmt_ready === 1'b1) begin
                if (frame_beat < 0) begin
                    // header
                    if (fmt_first !== 1'b1 || fmt_last !== 1'b0) begin
                        fail($sformatf("frame beat %h with first %b last %b where a header was due", fmt_data, fmt_first, fmt_last));
                    end else begin
                        act = int'(fmt_data[31]);
                        if (landing_armed[act]) begin
                            landing_armed[act] = 1'b0;
                            $display("landing: actuator %0d header taken %0d cycles after the last PES of its window",
                                     act, cycle - last_end_cycle[act]);
                            if (cycle - last_end_cycle[act] != HEADER_AFTER_TAKE)
                                fail($sformatf("actuator %0d: header taken %0d cycles after the last PES, the schedule gives %0d",
                                               act, cycle - last_end_cycle[act], HEADER_AFTER_TAKE));
                        end
                        entry = frame_cursor[act];
                        skipped = 0;
                        while (entry < header(HEADER_NFRAMES)) begin
                            if (cases[frame_offset(entry)][0] == act[0]) begin
                                if (int'(cases[frame_offset(entry)][15:8]) != epoch) begin
                                    entry = header(HEADER_NFRAMES);
                                    break;
                                end
                                if (cases[frame_offset(entry)][31:16] == fmt_data[15:0])
                                    break;
                                skipped++;
                            end
                            entry++;
                        end
                        if (entry >= header(HEADER_NFRAMES)) begin
                            fail($sformatf("unexpected frame header %h (actuator %0d window %0d)", fmt_data, act, fmt_data[15:0]));
                        end else begin
                            if (header(HEADER_ORDERED) != 0 && skipped == 0 && last_frame_index > entry)
                                fail($sformatf("frame of actuator %0d window %0d sent out of order", act, fmt_data[15:0]));
                            frames_dropped[act] = frames_dropped[act] + skipped;
                            frames_consumed[act] = frames_consumed[act] + skipped;
                            frame_cursor[act] = entry;
                            frame_entry = entry;
                            frame_beat = 1;
                            last_frame_index = entry;
                            expected = cases[frame_offset(entry) + 1];
                            if (fmt_data !== expected)
                                fail($sformatf("frame header %h, expected %h", fmt_data, expected));
                        end
                    end
                end else begin
                    expected = cases[frame_offset(frame_entry) + 1 + frame_beat];
                    if (fmt_first !== 1'b0)
                        fail($sformatf("fmt_first on data beat %0d", frame_beat));
                    if (fmt_last !== (frame_beat == 128))
                        fail($sformatf("fmt_last %b on data beat %0d", fmt_last, frame_beat));
                    if (fmt_data !== expected)
                        fail($sformatf("frame actuator %0d window %0d beat %0d: %h, expected %h",
                                       cases[frame_offset(frame_entry)][0], cases[frame_offset(frame_entry)][31:16],
                                       frame_beat, fmt_data, expected));
                    if (stall_after_beats >= 0 && frame_beat == stall_after_beats) begin
                        stall_left = stall_cycles;
                        stall_after_beats = -1;
                    end
                    if (frame_beat == 128 || fmt_last === 1'b1) begin
                        act = int'(cases[frame_offset(frame_entry)][0]);
                        frames_consumed[act] = frames_consumed[act] + 1;
                        frame_cursor[act] = frame_entry + 1;
                        frame_beat = -1;
                    end else begin
                        frame_beat = frame_beat + 1;
                    end
                end
            end
        end
    end

    // AHB MASTER
    typedef struct packed {
        logic [13:0] addr;
        logic        write;
        logic [2:0]  size;
        logic [1:0]  htrans;
        logic        select;
        logic [31:0] wdata;
        logic [7:0]  id;
    } ahb_request_t;

    ahb_request_t ahb_queue [$];
    bit           ahb_address_busy = 1'b0;
    bit           ahb_data_busy = 1'b0;
    ahb_request_t ahb_address_request;
    ahb_request_t ahb_data_request;
    bit           ahb_done [256];
    int           ahb_resp [256];
    logic [31:0]  ahb_rdata [256];
    longint       ahb_start [256];
    bit           ahb_rstn_seen [256];
    bit           ahb_must_error [256];
    bit           ahb_aborted [256];
    int           ahb_next_id = 0;
    bit           ahb_error_first = 1'b0;
    int           ahb_wait = 0;
    bit           dut_data_phase = 1'b0;

    assign hready = dut_data_phase ? hreadyout : 1'b1;

    task automatic drive_address(input ahb_request_t request, input bit present);
        if (present) begin
            hsel <= request.select;
            htrans <= request.htrans;
            haddr <= request.addr;
            hwrite <= request.write;
            hsize <= request.size;
        end else begin
            hsel <= 1'b0;
            htrans <= 2'b00;
            haddr <= '0;
            hwrite <= 1'b0;
            hsize <= 3'b010;
        end
    endtask

    always @(posedge hclk) begin : ahb_master
        bit accepted;
        if (hresetn !== 1'b1) begin
            if (ahb_data_busy) begin
                ahb_aborted[ahb_data_request.id] = 1'b1;
                ahb_done[ahb_data_request.id] = 1'b1;
            end
            if (ahb_address_busy) begin
                ahb_aborted[ahb_address_request.id] = 1'b1;
                ahb_done[ahb_address_request.id] = 1'b1;
            end
            ahb_address_busy = 1'b0;
            ahb_data_busy = 1'b0;
            dut_data_phase <= 1'b0;
            ahb_error_first = 1'b0;
            drive_address(ahb_address_request, 1'b0);
            if (hclk_cycle > 2 && hreadyout !== 1'b1) fail("hreadyout low during hresetn");
            if (hclk_cycle > 2 && hresp !== 1'b0) fail("hresp high during hresetn");
        end else begin
            accepted = 1'b0;
            // data phase
            if (ahb_data_busy) begin
                if (ahb_data_request.select && ahb_data_request.htrans[1]) begin
                    // A transfer still waiting 6 cycles after rst_n fell has missed
                    // CLKRST's first cycles and must end with ERROR.
                    if (hreadyout === 1'b0 && hresp === 1'b0 && rstn_fall_hcycle >= ahb_start[ahb_data_request.id] - 8 &&
                        (rst_n !== 1'b1 || ahb_start[ahb_data_request.id] < rstn_rise_hcycle) &&
                        hclk_cycle - rstn_fall_hcycle >= 6) begin
                        ahb_must_error[ahb_data_request.id] = 1'b1;
                        if (hclk_cycle - rstn_fall_hcycle > 12)
                            fail($sformatf("transfer to %h still waiting %0d cycles after rst_n", ahb_data_request.addr,
                                           hclk_cycle - rstn_fall_hcycle));
                    end
                    if (rst_n !== 1'b1)
                        ahb_rstn_seen[ahb_data_request.id] = 1'b1;
                    if (hreadyout === 1'b1) begin
                        if (hresp === 1'b1 && !ahb_error_first)
                            fail("ERROR response without its first cycle");
                        if (hresp !== 1'b1 && ahb_error_first)
                            fail("ERROR response cut after its first cycle");
                        ahb_resp[ahb_data_request.id] = hresp === 1'b1 ? RESP_ERROR : RESP_OKAY;
                        ahb_rdata[ahb_data_request.id] = hrdata;
                        if (verbose)
                            $display("[%0t] hclk_cycle %0d AHB %s %h data %h resp %b after %0d cycles", $realtime, hclk_cycle,
                                     ahb_data_request.write ? "write" : "read", ahb_data_request.addr,
                                     ahb_data_request.write ? ahb_data_request.wdata : hrdata, hresp, ahb_wait);
                        ahb_done[ahb_data_request.id] = 1'b1;
                        ahb_data_busy = 1'b0;
                        ahb_error_first = 1'b0;
                        accepted = 1'b1;
                    end else if (hreadyout === 1'b0) begin
                        if (ahb_error_first)
                            fail("hreadyout low in the second ERROR cycle");
                        ahb_error_first = hresp === 1'b1;
                        ahb_wait = ahb_wait + 1;
                        if (ahb_wait > 2000)
                            fail($sformatf("AHB transfer to %h waited more than 2000 cycles", ahb_data_request.addr));
                    end else begin
                        fail("hreadyout unknown");
                    end
                end else begin
                    // IDLE, BUSY or another slave: zero-wait OKAY
                    if (hreadyout !== 1'b1 || hresp !== 1'b0)
                        fail($sformatf("IDLE or unselected transfer got hreadyout %b hresp %b", hreadyout, hresp));
                    ahb_resp[ahb_data_request.id] = RESP_OKAY;
                    ahb_done[ahb_data_request.id] = 1'b1;
                    ahb_data_busy = 1'b0;
                    accepted = 1'b1;
                end
            end else begin
                accepted = 1'b1;
                if (hclk_cycle - hresetn_rise_hcycle > 3 && (hreadyout !== 1'b1 || hresp !== 1'b0))
                    fail($sformatf("slave not idle with no transfer: hreadyout %b hresp %b", hreadyout, hresp));
            end

            // address phase accepted at this edge
            if (ahb_address_busy && accepted) begin
                ahb_data_request = ahb_address_request;
                ahb_data_busy = 1'b1;
                ahb_address_busy = 1'b0;
                ahb_wait = 0;
                ahb_start[ahb_data_request.id] = hclk_cycle;
                ahb_rstn_seen[ahb_data_request.id] = rst_n !== 1'b1 || hclk_cycle - rstn_rise_hcycle < 8;
                ahb_must_error[ahb_data_request.id] = rst_n !== 1'b1 && hclk_cycle - rstn_fall_hcycle >= 6;
                // A read's data phase carries a pattern, which the slave must ignore.
                hwdata <= ahb_data_request.write ? ahb_data_request.wdata
                                                 : {2'b10, ahb_data_request.addr, 2'b01, ahb_data_request.addr};
                dut_data_phase <= ahb_data_request.select;
                if (ahb_data_request.select && ahb_data_request.htrans[1] && ahb_data_request.write)
                    cor_write_started(ahb_data_request.addr, ahb_data_request.wdata);
            end else if (!ahb_data_busy) begin
                dut_data_phase <= 1'b0;
            end

            // next address phase
            if (!ahb_address_busy && ahb_queue.size() > 0) begin
                ahb_address_request = ahb_queue.pop_front();
                ahb_address_busy = 1'b1;
            end
            drive_address(ahb_address_request, ahb_address_busy);
        end
    end

    task automatic cor_write_started(input logic [13:0] addr, input logic [31:0] data);
        int a;
        int w;
        if (addr[13:12] == 2'b01) begin
            a = int'(addr[11]);
            w = int'(addr[10:2]);
            cor_writing[a][w] = 1'b1;
            cor_writing_value[a][w] = data;
        end
    endtask

    task automatic ahb_issue(input logic [13:0] addr, input bit write, input logic [2:0] size,
                             input logic [31:0] wdata, input logic [1:0] trans, input bit select,
                             output int id);
        ahb_request_t request;
        id = ahb_next_id;
        ahb_next_id = (ahb_next_id + 1) % 256;
        ahb_done[id] = 1'b0;
        ahb_aborted[id] = 1'b0;
        ahb_rstn_seen[id] = 1'b0;
        ahb_must_error[id] = 1'b0;
        ahb_start[id] = 0;
        request.addr = addr;
        request.write = write;
        request.size = size;
        request.htrans = trans;
        request.select = select;
        request.wdata = wdata;
        request.id = id[7:0];
        // push between hclk edges so the master takes it at a known edge
        #0.5;
        ahb_queue.push_back(request);
    endtask

    // Judge a finished transfer against the caller's expectation and the
    // reset rules, and apply a COR write to the tracker.
    task automatic ahb_finish(input int id, input logic [13:0] addr, input bit write, input logic [31:0] wdata,
                              input int expect_resp, output int resp);
        int a;
        int w;
        resp = ahb_resp[id];
        if (addr[13:12] == 2'b01) begin
            a = int'(addr[11]);
            w = int'(addr[10:2]);
            if (write)
                cor_writing[a][w] = 1'b0;
        end
        if (ahb_aborted[id]) begin
            resp = -1;
            return;
        end
        if (ahb_must_error[id] && resp != RESP_ERROR)
            fail($sformatf("transfer to %h waited through rst_n and ended OKAY", addr));
        if (!ahb_rstn_seen[id]) begin
            if (expect_resp == RESP_OKAY && resp != RESP_OKAY)
                fail($sformatf("%s %h ended with ERROR, expected OKAY", write ? "write" : "read", addr));
            if (expect_resp == RESP_ERROR && resp != RESP_ERROR)
                fail($sformatf("%s %h ended with OKAY, expected ERROR", write ? "write" : "read", addr));
        end else if (expect_resp == RESP_ERROR && resp != RESP_ERROR) begin
            fail($sformatf("%s %h ended with OKAY, expected ERROR", write ? "write" : "read", addr));
        end
        if (write && resp == RESP_OKAY && addr[13:12] == 2'b01)
            tracker_cor_written(a, w, wdata);
    endtask

    task automatic ahb_access(input logic [13:0] addr, input bit write, input logic [2:0] size,
                              input logic [31:0] wdata, input int expect_resp,
                              output int resp, output logic [31:0] rdata, input bit sequential = 1'b0);
        int id;
        int attempts;
        attempts = 0;
        do begin
            ahb_issue(addr, write, size, wdata, sequential ? 2'b11 : 2'b10, 1'b1, id);
            wait (ahb_done[id]);
            ahb_finish(id, addr, write, wdata, expect_resp == RESP_RETRY ? RESP_EITHER : expect_resp, resp);
            rdata = ahb_rdata[id];
            attempts++;
            if (attempts > 200) begin
                fail($sformatf("transfer to %h still ERROR after 200 attempts", addr));
                break;
            end
        end while (expect_resp == RESP_RETRY && resp != RESP_OKAY);
    endtask

    task automatic ahb_write(input logic [13:0] addr, input logic [31:0] data);
        int          resp;
        logic [31:0] rdata;
        ahb_access(addr, 1'b1, 3'b010, data, RESP_OKAY, resp, rdata);
    endtask

    task automatic ahb_read(input logic [13:0] addr, output logic [31:0] data);
        int resp;
        ahb_access(addr, 1'b0, 3'b010, '0, RESP_OKAY, resp, data);
    endtask

    // IRQ CHECK
    logic [5:0] irq_enable_shadow = '0;
    bit         irq_enable_known = 1'b1;
    longint     irq_enable_hcycle = 0;
    bit         irq_must_be_high = 1'b0;
    longint     irq_high_from = 0;
    longint     irq_rise_cycle = -1;
    logic       irq_prev = 1'b0;
    logic       irq_sampled = 1'b0;

    always @(negedge rst_n) begin
        irq_enable_known = 1'b0;
        irq_must_be_high = 1'b0;
    end

    always @(negedge hresetn) begin
        irq_enable_known = 1'b0;
        irq_must_be_high = 1'b0;
    end

    always @(posedge hclk) begin
        if (hresetn === 1'b1 && hclk_cycle - hresetn_rise_hcycle > 4) begin
            if (irq === 1'bx)
                fail("irq unknown");
            if (irq_enable_known && irq_enable_shadow == 6'b0 && hclk_cycle - irq_enable_hcycle > 6 && irq !== 1'b0)
                fail("irq high with IRQ_ENABLE zero");
            if (irq_must_be_high && hclk_cycle >= irq_high_from && irq !== 1'b1)
                fail("irq low while an enabled IRQ_STATUS bit was read set");
        end
        if (irq === 1'b1 && irq_prev !== 1'b1)
            irq_rise_cycle = cycle;
        irq_prev = irq;
        irq_sampled = irq;
    end

    task automatic irq_status_read(input logic [31:0] value);
        if (irq_enable_known && (value[5:0] & irq_enable_shadow) != 6'b0 && rst_n === 1'b1) begin
            irq_must_be_high = 1'b1;
            irq_high_from = hclk_cycle + 4;
        end
    endtask

    // PROGRAM HELPERS
    task automatic check_read(input logic [13:0] addr, input logic [31:0] value,
                              input logic [31:0] expected, input logic [31:0] mask);
        int a;
        int w;
        if (addr[13:12] == 2'b01 && mask == 32'h0) begin
            a = int'(addr[11]);
            w = int'(addr[10:2]);
            if (!cor_match(a, w, value, 1'b1))
                fail($sformatf("COR%0d[%0d] read %h, expected one of %s", a, w, value, cor_candidates(a, w)));
        end else if ((value & mask) !== (expected & mask)) begin
            fail($sformatf("read %h: %h, expected %h under mask %h", addr, value, expected, mask));
        end
        if (addr == ADDR_IRQ_STATUS)
            irq_status_read(value);
    endtask

    task automatic pulse_reset(input int which, input int length_ns);
        real delay;
        // assert between edges of both clocks
        delay = 1.3;
        #(delay);
        if (which[0])
            assert_rstn();
        if (which[1])
            hresetn = 1'b0;
        #(length_ns);
        if (which[0])
            rst_n = 1'b1;
        if (which[1])
            hresetn = 1'b1;
    endtask

    task automatic assert_rstn();
        rst_n = 1'b0;
        epoch = epoch + 1;
        tracker_reset();
        frames_new_epoch();
    endtask

    task automatic wait_done(input int a);
        logic [31:0] value;
        int          polls;
        polls = 0;
        forever begin
            ahb_read(ADDR_IRQ_STATUS, value);
            if (value[a])
                break;
            polls++;
            if (polls > 4000) begin
                fail($sformatf("DONE%0d never set", a));
                return;
            end
            repeat (20) @(posedge hclk);
        end
        if (lookup_mode == 2 && a == 1 && pending_count[1] > 0 && irq_enable_shadow == 6'b000010 &&
            irq_rise_cycle > pending_end_cycle[1][0]) begin
            if (irq_rise_cycle - pending_end_cycle[1][0] > max_land_irq_cycles)
                max_land_irq_cycles = irq_rise_cycle - pending_end_cycle[1][0];
        end
        irq_must_be_high = 1'b0;
        ahb_write(ADDR_IRQ_STATUS, 32'h1 << a);
        tracker_landed(a);
    endtask

    logic [31:0] inv_s_words [256];
    logic [31:0] inv_q_words [256];

    task automatic load_inv(input int a, input int table_id, input int fields, input bit skip_zero);
        int          base;
        int          count;
        logic [31:0] s_word;
        logic [31:0] q_word;
        base = header(HEADER_INV);
        for (int t = 0; t < table_id; t++)
            base = base + 1 + 3 * int'(cases[base]);
        for (int k = 0; k < 256; k++) begin
            inv_s_words[k] = '0;
            inv_q_words[k] = '0;
        end
        count = int'(cases[base]);
        for (int e = 0; e < count; e++) begin
            inv_s_words[cases[base + 1 + 3 * e][7:0]] = cases[base + 2 + 3 * e];
            inv_q_words[cases[base + 1 + 3 * e][7:0]] = cases[base + 3 + 3 * e];
        end
        for (int k = 0; k < 256; k++) begin
            s_word = inv_s_words[k];
            q_word = inv_q_words[k];
            if (fields[0] && !(skip_zero && s_word == 32'h0))
                ahb_write(14'h2000 + 14'(a * 14'h800) + 14'(8 * k), s_word);
            if (fields[1] && !(skip_zero && q_word == 32'h0))
                ahb_write(14'h2004 + 14'(a * 14'h800) + 14'(8 * k), q_word);
        end
    endtask

    // A reset asserted a chosen number of hclk cycles after the address
    // phase of a transfer, or before it when the number is negative; the
    // outcome is judged by the reset rules.
    task automatic reset_in_transfer(input logic [13:0] addr, input bit write, input logic [31:0] wdata,
                                     input int which, input int after_cycles, input int length_ns,
                                     input bit held = 1'b0);
        int          id;
        int          resp;
        if (after_cycles < 0) begin
            fork
                pulse_reset(which, length_ns);
                begin
                    // -1 puts the address phase on the second hclk edge after rst_n falls
                    #1.5;
                    repeat (-after_cycles - 1) @(posedge hclk);
                    ahb_issue(addr, write, 3'b010, wdata, 2'b10, 1'b1, id);
                end
            join
        end else begin
            ahb_issue(addr, write, 3'b010, wdata, 2'b10, 1'b1, id);
            wait (ahb_start[id] > 0 && ahb_data_busy && ahb_data_request.id == id[7:0] || ahb_done[id]);
            repeat (after_cycles) @(posedge hclk);
            if (held && ahb_done[id])
                fail($sformatf("transfer to %h ended before the reset", addr));
            pulse_reset(which, length_ns);
        end
        wait (ahb_done[id]);
        ahb_finish(id, addr, write, wdata, RESP_EITHER, resp);
        if (resp == RESP_OKAY && !write && addr[13:12] == 2'b00 && addr[11:0] == 12'h0
            && which == 2 && ahb_rdata[id] !== expected_ctrl)
            fail($sformatf("CTRL read %h around hresetn, expected %h", ahb_rdata[id], expected_ctrl));
        if (which[1])
            after_hresetn();
    endtask

    // Return so that the next transfer's address phase is sampled at the
    // third hclk edge after hresetn rises, the first one after the two-stage
    // synchronizer has released.
    task automatic after_hresetn();
        @(posedge hclk);
        #1;
    endtask

    // PROGRAM
    task automatic run_program();
        int          pc;
        logic [31:0] word;
        logic [7:0]  op;
        logic [23:0] arg;
        int          resp;
        logic [31:0] value;
        int          count;
        longint      held_from;
        pc = header(HEADER_PROGRAM);
        forever begin
            program_word = pc;
            word = cases[pc];
            op = word[31:24];
            arg = word[23:0];
            case (op)
                OP_END: break;
                OP_WRITE: begin
                    if (cases[pc + 1][13:0] == ADDR_IRQ_STATUS || cases[pc + 1][13:0] == ADDR_IRQ_ENABLE)
                        irq_must_be_high = 1'b0;
                    if (cases[pc + 1][13:0] == ADDR_IRQ_ENABLE)
                        irq_enable_known = 1'b0;
                    ahb_access(cases[pc + 1][13:0], 1'b1, arg[2:0], cases[pc + 2], int'(arg[5:4]), resp, value, arg[6]);
                    if (cases[pc + 1][13:0] == ADDR_CTRL && resp == RESP_OKAY)
                        expected_ctrl = cases[pc + 2] & 32'h3;
                    if (cases[pc + 1][13:0] == ADDR_IRQ_ENABLE && resp == RESP_OKAY) begin
                        irq_enable_shadow = cases[pc + 2][5:0];
                        irq_enable_known = 1'b1;
                        irq_enable_hcycle = hclk_cycle;
                    end
                    pc = pc + 3;
                end
                OP_READ: begin
                    // A nonzero arg[23:8] is the least number of hclk cycles the
                    // read must wait, which shows that it met the resource it waits for.
                    held_from = hclk_cycle;
                    ahb_access(cases[pc + 1][13:0], 1'b0, arg[2:0], '0, int'(arg[5:4]), resp, value, arg[6]);
                    if (arg[23:8] != 0 && hclk_cycle - held_from < longint'(arg[23:8]))
                        fail($sformatf("read %h took %0d hclk cycles, expected a wait of at least %0d",
                                       cases[pc + 1][13:0], hclk_cycle - held_from, arg[23:8]));
                    if (resp == RESP_OKAY)
                        check_read(cases[pc + 1][13:0], value, cases[pc + 2], cases[pc + 3]);
                    pc = pc + 4;
                end
                OP_READ_EITHER: begin
                    ahb_read(cases[pc + 1][13:0], value);
                    if (value !== cases[pc + 2] && value !== cases[pc + 3])
                        fail($sformatf("read %h: %h, expected %h or %h", cases[pc + 1][13:0], value,
                                       cases[pc + 2], cases[pc + 3]));
                    else if (cases[pc + 1][13:12] == 2'b01) begin
                        cor_base[cases[pc + 1][11]][cases[pc + 1][10:2]] = value;
                        cor_stage[cases[pc + 1][11]][cases[pc + 1][10:2]] = 0;
                        cor_alt_valid[cases[pc + 1][11]][cases[pc + 1][10:2]] = 1'b0;
                    end
                    pc = pc + 4;
                end
                OP_WAIT_MARK: begin
                    wait (marks[arg[7:0]]);
                    @(posedge hclk);
                    pc = pc + 1;
                end
                OP_SET_MARK: begin
                    marks[arg[7:0]] = 1'b1;
                    pc = pc + 1;
                end
                OP_WAIT_CLK: begin
                    repeat (int'(arg)) @(posedge clk);
                    @(posedge hclk);
                    pc = pc + 1;
                end
                OP_POLL: begin
                    count = 0;
                    forever begin
                        ahb_read(cases[pc + 1][13:0], value);
                        if ((value & cases[pc + 3]) == cases[pc + 2])
                            break;
                        count++;
                        if (count > int'(arg)) begin
                            fail($sformatf("register %h never read %h under mask %h (last %h)", cases[pc + 1][13:0],
                                           cases[pc + 2], cases[pc + 3], value));
                            break;
                        end
                        repeat (16) @(posedge hclk);
                    end
                    pc = pc + 4;
                end
                OP_WAIT_DONE: begin
                    wait_done(int'(arg[0]));
                    pc = pc + 1;
                end
                OP_LOAD_INV: begin
                    load_inv(int'(arg[0]), int'(arg[15:8]), int'(arg[2:1]), arg[3]);
                    pc = pc + 1;
                end
                OP_RESET: begin
                    pulse_reset(int'(arg[1:0]), int'(arg[23:8]));
                    if (arg[1])
                        after_hresetn();
                    pc = pc + 1;
                end
                OP_RESET_XFER: begin
                    reset_in_transfer(cases[pc + 1][13:0], cases[pc + 2][31], cases[pc + 4],
                                      int'(arg[1:0]), int'($signed(cases[pc + 3][7:0])), int'(cases[pc + 3][23:8]),
                                      cases[pc + 3][31]);
                    pc = pc + 5;
                end
                OP_FMT_MODE: begin
                    fmt_mode = int'(arg);
                    pc = pc + 1;
                end
                OP_FMT_STALL: begin
                    stall_after_beats = int'(cases[pc + 1]);
                    stall_cycles = int'(cases[pc + 2]);
                    pc = pc + 3;
                end
                OP_CHECK_IRQ: begin
                    repeat (16) @(posedge hclk);
                    #1;
                    if (irq_sampled !== arg[0])
                        fail($sformatf("irq %b, expected %b", irq_sampled, arg[0]));
                    pc = pc + 1;
                end
                OP_WAIT_IRQ: begin
                    count = 0;
                    while (irq_sampled !== 1'b1 && count < int'(arg) * 16) begin
                        @(posedge hclk);
                        #1;
                        count++;
                    end
                    if (irq_sampled !== 1'b1)
                        fail("irq never rose");
                    pc = pc + 1;
                end
                OP_FIGURES: begin
                    report_figures();
                    pc = pc + 1;
                end
                OP_WAIT_FRAMES: begin
                    count = 0;
                    while (frames_consumed[arg[0]] < int'(arg[23:8])) begin
                        @(posedge clk);
                        count++;
                        if (count > 400000) begin
                            fail($sformatf("actuator %0d: %0d frames seen, %0d expected", arg[0],
                                           frames_consumed[arg[0]], arg[23:8]));
                            break;
                        end
                    end
                    @(posedge hclk);
                    pc = pc + 1;
                end
                OP_CHECK_DROP: begin
                    ahb_read(14'h058 + 14'(arg[0] * 14'h20), value);
                    if (value !== frames_dropped[arg[0]])
                        fail($sformatf("DROPPED%0d reads %0d, %0d frames were not sent", arg[0], value,
                                       frames_dropped[arg[0]]));
                    if (value !== cases[pc + 1])
                        fail($sformatf("DROPPED%0d reads %0d, the case expects %0d", arg[0], value, cases[pc + 1]));
                    pc = pc + 2;
                end
                OP_RSTN_AT_BEAT: begin
                    count = 0;
                    while (!(frame_beat >= int'(arg[7:0]))) begin
                        @(posedge clk);
                        count++;
                        if (count > 400000) begin
                            fail("no frame reached the beat for the reset");
                            break;
                        end
                    end
                    pulse_reset(1, int'(cases[pc + 1]));
                    pc = pc + 2;
                end
                OP_LOOKUP_MODE: begin
                    lookup_mode = int'(arg);
                    pc = pc + 1;
                end
                OP_RSTN_SET: begin
                    if (arg[0]) begin
                        #1.3;
                        rst_n = 1'b1;
                    end else begin
                        #1.3;
                        assert_rstn();
                    end
                    pc = pc + 1;
                end
                OP_UPD_CYCLES: begin
                    ahb_read(ADDR_UPD_CYCLES + 14'(arg[0] * 14'h20), value);
                    if (value != UPDATE_CYCLES)
                        fail($sformatf("UPD_CYCLES%0d reads %0d, the schedule gives %0d", arg[0], value, UPDATE_CYCLES));
                    if (int'(value) > max_update_cycles)
                        max_update_cycles = int'(value);
                    pc = pc + 1;
                end
                OP_TEST_MODE: begin
                    @(posedge clk);
                    #1.3;
                    test_mode = arg[0];
                    pc = pc + 1;
                end
                OP_PIPELINED: begin
                    pipelined_pair(cases[pc + 1][13:0], cases[pc + 2], cases[pc + 3][13:0], cases[pc + 4], cases[pc + 5]);
                    pc = pc + 6;
                end
                OP_LANDING: begin
                    if (fmt_mode != 0 || lookup_mode != 0)
                        fail("the exact landing needs the formatter always ready and no lookups");
                    landing_armed[arg[0]] = 1'b1;
                    pc = pc + 1;
                end
                OP_PRELOAD: begin
                    if (cycle >= longint'(arg))
                        fail($sformatf("WINDOWS preload due at cycle %0d, reached at %0d", arg, cycle));
                    wait (cycle == longint'(arg));
                    preload_windows[0] = cases[pc + 1][15:0];
                    preload_windows[1] = cases[pc + 2][15:0];
                    preload_due = 1'b1;
                    @(posedge clk);
                    if (preload_due)
                        fail("the WINDOWS preload needs the preload top, zap_preload_tb");
                    pc = pc + 3;
                end
                OP_IDLE_XFER: begin
                    idle_transfers(cases[pc + 1][13:0]);
                    pc = pc + 2;
                end
                default: begin
                    fail($sformatf("program: unknown command %h at %0d", word, pc));
                    break;
                end
            endcase
        end
    endtask

    // A write and a read issued together: the read's address phase waits
    // on the bus through the write's wait states.
    task automatic pipelined_pair(input logic [13:0] write_addr, input logic [31:0] data,
                                  input logic [13:0] read_addr, input logic [31:0] expected, input logic [31:0] mask);
        int write_id;
        int read_id;
        int resp;
        ahb_issue(write_addr, 1'b1, 3'b010, data, 2'b10, 1'b1, write_id);
        ahb_issue(read_addr, 1'b0, 3'b010, '0, 2'b10, 1'b1, read_id);
        wait (ahb_done[write_id] && ahb_done[read_id]);
        ahb_finish(write_id, write_addr, 1'b1, data, RESP_OKAY, resp);
        ahb_finish(read_id, read_addr, 1'b0, '0, RESP_OKAY, resp);
        if (resp == RESP_OKAY)
            check_read(read_addr, ahb_rdata[read_id], expected, mask);
    endtask

    // IDLE and BUSY transfers to the engine and a transfer to another
    // slave must all pass without effect.
    task automatic idle_transfers(input logic [13:0] addr);
        int id;
        ahb_issue(addr, 1'b1, 3'b010, 32'hFFFF_FFFF, 2'b00, 1'b1, id);
        ahb_issue(addr, 1'b1, 3'b010, 32'hFFFF_FFFF, 2'b01, 1'b1, id);
        ahb_issue(addr, 1'b1, 3'b010, 32'hFFFF_FFFF, 2'b10, 1'b0, id);
        wait (ahb_done[id]);
    endtask

    task automatic report_figures();
        if (max_update_cycles == 0)
            fail("no update was measured");
        if (!land_measured)
            fail("no landing was measured");
        $display("FIGURE update_cycles %0d", max_update_cycles);
        $display("FIGURE land_cycles %0d", max_land_cycles);
        $display("FIGURE lookup_cycles %0d", max_lookup_cycles);
        $display("longest PES wait at the real wedge rate: %0d cycles", max_pes_hold);
        if (max_land_irq_cycles > 0)
            $display("land to the DONE1 interrupt: %0d cycles", max_land_irq_cycles);
        if (max_update_cycles > 2048)
            fail($sformatf("update takes %0d cycles, more than 2048", max_update_cycles));
        if (max_land_cycles > 7486)
            fail($sformatf("landing takes %0d cycles, more than 7486", max_land_cycles));
        if (max_lookup_cycles > 4)
            fail($sformatf("lookup takes %0d cycles, more than 4", max_lookup_cycles));
    endtask

    // FINAL CHECKS
    task automatic final_checks();
        int total;
        for (int a = 0; a < 2; a++) begin
            total = 0;
            for (int e = 0; e < header(HEADER_NFRAMES); e++)
                if (cases[frame_offset(e)][0] == a[0])
                    total++;
            if (frames_consumed[a] != total)
                fail($sformatf("actuator %0d: %0d of %0d expected frames accounted for", a, frames_consumed[a], total));
        end
        for (int a = 0; a < 2; a++)
            if (landing_armed[a])
                fail($sformatf("actuator %0d: no frame header for the exact landing", a));
        for (int a = 0; a < 2; a++)
            if (!pes_done[a])
                fail($sformatf("PES stream %0d did not finish", a));
        @(posedge clk);
        if (pes0_ready !== 1'b1 || pes1_ready !== 1'b1)
            fail($sformatf("PES ports not ready at the end: %b %b", pes0_ready, pes1_ready));
        if (cor_req_ready !== 1'b1)
            fail("cor_req_ready low at the end");
        if (fmt_valid !== 1'b0)
            fail("a frame beat is offered after every expected frame was sent");
        for (int a = 0; a < 2; a++)
            if (port_takes[a] != pes_taken_count[a])
                fail($sformatf("PES %0d: %0d taken at the port, %0d sent by the stream", a, port_takes[a],
                               pes_taken_count[a]));
    endtask

    // MAIN
    initial begin : main
        $readmemh(case_path, cases);
        if (cases[0] !== 32'h5A41_5001) begin
            $display("BENCH FAIL cannot read %s", case_path);
            $finish;
        end
        lfsr = cases[HEADER_SEED] | 32'h1;
        lookup_mode = header(HEADER_LOOKUP);
        fmt_mode = header(HEADER_FMT);
        void'($value$plusargs("lookup_gap=%d", lookup_gap));
        verbose = $test$plusargs("verbose");
        for (int a = 0; a < 2; a++)
            inc_cursor[a] = 0;
        tracker_reset();

        // power-up reset of both domains
        #1;
        rst_n = 1'b0;
        hresetn = 1'b0;
        #50.3;
        hresetn = 1'b1;
        #13.1;
        rst_n = 1'b1;
        #1;
        wait (cycle - rstn_rise_cycle > 600);
        @(posedge clk);

        fork
            pes_thread(0);
            pes_thread(1);
        join_none
        run_program();

        wait (pes_done[0] && pes_done[1]);
        repeat (20) @(posedge clk);
        final_checks();
        finished = 1'b1;
        repeat (10) @(posedge clk);
        if (errors == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL %0d errors", errors);
        $finish;
    end

    // WATCHDOG
    initial begin
        longint limit_cycles;
        #1;
        limit_cycles = longint'(cases[HEADER_LIMIT]);
        if (limit_cycles == 0)
            limit_cycles = 1000000;
        wait (cycle > limit_cycles);
        $display("watchdog: program at word %0d (%h), PES streams at %0d (%h) and %0d (%h), last PES wedges %0d and %0d",
                 program_word, cases[program_word], pes_word[0], cases[pes_word[0]], pes_word[1], cases[pes_word[1]],
                 pes0_wedge, pes1_wedge);
        $display("watchdog: frames seen %0d and %0d, windows pending %0d and %0d",
                 frames_consumed[0], frames_consumed[1], pending_count[0], pending_count[1]);
        $display("BENCH FAIL watchdog: %0d cycles without finishing", limit_cycles);
        $finish;
    end

endmodule
