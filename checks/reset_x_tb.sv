// Four-state check that every defined output of sb_tile is known after both resets.
`timescale 1ns/1ps

module reset_x_tb;

  localparam int CHECKED_CYCLES = 400;        // clk cycles after rst_n rises
  localparam int CORE_RESET     = 8;          // clk cycles with rst_n low, the least allowed
  localparam int AHB_RESET      = 8;          // hclk cycles with ahb_hresetn low
  localparam int OUTPUTS        = 11;

  // CLOCKS
  // hclk is offset by a fraction of a period, since the two clocks are asynchronous.
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always #0.5 clk = ~clk;

  initial begin
    #0.37;
    forever #1.0 hclk = ~hclk;
  end

  // STIMULUS
  // Every input that the specification leaves unused is X: the request fields while rst_n is
  // low and while req_valid is low, and the AHB inputs while ahb_hresetn is low or outside a
  // transfer.
  logic         rst_n       = 1'bx;
  logic         ahb_hresetn = 1'bx;
  logic         req_valid   = 1'bx;
  logic [2:0]   req_bank    = 'x;
  logic [7:0]   req_row     = 'x;
  logic [1:0]   req_op      = 'x;
  logic [255:0] req_data    = 'x;
  logic [31:0]  req_be      = 'x;
  logic         ahb_hsel    = 1'bx;
  logic [11:0]  ahb_haddr   = 'x;
  logic [1:0]   ahb_htrans  = 'x;
  logic         ahb_hwrite  = 1'bx;
  logic [2:0]   ahb_hsize   = 'x;
  logic [31:0]  ahb_hwdata  = 'x;
  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [15:0]  scan_in     = 'x;
  wire          ahb_hready;

  wire          req_credit;
  wire          ret_valid;
  wire  [255:0] ret_data;
  wire  [7:0]   ret_ecc;
  wire          ahb_hreadyout;
  wire  [31:0]  ahb_hrdata;
  wire          ahb_hresp;
  wire  [31:0]  diag_window;
  wire          diag_done;
  wire          diag_fail;
  wire  [15:0]  scan_out;

  // The tile is the only slave on its bus, so HREADY is its own HREADYOUT once out of reset.
  assign ahb_hready = ahb_hresetn ? ahb_hreadyout : 1'bx;

  sb_tile dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .req_valid     (req_valid),
    .req_bank      (req_bank),
    .req_row       (req_row),
    .req_op        (req_op),
    .req_data      (req_data),
    .req_be        (req_be),
    .req_credit    (req_credit),
    .ret_valid     (ret_valid),
    .ret_data      (ret_data),
    .ret_ecc       (ret_ecc),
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
    .diag_window   (diag_window),
    .diag_done     (diag_done),
    .diag_fail     (diag_fail),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RESULTS
  string name [OUTPUTS] = '{"req_credit", "ret_valid", "ret_data", "ret_ecc", "diag_window", "diag_done",
                            "diag_fail", "scan_out", "ahb_hreadyout", "ahb_hresp", "ahb_hrdata"};
  int    samples [OUTPUTS];
  int    unknown [OUTPUTS];
  int    wrong [OUTPUTS];                     // known but not the value that reset must give
  real   first_bad [OUTPUTS];

  initial begin
    for (int i = 0; i < OUTPUTS; i++) begin
      samples[i] = 0;
      unknown[i] = 0;
      wrong[i] = 0;
      first_bad[i] = -1.0;
    end
  end

  task automatic judge(input int index, input logic [255:0] value, input bit has_reset_value,
                       input logic [255:0] reset_value);
    samples[index]++;
    if (^value === 1'bx) begin
      unknown[index]++;
      if (first_bad[index] < 0) first_bad[index] = $realtime;
    end else if (has_reset_value && value !== reset_value) begin
      wrong[index]++;
      if (first_bad[index] < 0) first_bad[index] = $realtime;
    end
  endtask

  // CLK DOMAIN
  // From the first clk edge with rst_n low, req_credit, ret_valid, ret_data and ret_ecc are zero,
  // and from the eighth, the shortest reset allowed, the diagnostic outputs are known too. From
  // the release on, every clk output is known in every cycle.
  int  core_low_edges = 0;
  int  core_cycles = 0;
  bit  core_released = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) core_low_edges++;
    if (core_released) core_cycles++;
  end

  always @(negedge clk) begin
    if (!rst_n && core_low_edges > 0) begin
      judge(0, req_credit, 1'b1, '0);
      judge(1, ret_valid, 1'b1, '0);
      judge(2, ret_data, 1'b1, '0);
      judge(3, ret_ecc, 1'b1, '0);
    end
    if (!rst_n && core_low_edges >= 8) begin
      judge(4, diag_window, 1'b0, '0);
      judge(5, diag_done, 1'b0, '0);
      judge(6, diag_fail, 1'b0, '0);
      judge(7, scan_out, 1'b0, '0);
    end
    if (core_released && core_cycles > 0) begin
      judge(0, req_credit, 1'b0, '0);
      judge(1, ret_valid, 1'b0, '0);
      judge(2, ret_data, 1'b0, '0);
      judge(3, ret_ecc, 1'b0, '0);
      judge(4, diag_window, 1'b0, '0);
      judge(5, diag_done, 1'b0, '0);
      judge(6, diag_fail, 1'b0, '0);
      judge(7, scan_out, 1'b0, '0);
    end
  end

  // HCLK DOMAIN
  // While ahb_hresetn is low, from its first hclk edge, HREADYOUT is high and HRESP is OKAY.
  int  ahb_low_edges = 0;
  bit  ahb_released = 1'b0;

  always @(posedge hclk) begin
    if (!ahb_hresetn) ahb_low_edges++;
  end

  always @(negedge hclk) begin
    if (!ahb_hresetn && ahb_low_edges > 0) begin
      judge(8, ahb_hreadyout, 1'b1, 1);
      judge(9, ahb_hresp, 1'b1, 0);
    end
    if (ahb_released) begin
      judge(8, ahb_hreadyout, 1'b0, '0);
      judge(9, ahb_hresp, 1'b0, '0);
    end
  end

  // AHB READS
  // HRDATA is judged in the last cycle of every OKAY read.
  int okay_reads = 0;
  int error_reads = 0;

  task automatic ahb_read(input logic [11:0] address);
    int waited = 0;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = address;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    @(posedge hclk);
    while (ahb_hreadyout !== 1'b1 && waited < 64) begin
      @(posedge hclk);
      waited++;
    end
    #0.2;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 'x;
    ahb_hwrite = 1'bx;
    ahb_hsize  = 'x;
    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && waited < 64);
    if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
      okay_reads++;
      judge(10, ahb_hrdata, 1'b0, '0);
    end else if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1) begin
      error_reads++;
    end else begin
      $display("READ 0x%03h got no response", address);
      unknown[10]++;
    end
    #0.2;
  endtask

  // Only registers with a reset value are read, since the kept ones start unknown.
  logic [11:0] registers [10] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h014, 12'h018,
                                12'h01C, 12'h028, 12'h02C};

  // SEQUENCE
  // Both resets are asserted together, between clock edges, from the unknown state of
  // power-up. ahb_hresetn is released just after an hclk edge, with a read of ID in the first
  // cycle after the release, and rst_n is released between clk edges.
  initial begin
    #0.1;
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
  end

  initial begin
    repeat (AHB_RESET) @(posedge hclk);
    #0.2;
    ahb_hresetn = 1'b1;
    ahb_released = 1'b1;
    ahb_read(12'h000);
    ahb_read(12'h008);                        // may answer ERROR, 16 hclk cycles after rst_n are not over
  end

  initial begin
    repeat (CORE_RESET) @(posedge clk);
    #0.23;
    req_valid = 1'b0;
    rst_n = 1'b1;
    core_released = 1'b1;
    repeat (20) @(posedge hclk);
    #0.2;
    foreach (registers[i]) ahb_read(registers[i]);
    wait (core_cycles >= CHECKED_CYCLES);
    @(negedge clk);
    report();
    $finish;
  end

  task automatic report();
    int failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (samples[i] == 0 || unknown[i] != 0 || wrong[i] != 0) begin
        failed++;
        $display("OUTPUT %s samples %0d unknown %0d wrong %0d first %0.2f ns FAIL", name[i], samples[i],
                 unknown[i], wrong[i], first_bad[i]);
      end else begin
        $display("OUTPUT %s samples %0d pass", name[i], samples[i]);
      end
    end
    $display("READS %0d OKAY %0d ERROR", okay_reads, error_reads);
    $display("XSIM %s %0d of %0d outputs failed", failed ? "FAIL" : "PASS", failed, OUTPUTS);
  endtask

endmodule
