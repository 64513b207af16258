patience = 3                           # a top of eight banks: every tool gets three times its time-out

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset, asserted asynchronously and released through the reset synchroniser"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives the core reset past the synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_bist.u_ahb.x_req", "u_bist.u_regs.x_ack", "u_bist.u_regs.core_ready", "u_bist.u_ahb.x_flush", "u_bist.u_regs.x_flushed"]
reason = "AHB handshake: request and flush into the clk domain, acknowledge, ready level and flush answer back into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_bist.u_ahb.x_addr", "u_bist.u_ahb.x_write", "u_bist.u_ahb.x_wdata", "u_bist.u_regs.x_rdata", "u_bist.u_regs.x_err"]
reason = "held stable by the handshake and taken only under the synchronised request or acknowledge"

[[inserted]]
hold = { scan_en = 0, "u_bank*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the physical flow, which also rewires the banks' chain inputs from the netlist's tie cells into the top's chains; with scan_en low the banks do not read them"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes single transfers only, so a SEQ transfer is served as NONSEQ and BUSY as IDLE, and only bit 1 is read"
