// Test control of the tile with its sequencer, generator, signature, collector and AHB registers.
module sb_bist (
  input  logic         clk,
  input  logic         rst_core_n,
  input  logic         hclk,
  input  logic         ahb_hresetn,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // SCAN
  input  logic         scan_en,
  input  logic         test_mode,      // not used inside the BIST

  // LINK STATUS
  input  logic         req_valid_pin,
  input  logic         credit_strobe,
  input  logic         link_idle,
  input  logic         link_err_set,
  input  logic         overflow_set,

  // RETURNS AND FAIL LOGS
  input  logic         ret_valid_int,
  input  logic [255:0] ret_data_int,
  input  logic [7:0]   ret_ecc_int,
  input  logic [31:0]  log_rd_data_int,
  input  logic [7:0]   bank_fail,
  input  logic [7:0]   bank_overflow,
  input  logic [7:0]   bank_poison,

  // DIAGNOSTICS
  output logic [31:0]  diag_window,
  output logic         diag_done,
  output logic         diag_fail,

  // FUNCTIONAL TEST REQUESTS
  output logic         test_active,
  output logic         gen_req_valid,
  output logic [2:0]   gen_req_bank,
  output logic [7:0]   gen_req_row,
  output logic [1:0]   gen_req_op,
  output logic [255:0] gen_req_data,
  output logic [31:0]  gen_req_be,

  // ARRAY TEST CONTROLS
  output logic [7:0]   tst_en,
  output logic         tst_we,
  output logic         tst_cmp,
  output logic [7:0]   tst_row,
  output logic [1:0]   tst_pat,
  output logic         tst_inv,
  output logic [31:0]  tst_bg,

  // FAIL-LOG READOUT
  output logic         log_rd_valid,
  output logic [2:0]   log_rd_bank,
  output logic [6:0]   log_rd_addr,
  output logic         log_clear
);

  // CROSSING
  logic        x_req;
  logic [7:0]  x_addr;
  logic        x_write;
  logic [31:0] x_wdata;
  logic        x_ack;
  logic [31:0] x_rdata;
  logic        x_err;
  logic        core_ready;
  logic        x_flush;
  logic        x_flushed;

  // REGISTER FILE
  logic        start;
  logic        sequencer_active;
  logic        start_func;
  logic [2:0]  credit_limit;
  logic [1:0]  window_mode;
  logic [2:0]  select_bank;
  logic [2:0]  select_entry;
  logic [3:0]  select_word;
  logic [63:0] signature_expected;
  logic [63:0] signature;
  logic [31:0] log_data;
  logic [23:0] summary;
  logic [15:0] poison;

  // CODE STORES
  logic        micro_write;
  logic        nano_write;
  logic [4:0]  code_address;
  logic [31:0] code_wdata;
  logic [31:0] micro_rdata;
  logic [15:0] nano_rdata;

  // SEQUENCER
  logic        test_func;
  logic        test_finish;
  logic        hold;
  logic        credits_full;
  logic        link_drained;
  logic        ctl_request;
  logic        ctl_partial;
  logic [2:0]  ctl_bank;

  sb_ahb_slave u_ahb (
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .x_req         (x_req),
    .x_addr        (x_addr),
    .x_write       (x_write),
    .x_wdata       (x_wdata),
    .x_ack         (x_ack),
    .x_rdata       (x_rdata),
    .x_err         (x_err),
    .core_ready    (core_ready),
    .x_flush       (x_flush),
    .x_flushed     (x_flushed)
  );

  sb_regs u_regs (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .x_req              (x_req),
    .x_addr             (x_addr),
    .x_write            (x_write),
    .x_wdata            (x_wdata),
    .x_ack              (x_ack),
    .x_rdata            (x_rdata),
    .x_err              (x_err),
    .core_ready         (core_ready),
    .x_flush            (x_flush),
    .x_flushed          (x_flushed),
    .busy               (sequencer_active),
    .link_idle          (link_idle),
    .req_valid_pin      (req_valid_pin),
    .link_err_set       (link_err_set),
    .overflow_set       (overflow_set),
    .diag_done          (diag_done),
    .diag_fail          (diag_fail),
    .summary            (summary),
    .poison             (poison),
    .log_data           (log_data),
    .signature          (signature),
    .start              (start),
    .start_func         (start_func),
    .clear              (log_clear),
    .credit_limit       (credit_limit),
    .window_mode        (window_mode),
    .select_bank        (select_bank),
    .select_entry       (select_entry),
    .select_word        (select_word),
    .signature_expected (signature_expected),
    .micro_write        (micro_write),
    .nano_write         (nano_write),
    .code_address       (code_address),
    .code_wdata         (code_wdata),
    .micro_rdata        (micro_rdata),
    .nano_rdata         (nano_rdata)
  );

  assign link_drained = credits_full && link_idle && !gen_req_valid;

  // The pins are closed from the edge that takes START, one cycle before the
  // sequencer runs, so a request in that cycle is dropped and flagged
  assign test_active = sequencer_active || start;

  sb_sequencer u_sequencer (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .start        (start),
    .start_func   (start_func),
    .hold         (hold),
    .link_drained (link_drained),
    .test_active  (sequencer_active),
    .test_func    (test_func),
    .test_finish  (test_finish),
    .micro_write  (micro_write),
    .nano_write   (nano_write),
    .code_address (code_address),
    .code_wdata   (code_wdata),
    .micro_rdata  (micro_rdata),
    .nano_rdata   (nano_rdata),
    .ctl_en       (tst_en),
    .ctl_request  (ctl_request),
    .ctl_we       (tst_we),
    .ctl_cmp      (tst_cmp),
    .ctl_partial  (ctl_partial),
    .ctl_pat      (tst_pat),
    .ctl_inv      (tst_inv),
    .ctl_row      (tst_row),
    .ctl_bank     (ctl_bank),
    .ctl_bg       (tst_bg)
  );

  sb_pseudo_gen u_generator (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .start         (start),
    .credit_limit  (credit_limit),
    .credit_strobe (credit_strobe),
    .hold          (hold),
    .credits_full  (credits_full),
    .ctl_request   (ctl_request),
    .ctl_we        (tst_we),
    .ctl_partial   (ctl_partial),
    .ctl_pat       (tst_pat),
    .ctl_inv       (tst_inv),
    .ctl_row       (tst_row),
    .ctl_bank      (ctl_bank),
    .ctl_bg        (tst_bg),
    .gen_req_valid (gen_req_valid),
    .gen_req_bank  (gen_req_bank),
    .gen_req_row   (gen_req_row),
    .gen_req_op    (gen_req_op),
    .gen_req_data  (gen_req_data),
    .gen_req_be    (gen_req_be)
  );

  sb_misr u_misr (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .scan_en   (scan_en),
    .clear     (start && start_func),
    .fold      (sequencer_active && test_func && ret_valid_int),
    .ret_data  (ret_data_int),
    .ret_ecc   (ret_ecc_int),
    .signature (signature)
  );

  sb_collector u_collector (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .start              (start),
    .clear              (log_clear),
    .finish             (test_finish),
    .test_func          (test_func),
    .window_mode        (window_mode),
    .select_bank        (select_bank),
    .select_entry       (select_entry),
    .select_word        (select_word),
    .bank_fail          (bank_fail),
    .bank_overflow      (bank_overflow),
    .bank_poison        (bank_poison),
    .log_rd_valid       (log_rd_valid),
    .log_rd_bank        (log_rd_bank),
    .log_rd_addr        (log_rd_addr),
    .log_rd_data_int    (log_rd_data_int),
    .signature          (signature),
    .signature_expected (signature_expected),
    .log_data           (log_data),
    .summary            (summary),
    .poison             (poison),
    .diag_window        (diag_window),
    .diag_done          (diag_done),
    .diag_fail          (diag_fail)
  );

endmodule
