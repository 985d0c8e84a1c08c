// ZAP repeatable-runout learning engine for two actuators.
module zap_engine #(
    parameter int LANES = 2
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        hclk,
    input  logic        hresetn,

    // PES
    input  logic        pes0_valid,
    input  logic [8:0]  pes0_wedge,
    input  logic [15:0] pes0_data,
    output logic        pes0_ready,
    input  logic        pes1_valid,
    input  logic [8:0]  pes1_wedge,
    input  logic [15:0] pes1_data,
    output logic        pes1_ready,

    // CORRECTION LOOKUP
    input  logic        cor_req_valid,
    input  logic        cor_req_act,
    input  logic [8:0]  cor_req_wedge,
    output logic        cor_req_ready,
    output logic        cor_rsp_valid,
    output logic [31:0] cor_rsp_data,

    // FORMATTER
    output logic        fmt_valid,
    output logic [31:0] fmt_data,
    output logic        fmt_first,
    output logic        fmt_last,
    input  logic        fmt_ready,

    // AHB-LITE
    input  logic        hsel,
    input  logic [1:0]  htrans,
    input  logic        hwrite,
    input  logic [2:0]  hsize,
    input  logic [13:0] haddr,
    input  logic [31:0] hwdata,
    input  logic        hready,
    output logic        hreadyout,
    output logic        hresp,
    output logic [31:0] hrdata,
    output logic        irq,

    // TEST
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // RESETS
    logic rst_n_sync;
    logic hrst_n_sync;

    // SETTINGS AND STATUS
    logic [1:0]        enable;
    logic [1:0][3:0]   cfg_nm1;
    logic [1:0][15:0]  cfg_gain;
    logic [1:0][27:0]  cfg_limit;
    logic [1:0][15:0]  cfg_q256;
    logic [1:0]        wedge_clear_busy;
    logic [1:0]        job_pending;
    logic [1:0][15:0]  windows;
    logic [1:0][9:0]   missed;
    logic [1:0]        miss_event;
    logic [1:0][15:0]  dropped;
    logic [1:0]        drop_event;
    logic              cor_clear_busy;
    logic              inv_clear_busy;
    logic              clear_busy;
    logic              seq_busy;
    logic [1:0][15:0]  upd_cycles;
    logic              irq_level;

    // JOBS AND STREAMS
    logic [1:0]        job_req;
    logic [1:0]        job_ack;
    logic [1:0][15:0]  upd_gain;
    logic [1:0][27:0]  upd_limit;
    logic [1:0][15:0]  upd_q256;
    logic [1:0][15:0]  upd_window;
    logic [1:0]        ld_valid;
    logic [1:0]        ld_ready;
    logic [1:0][19:0]  ld_data;
    logic              st_valid;
    logic              st_ready;
    logic              st_act;
    logic [8:0]        st_wedge;
    logic [31:0]       st_data;
    logic [1:0]        store_done;
    logic [30:0]       store_magnitude;

    // TABLE PORTS
    logic              cor_reg_req;
    logic              cor_reg_act;
    logic              cor_reg_write;
    logic [8:0]        cor_reg_wedge;
    logic [31:0]       cor_reg_wdata;
    logic              cor_reg_ack;
    logic [31:0]       cor_reg_rdata;
    logic              inv_req;
    logic              inv_write;
    logic              inv_act;
    logic [7:0]        inv_entry;
    logic              inv_field;
    logic [31:0]       inv_wdata;
    logic              inv_ack;
    logic [31:0]       inv_rdata;

    // READ PASS
    logic [1:0]        pass_req;
    logic [1:0][8:0]   pass_wedge;
    logic [1:0]        pass_grant;
    logic [1:0]        pass_valid;
    logic [1:0][31:0]  pass_data;

    // BRIDGE
    logic              addr_load;
    logic              wdata_load;
    logic              req_set;
    logic              req_clear;
    logic              ack_seen;
    logic [31:0]       rdata_hold;
    logic              acc_valid;
    logic              acc_cancel;
    logic [13:2]       acc_addr;
    logic              acc_write;
    logic [31:0]       acc_wdata;
    logic              acc_done;
    logic [31:0]       acc_rdata;

    // BANK PORTS
    logic                       bank_rd_buf;
    logic [2*LANES-1:0]         bank_rd_valid;
    logic [2*LANES-1:0][7:0]    bank_rd_index;
    logic [2*LANES-1:0][63:0]   bank_rd_data;
    logic                       bank_wr_buf;
    logic [2*LANES-1:0]         bank_wr_valid;
    logic [2*LANES-1:0][7:0]    bank_wr_index;
    logic [2*LANES-1:0][63:0]   bank_wr_data;

    // RESET SYNCHRONIZERS
    zap_reset_sync u_reset_clk (
        .clk       (clk),
        .rst_n     (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rst_n_sync)
    );

    zap_reset_sync u_reset_hclk (
        .clk       (hclk),
        .rst_n     (hresetn),
        .test_mode (test_mode),
        .rst_n_out (hrst_n_sync)
    );

    // WEDGE INTERFACES
    zap_wedge u_wedge0 (
        .clk         (clk),
        .rst_n       (rst_n_sync),
        .pes_valid   (pes0_valid),
        .pes_wedge   (pes0_wedge),
        .pes_data    (pes0_data),
        .pes_ready   (pes0_ready),
        .enable      (enable[0]),
        .cfg_nm1     (cfg_nm1[0]),
        .cfg_gain    (cfg_gain[0]),
        .cfg_limit   (cfg_limit[0]),
        .cfg_q256    (cfg_q256[0]),
        .job_req     (job_req[0]),
        .job_ack     (job_ack[0]),
        .upd_gain    (upd_gain[0]),
        .upd_limit   (upd_limit[0]),
        .upd_q256    (upd_q256[0]),
        .upd_window  (upd_window[0]),
        .store_done  (store_done[0]),
        .ld_valid    (ld_valid[0]),
        .ld_ready    (ld_ready[0]),
        .ld_data     (ld_data[0]),
        .clear_busy  (wedge_clear_busy[0]),
        .job_pending (job_pending[0]),
        .windows     (windows[0]),
        .missed      (missed[0]),
        .miss_event  (miss_event[0])
    );

    zap_wedge u_wedge1 (
        .clk         (clk),
        .rst_n       (rst_n_sync),
        .pes_valid   (pes1_valid),
        .pes_wedge   (pes1_wedge),
        .pes_data    (pes1_data),
        .pes_ready   (pes1_ready),
        .enable      (enable[1]),
        .cfg_nm1     (cfg_nm1[1]),
        .cfg_gain    (cfg_gain[1]),
        .cfg_limit   (cfg_limit[1]),
        .cfg_q256    (cfg_q256[1]),
        .job_req     (job_req[1]),
        .job_ack     (job_ack[1]),
        .upd_gain    (upd_gain[1]),
        .upd_limit   (upd_limit[1]),
        .upd_q256    (upd_q256[1]),
        .upd_window  (upd_window[1]),
        .store_done  (store_done[1]),
        .ld_valid    (ld_valid[1]),
        .ld_ready    (ld_ready[1]),
        .ld_data     (ld_data[1]),
        .clear_busy  (wedge_clear_busy[1]),
        .job_pending (job_pending[1]),
        .windows     (windows[1]),
        .missed      (missed[1]),
        .miss_event  (miss_event[1])
    );

    // TRANSFORM CORE
    zap_sequencer #(
        .LANES (LANES)
    ) u_sequencer (
        .clk            (clk),
        .rst_n          (rst_n_sync),
        .scan_en        (scan_en),
        .job_req        (job_req),
        .job_ack        (job_ack),
        .upd_gain       (upd_gain),
        .upd_limit      (upd_limit),
        .upd_q256       (upd_q256),
        .ld_valid       (ld_valid),
        .ld_ready       (ld_ready),
        .ld_data        (ld_data),
        .st_valid       (st_valid),
        .st_ready       (st_ready),
        .st_act         (st_act),
        .st_wedge       (st_wedge),
        .st_data        (st_data),
        .inv_req        (inv_req),
        .inv_write      (inv_write),
        .inv_act        (inv_act),
        .inv_entry      (inv_entry),
        .inv_field      (inv_field),
        .inv_wdata      (inv_wdata),
        .inv_ack        (inv_ack),
        .inv_rdata      (inv_rdata),
        .inv_clear_busy (inv_clear_busy),
        .busy           (seq_busy),
        .upd_cycles     (upd_cycles),
        .bank_rd_buf    (bank_rd_buf),
        .bank_rd_valid  (bank_rd_valid),
        .bank_rd_index  (bank_rd_index),
        .bank_rd_data   (bank_rd_data),
        .bank_wr_buf    (bank_wr_buf),
        .bank_wr_valid  (bank_wr_valid),
        .bank_wr_index  (bank_wr_index),
        .bank_wr_data   (bank_wr_data)
    );

    zap_banks #(
        .LANES (LANES)
    ) u_banks (
        .clk      (clk),
        .rst_n    (rst_n_sync),
        .scan_en  (scan_en),
        .rd_buf   (bank_rd_buf),
        .rd_valid (bank_rd_valid),
        .rd_index (bank_rd_index),
        .rd_data  (bank_rd_data),
        .wr_buf   (bank_wr_buf),
        .wr_valid (bank_wr_valid),
        .wr_index (bank_wr_index),
        .wr_data  (bank_wr_data)
    );

    // CORRECTION TABLES
    zap_correction u_correction (
        .clk             (clk),
        .rst_n           (rst_n_sync),
        .cor_req_valid   (cor_req_valid),
        .cor_req_act     (cor_req_act),
        .cor_req_wedge   (cor_req_wedge),
        .cor_req_ready   (cor_req_ready),
        .cor_rsp_valid   (cor_rsp_valid),
        .cor_rsp_data    (cor_rsp_data),
        .st_valid        (st_valid),
        .st_ready        (st_ready),
        .st_act          (st_act),
        .st_wedge        (st_wedge),
        .st_data         (st_data),
        .store_done      (store_done),
        .store_magnitude (store_magnitude),
        .reg_req         (cor_reg_req),
        .reg_act         (cor_reg_act),
        .reg_write       (cor_reg_write),
        .reg_wedge       (cor_reg_wedge),
        .reg_wdata       (cor_reg_wdata),
        .reg_ack         (cor_reg_ack),
        .reg_rdata       (cor_reg_rdata),
        .pass_req        (pass_req),
        .pass_wedge      (pass_wedge),
        .pass_grant      (pass_grant),
        .pass_valid      (pass_valid),
        .pass_data       (pass_data),
        .clear_busy      (cor_clear_busy)
    );

    // COMPRESSOR
    zap_compress u_compress (
        .clk             (clk),
        .rst_n           (rst_n_sync),
        .store_done      (store_done),
        .store_magnitude (store_magnitude),
        .window_id       (upd_window),
        .pass_req        (pass_req),
        .pass_wedge      (pass_wedge),
        .pass_grant      (pass_grant),
        .pass_valid      (pass_valid),
        .pass_data       (pass_data),
        .fmt_valid       (fmt_valid),
        .fmt_data        (fmt_data),
        .fmt_first       (fmt_first),
        .fmt_last        (fmt_last),
        .fmt_ready       (fmt_ready),
        .dropped         (dropped),
        .drop_event      (drop_event)
    );

    // REGISTERS
    assign clear_busy = wedge_clear_busy[0] | wedge_clear_busy[1] | cor_clear_busy | inv_clear_busy;

    zap_regs u_regs (
        .clk         (clk),
        .rst_n       (rst_n_sync),
        .acc_valid   (acc_valid),
        .acc_cancel  (acc_cancel),
        .acc_addr    (acc_addr),
        .acc_write   (acc_write),
        .acc_wdata   (acc_wdata),
        .acc_done    (acc_done),
        .acc_rdata   (acc_rdata),
        .enable      (enable),
        .cfg_nm1     (cfg_nm1),
        .cfg_gain    (cfg_gain),
        .cfg_limit   (cfg_limit),
        .cfg_q256    (cfg_q256),
        .clear_busy  (clear_busy),
        .job_pending (job_pending),
        .seq_busy    (seq_busy),
        .store_done  (store_done),
        .drop_event  (drop_event),
        .miss_event  (miss_event),
        .windows     (windows),
        .missed      (missed),
        .dropped     (dropped),
        .upd_cycles  (upd_cycles),
        .cor_req     (cor_reg_req),
        .cor_act     (cor_reg_act),
        .cor_write   (cor_reg_write),
        .cor_wedge   (cor_reg_wedge),
        .cor_wdata   (cor_reg_wdata),
        .cor_ack     (cor_reg_ack),
        .cor_rdata   (cor_reg_rdata),
        .inv_req     (inv_req),
        .inv_write   (inv_write),
        .inv_act     (inv_act),
        .inv_entry   (inv_entry),
        .inv_field   (inv_field),
        .inv_wdata   (inv_wdata),
        .inv_ack     (inv_ack),
        .inv_rdata   (inv_rdata),
        .irq_level   (irq_level)
    );

    // AHB SLAVE AND BRIDGE
    zap_ahb u_ahb (
        .hclk       (hclk),
        .hrst_n     (hrst_n_sync),
        .hsel       (hsel),
        .htrans     (htrans),
        .hsize      (hsize),
        .haddr_low  (haddr[1:0]),
        .hready     (hready),
        .hreadyout  (hreadyout),
        .hresp      (hresp),
        .hrdata     (hrdata),
        .irq        (irq),
        .clk_rst_n  (rst_n_sync),
        .irq_level  (irq_level),
        .addr_load  (addr_load),
        .wdata_load (wdata_load),
        .req_set    (req_set),
        .req_clear  (req_clear),
        .ack_seen   (ack_seen),
        .rdata_hold (rdata_hold)
    );

    zap_bridge u_bridge (
        .hclk       (hclk),
        .hrst_n     (hrst_n_sync),
        .addr_load  (addr_load),
        .addr_in    (haddr[13:2]),
        .write_in   (hwrite),
        .wdata_load (wdata_load),
        .wdata_in   (hwdata),
        .req_set    (req_set),
        .req_clear  (req_clear),
        .ack_seen   (ack_seen),
        .rdata_hold (rdata_hold),
        .clk        (clk),
        .rst_n      (rst_n_sync),
        .acc_valid  (acc_valid),
        .acc_cancel (acc_cancel),
        .acc_addr   (acc_addr),
        .acc_write  (acc_write),
        .acc_wdata  (acc_wdata),
        .acc_done   (acc_done),
        .acc_rdata  (acc_rdata)
    );

    // SCAN
    // The chains are stitched after placement, so the outputs are tied until then.
    assign scan_out = 8'd0;

endmodule
