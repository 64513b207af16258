// Fail-bit-map collector with the bank summary, poison record and diagnostic outputs.
module sb_collector (
  input  logic        clk,
  input  logic        rst_n,

  // TEST CONTROL
  input  logic        start,
  input  logic        clear,
  input  logic        finish,
  input  logic        test_func,

  // DIAG_SEL
  input  logic [1:0]  window_mode,
  input  logic [2:0]  select_bank,
  input  logic [2:0]  select_entry,
  input  logic [3:0]  select_word,

  // BANK STATUS
  input  logic [7:0]  bank_fail,
  input  logic [7:0]  bank_overflow,
  input  logic [7:0]  bank_poison,

  // LOG READOUT
  output logic        log_rd_valid,
  output logic [2:0]  log_rd_bank,
  output logic [6:0]  log_rd_addr,    // {entry, word}
  input  logic [31:0] log_rd_data_int,

  // SIGNATURE
  input  logic [63:0] signature,
  input  logic [63:0] signature_expected,

  // REGISTERS
  output logic [31:0] log_data,
  output logic [23:0] summary,        // {poison, overflow, fail}
  output logic [15:0] poison,         // {row, 4'b0, bank, valid}

  // DIAGNOSTIC OUTPUTS
  output logic [31:0] diag_window,
  output logic        diag_done,
  output logic        diag_fail
);

  import sb_pkg::*;

  localparam int LATENCY = LOG_RD_LATENCY;

  // Bank flags are ignored until a clear has reached them, and no longer. A
  // log_clear registered at edge t clears the column's copy of the flags at
  // t+4, so the summary takes them again from t+5. A longer window would let
  // flags set after the clear appear together and lose their order.
  localparam logic [2:0] FLAG_SETTLE = 3'd3;

  localparam logic [3:0] STATUS_WORD = 4'd15;

  // BANK SUMMARY
  logic [2:0] settle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle  <= FLAG_SETTLE;
      summary <= 24'd0;
    end else begin
      if (clear) begin
        settle <= FLAG_SETTLE;
      end else if (settle != 3'd0) begin
        settle <= settle - 3'd1;
      end
      if (clear || settle != 3'd0) begin
        summary <= 24'd0;
      end else begin
        summary <= {bank_poison, bank_overflow, bank_fail};
      end
    end
  end

  // POISON FETCH
  logic       poison_valid;
  logic       poison_pending;
  logic [2:0] poison_bank;
  logic [7:0] poison_row;
  logic       fetch;
  logic [2:0] first_bank;

  assign fetch = !clear && !poison_valid && !poison_pending && (summary[23:16] != 8'd0);

  always_comb begin
    first_bank = 3'd0;
    for (int bank = 7; bank >= 0; bank--) begin
      if (summary[16 + bank]) begin
        first_bank = 3'(bank);
      end
    end
  end

  // READOUT REQUEST
  // The channel is polled every cycle, for DIAG_SEL's word unless the poison
  // row is being fetched.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_rd_valid <= 1'b0;
    end else begin
      log_rd_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      log_rd_bank <= first_bank;
      log_rd_addr <= {3'd0, STATUS_WORD};
    end else begin
      log_rd_bank <= select_bank;
      log_rd_addr <= {select_entry, select_word};
    end
  end

  // ANSWER TRACKING
  logic [LATENCY:0] refresh_due;
  logic [LATENCY:0] poison_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_due <= '0;
      poison_due  <= '0;
    end else begin
      refresh_due <= {refresh_due[LATENCY-1:0], !fetch};
      poison_due  <= {poison_due[LATENCY-1:0] & {LATENCY{!clear}}, fetch};
    end
  end

  // POISON
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      poison_valid   <= 1'b0;
      poison_pending <= 1'b0;
      poison_bank    <= 3'd0;
      poison_row     <= 8'd0;
    end else begin
      if (fetch) begin
        poison_pending <= 1'b1;
        poison_bank    <= first_bank;
      end
      if (poison_due[LATENCY]) begin
        poison_pending <= 1'b0;
        poison_valid   <= 1'b1;
        poison_row     <= log_rd_data_int[15:8];
      end
    end
  end

  assign poison = {poison_row, 4'd0, poison_bank, poison_valid};

  // LOG_DATA
  logic [31:0] log_next;

  assign log_next = refresh_due[LATENCY] ? log_rd_data_int : log_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      log_data <= 32'd0;
    end else begin
      log_data <= log_next;
    end
  end

  // DIAGNOSTIC WINDOW
  // Mode 1 takes the answer in the same edge as LOG_DATA to stay within the
  // eight-cycle refresh.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      diag_window <= 32'd0;
    end else begin
      case (window_mode)
        2'd0:    diag_window <= {8'd0, summary};
        2'd1:    diag_window <= log_next;
        2'd2:    diag_window <= signature[31:0];
        default: diag_window <= signature[63:32];
      endcase
    end
  end

  // DONE AND FAIL
  always_ff @(posedge clk) begin
    if (!rst_n || start || clear) begin
      diag_done <= 1'b0;
      diag_fail <= 1'b0;
    end else if (finish) begin
      diag_done <= 1'b1;
      diag_fail <= test_func ? (signature != signature_expected) : (summary[15:0] != 16'd0);
    end
  end

endmodule
