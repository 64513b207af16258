module sb_bank (clk,
    log_clear,
    log_fail,
    log_overflow,
    log_poison,
    log_rd_en,
    req_valid,
    ret_valid,
    rst_n,
    scan_en,
    test_mode,
    tst_cmp,
    tst_en,
    tst_inv,
    tst_we,
    log_rd_addr,
    log_rd_data,
    req_be,
    req_data,
    req_op,
    req_row,
    ret_data,
    ret_ecc,
    scan_in,
    scan_out,
    tst_bg,
    tst_pat,
    tst_row);
 input clk;
 input log_clear;
 output log_fail;
 output log_overflow;
 output log_poison;
 input log_rd_en;
 input req_valid;
 output ret_valid;
 input rst_n;
 input scan_en;
 input test_mode;
 input tst_cmp;
 input tst_en;
 input tst_inv;
 input tst_we;
 input [6:0] log_rd_addr;
 output [31:0] log_rd_data;
 input [31:0] req_be;
 input [255:0] req_data;
 input [1:0] req_op;
 input [7:0] req_row;
 output [255:0] ret_data;
 output [7:0] ret_ecc;
 input [3:0] scan_in;
 output [3:0] scan_out;
 input [31:0] tst_bg;
 input [1:0] tst_pat;
 input [7:0] tst_row;
endmodule
