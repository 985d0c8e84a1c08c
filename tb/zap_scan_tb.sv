`timescale 1ns / 1ps

module zap_scan_tb;

    localparam int CHAINS = 8;
    localparam int MAX_LENGTH = 4096;
    localparam int EXTRA_CYCLES = 256;     // shifted beyond the longest chain
    localparam real PERIOD_NS = 40.0;

    // DUT PORTS
    logic        clk = 0;
    logic        hclk = 0;
    logic        rst_n = 1;
    logic        hresetn = 1;
    logic        test_mode = 1;
    logic        scan_en = 1;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;

    logic        cor_req_act = 0;
    logic        cor_req_valid = 0;
    logic [8:0]  cor_req_wedge = '0;
    logic        fmt_ready = 0;
    logic        hready = 1;
    logic        hsel = 0;
    logic        hwrite = 0;
    logic [13:0] haddr = '0;
    logic [2:0]  hsize = '0;
    logic [1:0]  htrans = '0;
    logic [31:0] hwdata = '0;
    logic        pes0_valid = 0;
    logic [15:0] pes0_data = '0;
    logic [8:0]  pes0_wedge = '0;
    logic        pes1_valid = 0;
    logic [15:0] pes1_data = '0;
    logic [8:0]  pes1_wedge = '0;

    wire         cor_req_ready;
    wire         cor_rsp_valid;
    wire [31:0]  cor_rsp_data;
    wire         fmt_first;
    wire         fmt_last;
    wire         fmt_valid;
    wire [31:0]  fmt_data;
    wire         hreadyout;
    wire         hresp;
    wire [31:0]  hrdata;
    wire         irq;
    wire         pes0_ready;
    wire         pes1_ready;

    zap_engine dut (.*);

    // CLOCKS
    always #(PERIOD_NS / 2) clk = ~clk;
    always #(PERIOD_NS / 2) hclk = ~hclk;

    // CHAIN LENGTHS
    int length [CHAINS];
    int longest;

    task automatic read_lengths();
        string path;
        int file;
        int index;
        int value;
        if (!$value$plusargs("chains=%s", path))
            $fatal(1, "no +chains=FILE with the chain lengths");
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "cannot open %s", path);
        for (int chain = 0; chain < CHAINS; chain++)
            length[chain] = -1;
        while ($fscanf(file, "%d %d\n", index, value) == 2) begin
            if (index < 0 || index >= CHAINS || value < 1 || value > MAX_LENGTH)
                $fatal(1, "bad line in %s: chain %0d length %0d", path, index, value);
            length[index] = value;
        end
        $fclose(file);

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (length[chain] < 0)
                $fatal(1, "%s gives no length for chain %0d", path, chain);
            if (length[chain] > longest)
                longest = length[chain];
        end
    endtask

    // PATTERN
    // One 32-bit Galois LFSR a chain, each from its own seed, gives a sequence whose
    // shifted copies differ, so a chain one flop short or long cannot match.
    logic [31:0] lfsr [CHAINS];
    bit          sent [CHAINS][];
    logic        seen [CHAINS][];

    function automatic logic [31:0] lfsr_step(logic [31:0] state);
        return state[0] ? (state >> 1) ^ 32'hA3000000 : state >> 1;
    endfunction

    // SHIFT
    // scan_in changes and scan_out is sampled on the falling edge, half a period away
    // from the rising edge on which both clocks shift.
    int cycles;

    initial begin
        read_lengths();
        cycles = longest + EXTRA_CYCLES;
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 32'h1234_5678 ^ (32'h9E37_79B9 * (chain + 1));
            sent[chain] = new[cycles];
            seen[chain] = new[cycles];
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][cycle] = scan_out[chain];
                sent[chain][cycle] = lfsr[chain][0];
                scan_in[chain] = lfsr[chain][0];
                lfsr[chain] = lfsr_step(lfsr[chain]);
            end
        end

        check_chains();
        $finish;
    end

    // CHECK
    // The bit sent in cycle k must come out in cycle k + length. When it does not, the
    // delay that matches every bit is sought so that the report can name it.
    function automatic int mismatches_at(int chain, int delay);
        int count = 0;
        for (int cycle = delay; cycle < cycles; cycle++)
            if (seen[chain][cycle] !== sent[chain][cycle - delay])
                count++;
        return count;
    endfunction

    task automatic check_chains();
        int passed = 0;
        int failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            int compared = cycles - length[chain];
            int wrong = mismatches_at(chain, length[chain]);
            int unknown = 0;
            for (int cycle = length[chain]; cycle < cycles; cycle++)
                if ($isunknown(seen[chain][cycle]))
                    unknown++;
            if (wrong == 0) begin
                passed++;
                $display("chain %0d  length %4d  compared %4d  mismatches %4d  PASS",
                         chain, length[chain], compared, wrong);
            end else begin
                int found = -1;
                for (int delay = 0; delay <= cycles - EXTRA_CYCLES / 2 && found < 0; delay++)
                    if (mismatches_at(chain, delay) == 0)
                        found = delay;
                failed++;
                $display("chain %0d  length %4d  compared %4d  mismatches %4d  FAIL  (%0d unknown, %s)",
                         chain, length[chain], compared, wrong, unknown,
                         found < 0 ? "no delay matches" : $sformatf("pattern comes out after %0d cycles", found));
                $error("chain %0d does not shift its pattern through in %0d cycles", chain, length[chain]);
            end
        end
        $display("%0d passed, %0d failed", passed, failed);
    endtask

endmodule
