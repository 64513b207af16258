// Core-clock register file and the clk side of the AHB crossing.
module sb_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // CROSSING
  input  logic        x_req,          // hclk domain
  input  logic [7:0]  x_addr,         // stable while x_req is high
  input  logic        x_write,
  input  logic [31:0] x_wdata,
  output logic        x_ack,
  output logic [31:0] x_rdata,
  output logic        x_err,
  output logic        core_ready,
  input  logic        x_flush,        // hclk domain
  output logic        x_flushed,

  // STATUS
  input  logic        busy,
  input  logic        link_idle,
  input  logic        req_valid_pin,  // a request is captured at this edge
  input  logic        link_err_set,
  input  logic        overflow_set,
  input  logic        diag_done,
  input  logic        diag_fail,
  input  logic [23:0] summary,
  input  logic [15:0] poison,
  input  logic [31:0] log_data,
  input  logic [63:0] signature,

  // CONTROL
  output logic        start,          // one cycle
  output logic        start_func,
  output logic        clear,          // one cycle, also the banks' log_clear
  output logic [2:0]  credit_limit,   // credits minus one
  output logic [1:0]  window_mode,
  output logic [2:0]  select_bank,
  output logic [2:0]  select_entry,
  output logic [3:0]  select_word,
  output logic [63:0] signature_expected,

  // CODE STORES
  output logic        micro_write,
  output logic        nano_write,
  output logic [4:0]  code_address,
  output logic [31:0] code_wdata,
  input  logic [31:0] micro_rdata,
  input  logic [15:0] nano_rdata
);

  import sb_pkg::*;

  logic        req_sync;
  logic        flush_sync;
  logic [11:0] quiet;          // request low in each of the last twelve cycles
  logic        capture;
  logic        decoding;
  logic        captured;
  logic        executing;
  logic [31:0] read_data_held;
  logic [7:0]  cap_addr;
  logic        cap_write;
  logic [31:0] cap_wdata;
  logic        mode;
  logic        link_err;
  logic        overflow;

  // REQUEST SYNCHRONISER
  sb_sync u_req_sync (
    .clk (clk),
    .d   (x_req),
    .q   (req_sync)
  );

  sb_sync u_flush_sync (
    .clk (clk),
    .d   (x_flush),
    .q   (flush_sync)
  );

  // FLUSH ANSWER
  // x_flushed copies flush_sync only at an edge at which the request
  // synchroniser output, the decode and capture stages and the acknowledge are
  // all low, so an answer equal to x_flush means that the clk side took the
  // flush with x_req already low and can neither take nor answer the dropped
  // request. The reset gives it a value, and the slave takes any answer while
  // core_ready is low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x_flushed <= 1'b0;
    end else if (!req_sync && !decoding && !captured && !x_ack) begin
      x_flushed <= flush_sync;
    end
  end

  // READY AFTER RESET
  // core_ready rises again only after twelve cycles in a row, counted from
  // its fall, with req_sync low. A request launched on a stale core_ready
  // shows in req_sync within ten cycles of the fall, so it is answered ERROR
  // and never served. While an acknowledge is up the flag stays high and that
  // answer completes OKAY. An access captured but not yet executed when reset
  // comes is dropped, so the flag falls with it.
  always_ff @(posedge clk) begin
    quiet <= {quiet[10:0], !req_sync && !core_ready};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!x_ack) begin
        core_ready <= 1'b0;
      end
    end else if (quiet == 12'hFFF) begin
      core_ready <= 1'b1;
    end
  end

  // CAPTURE AND ACKNOWLEDGE
  // The read mux gets a cycle of its own between capture and execution,
  // because the address fans out to every word of the code stores
  assign capture = core_ready && req_sync && !x_ack && !decoding && !captured;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoding <= 1'b0;
      captured <= 1'b0;
    end else begin
      decoding <= capture;
      captured <= decoding;
    end
  end

  // An access executes only out of reset, and is acknowledged exactly when it
  // executes, because the code stores and SIG_EXP have no reset. x_ack has no
  // reset either, so an answer given before reset still completes, and the flop
  // clears itself once the request is low.
  assign executing = captured && rst_n;

  always_ff @(posedge clk) begin
    if (executing) begin
      x_ack <= 1'b1;
    end else if (!req_sync) begin
      x_ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      cap_addr  <= x_addr;
      cap_write <= x_write;
      cap_wdata <= x_wdata;
    end
  end

  // DECODE
  logic is_ctrl;
  logic is_credits;
  logic is_diag_sel;
  logic is_exp_lo;
  logic is_exp_hi;
  logic is_micro;
  logic is_nano;
  logic refused;
  logic start_refused;
  logic writing;
  logic store_writing;

  assign is_ctrl     = (cap_addr == ADDR_CTRL[9:2]);
  assign is_credits  = (cap_addr == ADDR_GEN_CREDITS[9:2]);
  assign is_diag_sel = (cap_addr == ADDR_DIAG_SEL[9:2]);
  assign is_exp_lo   = (cap_addr == ADDR_SIG_EXP_LO[9:2]);
  assign is_exp_hi   = (cap_addr == ADDR_SIG_EXP_HI[9:2]);
  assign is_micro    = (cap_addr[7:5] == ADDR_MICROCODE[9:7]);
  assign is_nano     = (cap_addr[7:4] == ADDR_NANOCODE[9:6]);

  // The link terms reach CTRL alone. Kept apart from the other registers' enables, the request pin
  // and the queue state do not time into the code stores' clock gates across the tile.
  always_comb begin
    refused = 1'b0;
    if (is_ctrl && (cap_wdata[0] || cap_wdata[2]) && busy) begin
      refused = 1'b1;
    end
    if ((is_credits || is_micro || is_nano) && busy) begin
      refused = 1'b1;
    end
  end

  assign start_refused = is_ctrl && cap_wdata[0] && (!link_idle || req_valid_pin);
  assign store_writing = executing && cap_write && !refused;
  assign writing       = store_writing && !start_refused;

  // READ DATA
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    case (cap_addr)
      ADDR_CTRL[9:2]:          read_data = {30'd0, mode, 1'b0};
      ADDR_STATUS[9:2]:        read_data = {25'd0, link_idle, |summary[23:16], overflow, link_err, diag_fail, diag_done, busy};
      ADDR_GEN_CREDITS[9:2]:   read_data = {29'd0, credit_limit};
      ADDR_DIAG_SEL[9:2]:      read_data = {16'd0, select_word, 1'b0, select_entry, 1'b0, select_bank, 2'b00, window_mode};
      ADDR_LOG_DATA[9:2]:      read_data = log_data;
      ADDR_SIG_LO[9:2]:        read_data = signature[31:0];
      ADDR_SIG_HI[9:2]:        read_data = signature[63:32];
      ADDR_SIG_EXP_LO[9:2]:    read_data = signature_expected[31:0];
      ADDR_SIG_EXP_HI[9:2]:    read_data = signature_expected[63:32];
      ADDR_BANK_SUMMARY[9:2]:  read_data = {8'd0, summary};
      ADDR_POISON[9:2]:        read_data = {16'd0, poison};
      default: begin
        if (is_micro) begin
          read_data = micro_rdata;
        end
        if (is_nano) begin
          read_data = {16'd0, nano_rdata};
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (decoding) begin
      read_data_held <= read_data;
    end
  end

  always_ff @(posedge clk) begin
    if (executing) begin
      x_rdata <= read_data_held;
      x_err   <= cap_write && (refused || start_refused);
    end
  end

  // CTRL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode  <= 1'b0;
      start <= 1'b0;
      clear <= 1'b0;
    end else begin
      start <= writing && is_ctrl && cap_wdata[0];
      clear <= writing && is_ctrl && cap_wdata[2];
      if (writing && is_ctrl) begin
        mode <= cap_wdata[1];
      end
    end
  end

  assign start_func = mode;

  // GEN_CREDITS AND DIAG_SEL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_limit <= 3'd7;
      window_mode  <= 2'd0;
      select_bank  <= 3'd0;
      select_entry <= 3'd0;
      select_word  <= 4'd0;
    end else begin
      if (store_writing && is_credits) begin
        credit_limit <= cap_wdata[2:0];
      end
      if (store_writing && is_diag_sel) begin
        window_mode  <= cap_wdata[1:0];
        select_bank  <= cap_wdata[6:4];
        select_entry <= cap_wdata[10:8];
        select_word  <= cap_wdata[15:12];
      end
    end
  end

  // STICKY STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_err <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (clear) begin
        link_err <= 1'b0;
        overflow <= 1'b0;
      end
      if (link_err_set) begin
        link_err <= 1'b1;
      end
      if (overflow_set) begin
        overflow <= 1'b1;
      end
    end
  end

  // EXPECTED SIGNATURE
  logic        exp_lo_clk;
  logic        exp_hi_clk;
  logic [31:0] expected_lo;
  logic [31:0] expected_hi;

  sb_clock_gate u_exp_lo_gate (
    .clk     (clk),
    .enable  (store_writing && is_exp_lo),
    .test_en (scan_en),
    .gclk    (exp_lo_clk)
  );

  sb_clock_gate u_exp_hi_gate (
    .clk     (clk),
    .enable  (store_writing && is_exp_hi),
    .test_en (scan_en),
    .gclk    (exp_hi_clk)
  );

  always_ff @(posedge exp_lo_clk) begin
    expected_lo <= cap_wdata;
  end

  always_ff @(posedge exp_hi_clk) begin
    expected_hi <= cap_wdata;
  end

  assign signature_expected = {expected_hi, expected_lo};

  // CODE STORE WRITE PORT
  assign micro_write  = store_writing && is_micro;
  assign nano_write   = store_writing && is_nano;
  assign code_address = cap_addr[4:0];
  assign code_wdata   = cap_wdata;

endmodule
