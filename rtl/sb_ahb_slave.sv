// AHB-Lite slave on hclk with the hclk side of the register crossing.
module sb_ahb_slave (
  input  logic        hclk,
  input  logic        ahb_hresetn,    // synchronous, released on an hclk edge

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  // CROSSING
  output logic        x_req,
  output logic [7:0]  x_addr,         // word index, haddr[9:2]
  output logic        x_write,
  output logic [31:0] x_wdata,
  input  logic        x_ack,          // clk domain
  input  logic [31:0] x_rdata,        // stable while x_ack is high
  input  logic        x_err,          // stable while x_ack is high
  input  logic        core_ready,     // clk domain
  output logic        x_flush,
  input  logic        x_flushed       // clk domain
);

  import sb_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    WAIT,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t      state;
  logic        ack_sync;
  logic        ready_sync;
  logic        flushed_sync;
  logic [7:0]  address_held;   // address phase, until the launch
  logic        write_held;

  // SYNCHRONISERS
  sb_sync u_ack_sync (
    .clk (hclk),
    .d   (x_ack),
    .q   (ack_sync)
  );

  sb_sync u_ready_sync (
    .clk (hclk),
    .d   (core_ready),
    .q   (ready_sync)
  );

  sb_sync u_flushed_sync (
    .clk (hclk),
    .d   (x_flushed),
    .q   (flushed_sync)
  );

  // ADDRESS PHASE DECODE
  logic       transfer;
  logic       aligned;
  logic       mapped;
  logic       is_id;
  logic [9:0] word_index;

  assign word_index = ahb_haddr[11:2];
  assign transfer   = ahb_hsel && ahb_htrans[1] && ahb_hready && ahb_hreadyout;
  assign aligned    = (ahb_hsize == 3'd2) && (ahb_haddr[1:0] == 2'b00);
  assign is_id      = (ahb_haddr == ADDR_ID);
  assign mapped     = (word_index <= 10'(ADDR_POISON >> 2))
                   || (word_index[9:5] == 5'(ADDR_MICROCODE >> 7))
                   || (word_index[9:4] == 6'(ADDR_NANOCODE >> 6));

  // FLUSH AFTER A FABRIC RESET
  // hresetn drops x_req, but the clk side can still hold the dropped request in
  // its synchroniser or pipeline for as many hclk cycles as clk is slow or
  // stopped. The flush is a two-phase handshake: at the first hclk edge of a
  // fabric reset x_flush is set to the opposite of the answer the slave sees,
  // and the clk side copies it into x_flushed only at an edge at which it holds
  // no request. No request is launched until the synchronised answer equals
  // x_flush. Setting x_flush against the answer seen, not toggling it, keeps an
  // unanswered flush pending across a second reset, and an answer taken after
  // a first reset stays valid since nothing is launched before it arrives.
  // While the clk domain is not ready nothing is launched and core_ready rises
  // only after twelve quiet clk cycles, so the slave takes the answer as it is;
  // this also gives x_flush a value once clk has run after power-up.
  logic launch;
  logic fabric_reset_seen;   // ahb_hresetn low at the previous edge

  always_ff @(posedge hclk) begin
    fabric_reset_seen <= !ahb_hresetn;
  end

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn && !fabric_reset_seen) begin
      x_flush <= !flushed_sync;
    end else if (!ready_sync) begin
      x_flush <= flushed_sync;
    end
  end

  assign launch = (state == ISSUE) && ready_sync && (x_flush == flushed_sync) && !ack_sync;

  // TRANSFER STATE
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      state         <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp     <= 1'b0;
      x_req         <= 1'b0;
    end else begin
      case (state)
        ISSUE: begin
          if (!ready_sync) begin
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (launch) begin
            state <= WAIT;
            x_req <= 1'b1;
          end
        end

        WAIT: begin
          if (ack_sync) begin
            x_req <= 1'b0;
            if (x_err) begin
              state     <= ERROR_FIRST;
              ahb_hresp <= 1'b1;
            end else begin
              state         <= IDLE;
              ahb_hreadyout <= 1'b1;
            end
          end else if (!ready_sync) begin
            x_req     <= 1'b0;
            state     <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end
        end

        ERROR_FIRST: begin
          state         <= ERROR_LAST;
          ahb_hreadyout <= 1'b1;
        end

        // IDLE and ERROR_LAST take the next address phase
        default: begin
          ahb_hreadyout <= 1'b1;
          ahb_hresp     <= 1'b0;
          state         <= IDLE;
          if (transfer) begin
            if (!aligned || !mapped) begin
              state         <= ERROR_FIRST;
              ahb_hreadyout <= 1'b0;
              ahb_hresp     <= 1'b1;
            end else if (!is_id) begin
              if (ready_sync) begin
                state         <= ISSUE;
                ahb_hreadyout <= 1'b0;
              end else begin
                state         <= ERROR_FIRST;
                ahb_hreadyout <= 1'b0;
                ahb_hresp     <= 1'b1;
              end
            end
          end
        end
      endcase
    end
  end

  // REQUEST FIELDS
  // The crossing payload is loaded only at a launch and has no reset. A
  // transfer taken at the release edge of hresetn must not disturb the
  // address of a dropped request that the clk side is still capturing.
  always_ff @(posedge hclk) begin
    if (transfer) begin
      address_held <= ahb_haddr[9:2];
      write_held   <= ahb_hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (launch) begin
      x_addr  <= address_held;
      x_write <= write_held;
      x_wdata <= ahb_hwdata;
    end
  end

  // READ DATA
  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= 32'd0;
    end else if (transfer && aligned && is_id && !ahb_hwrite) begin
      ahb_hrdata <= TILE_ID;
    end else if (state == WAIT && ack_sync && !x_write) begin
      ahb_hrdata <= x_rdata;
    end
  end

endmodule
