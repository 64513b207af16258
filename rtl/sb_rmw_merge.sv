// Byte merge and write-back row of a partial write.
module sb_rmw_merge (
  input  logic [287:0] raw,            // row as read, check bytes in 287:256
  input  logic [31:0]  syndrome,
  input  logic [255:0] corrected,
  input  logic [3:0]   uncorrectable,
  input  logic [255:0] write_data,
  input  logic [31:0]  byte_enable,
  output logic [287:0] row,
  output logic [31:0]  row_syndrome,
  output logic [3:0]   poison
);

  import sb_pkg::*;

  for (genvar word = 0; word < 4; word++) begin : g_word
    logic [63:0] merged;
    logic [7:0]  check;
    logic        enabled;
    logic        replaced;

    // MERGE
    for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_byte
      localparam int LOW = 64 * word + 8 * byte_index;

      assign merged[8*byte_index +: 8] = byte_enable[8*word + byte_index] ? write_data[LOW +: 8] : corrected[LOW +: 8];
    end

    sb_ecc_encode u_encode (
      .data  (merged),
      .check (check)
    );

    // WRITE-BACK RULES
    // A word with all eight bytes enabled keeps nothing of the old word, so its
    // old status is ignored and it is written clean.
    assign enabled      = |byte_enable[8*word +: 8];
    assign replaced     = &byte_enable[8*word +: 8];
    assign poison[word] = enabled & ~replaced & uncorrectable[word];

    assign row[64*word +: 64]   = enabled ? merged : raw[64*word +: 64];
    assign row[256+8*word +: 8] = enabled ? check ^ (poison[word] ? POISON_MASK : 8'h00) : raw[256+8*word +: 8];

    // A rewritten word reads back clean or with the poison syndrome, and a
    // word left raw keeps its syndrome, so the forwarded row needs no decode.
    assign row_syndrome[8*word +: 8] = enabled ? (poison[word] ? POISON_MASK : 8'h00) : syndrome[8*word +: 8];
  end

endmodule
