logic        clk = 1'b0;
logic        rst_n = 1'b1;
logic        hclk = 1'b0;
logic        hresetn = 1'b1;
logic        pes0_valid = 1'b0;
logic [8:0]  pes0_wedge = '0;
logic [15:0] pes0_data = '0;
logic        pes0_ready;
logic        pes1_valid = 1'b0;
logic [8:0]  pes1_wedge = '0;
logic [15:0] pes1_data = '0;
logic        pes1_ready;
logic        cor_req_valid = 1'b0;
logic        cor_req_act = 1'b0;
logic [8:0]  cor_req_wedge = '0;
logic        cor_req_ready;
logic        cor_rsp_valid;
logic [31:0] cor_rsp_data;
logic        fmt_valid;
logic [31:0] fmt_data;
logic        fmt_first;
logic        fmt_last;
logic        hsel = 1'b0;
logic [1:0]  htrans = 2'b00;
logic        hwrite = 1'b0;
logic [2:0]  hsize = 3'b010;
logic [13:0] haddr = '0;
logic [31:0] hwdata = '0;
logic        hready;
logic        hreadyout;
logic        hresp;
logic [31:0] hrdata;
logic        irq;
logic        test_mode = 1'b0;
logic        scan_en = 1'b0;
logic [7:0]  scan_in = '0;
logic [7:0]  scan_out;

zap_engine dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .pes0_valid    (pes0_valid),
    .pes0_wedge    (pes0_wedge),
    .pes0_data     (pes0_data),
    .pes0_ready    (pes0_ready),
    .pes1_valid    (pes1_valid),
    .pes1_wedge    (pes1_wedge),
    .pes1_data     (pes1_data),
    .pes1_ready    (pes1_ready),
    .cor_req_valid (cor_req_valid),
    .cor_req_act   (cor_req_act),
    .cor_req_wedge (cor_req_wedge),
    .cor_req_ready (cor_req_ready),
    .cor_rsp_valid (cor_rsp_valid),
    .cor_rsp_data  (cor_rsp_data),
    .fmt_valid     (fmt_valid),
    .fmt_data      (fmt_data),
    .fmt_first     (fmt_first),
    .fmt_last      (fmt_last),
    .fmt_ready     (fmt_ready),
    .hsel          (hsel),
    .htrans        (htrans),
    .hwrite        (hwrite),
    .hsize         (hsize),
    .haddr         (haddr),
    .hwdata        (hwdata),
    .hready        (hready),
    .hreadyout     (hreadyout),
    .hresp         (hresp),
    .hrdata        (hrdata),
    .irq           (irq),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
);
