// Shifts a pseudo-random stream through every scan chain of one level and checks each output.
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS      = `CHAINS;
  localparam int PATTERN     = 96;            // compared bits a chain
  localparam int MAX_CLOCKS  = 16384;
  localparam real HALF_CYCLE = 5.0;           // shift at 100 MHz

  logic              clk = 1'b0;
  logic              hclk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int   length [CHAINS];
  int   domain [CHAINS];                      // 0 clk, 1 hclk
  logic stream [CHAINS][MAX_CLOCKS];
  logic observed [CHAINS][MAX_CLOCKS];
  int   failures = 0;

  // DESIGN
  // Functional inputs are left open. Shift must not depend on them, and they read as z.
  `TOP dut (
    .clk       (clk),
`ifdef HCLK
    .hclk      (hclk),
`endif
    .rst_n     (1'b1),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CHAIN TABLE
  task automatic read_table();
    string path;
    int    file;
    int    chain;
    int    found;
    int    clock;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    for (int c = 0; c < CHAINS; c++) length[c] = -1;
    while ($fscanf(file, "%d %d %d", chain, found, clock) == 3) begin
      if (chain < 0 || chain >= CHAINS) $fatal(1, "chain %0d is not a port of the design", chain);
      length[chain] = found;
      domain[chain] = clock;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 1 || length[c] + 2 * PATTERN >= MAX_CLOCKS) $fatal(1, "chain %0d has no usable length", c);
    end
  endtask

  function automatic string clock_name(input int which);
    if (which == 1) return "hclk";
    return "clk";
  endfunction

  // STREAMS
  // A 32-bit xorshift seeded by the chain number, so that crossed chains never match.
  task automatic make_streams();
    logic [31:0] state;
    for (int c = 0; c < CHAINS; c++) begin
      state = 32'h9E37_79B9 ^ (c * 32'h0101_0101 + 32'h0001_2345);
      for (int k = 0; k < MAX_CLOCKS; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[c][k] = state[7];
      end
    end
  endtask

  // SHIFT ONE DOMAIN
  task automatic shift(input int which);
    int clocks = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (domain[c] == which && length[c] + 2 * PATTERN > clocks) clocks = length[c] + 2 * PATTERN;
    end
    for (int k = 0; k < clocks; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (domain[c] == which) scan_in[c] = stream[c][k];
      end
      #(HALF_CYCLE);
      if (which == 0) clk = 1'b1;
      else hclk = 1'b1;
      #(HALF_CYCLE);
      if (which == 0) clk = 1'b0;
      else hclk = 1'b0;
      #(HALF_CYCLE / 10);
      for (int c = 0; c < CHAINS; c++) begin
        if (domain[c] == which) observed[c][k + 1] = scan_out[c];
      end
    end
    $display("SHIFTED %s %0d clocks", clock_name(which), clocks);
  endtask

  // JUDGE ONE CHAIN
  // The output after n clocks carries the input bit of clock n - length, inverted once for
  // every SDFH (QN only) on the way.
  function automatic bit stream_at(input int c, input int offset, input logic invert);
    for (int k = 0; k < PATTERN; k++) begin
      if (observed[c][offset + k] !== (stream[c][k] ^ invert)) return 0;
    end
    return 1;
  endfunction

  task automatic judge(int c);
    logic invert = length[c] % 2;
    int   bad = 0;
    int   first_bad = -1;
    int   seen_at = -1;
    bit   seen_inverted = 1'b0;
    for (int k = 0; k < PATTERN; k++) begin
      if (observed[c][length[c] + k] !== (stream[c][k] ^ invert)) begin
        bad++;
        if (first_bad < 0) first_bad = length[c] + k;
      end
    end
    if (bad == 0) begin
      $display("CHAIN %0d %s length %0d pass", c, clock_name(domain[c]), length[c]);
      return;
    end
    failures++;
    for (int offset = 1; offset <= length[c] + PATTERN && seen_at < 0; offset++) begin
      if (stream_at(c, offset, 1'b0)) begin
        seen_at = offset;
        seen_inverted = 1'b0;
      end else if (stream_at(c, offset, 1'b1)) begin
        seen_at = offset;
        seen_inverted = 1'b1;
      end
    end
    if (seen_at > 0 && seen_inverted) begin
      $display("CHAIN %0d %s length %0d FAIL %0d of %0d bits wrong from clock %0d, stream seen inverted after %0d clocks",
               c, clock_name(domain[c]), length[c], bad, PATTERN, first_bad, seen_at);
    end else if (seen_at > 0) begin
      $display("CHAIN %0d %s length %0d FAIL %0d of %0d bits wrong from clock %0d, stream seen as sent after %0d clocks",
               c, clock_name(domain[c]), length[c], bad, PATTERN, first_bad, seen_at);
    end else begin
      $display("CHAIN %0d %s length %0d FAIL %0d of %0d bits wrong from clock %0d (%b), stream not seen",
               c, clock_name(domain[c]), length[c], bad, PATTERN, first_bad, observed[c][first_bad]);
    end
  endtask

  // MAIN
  initial begin
    read_table();
    make_streams();
    #(HALF_CYCLE);
    shift(0);
`ifdef HCLK
    shift(1);
`endif
    for (int c = 0; c < CHAINS; c++) judge(c);
    $display("SCAN %s %0d of %0d chains failed", failures ? "FAIL" : "PASS", failures, CHAINS);
    $finish;
  end

endmodule
