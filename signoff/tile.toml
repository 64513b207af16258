include = ["signoff/tile.limits.toml", "signoff/tile.farms.toml"]
design = "design.json"
patience = 3                           # a top of eight banks: every tool gets three times its time-out

[vars]
bank_views = "build/bank/views"        # the bank's routed views; -D bank_views=build/tile/abstract for the early abstract

[files]
synth = "build/tile/synth/1_2_yosys.v"
odb = "build/tile/6_final.odb"
gds = "build/tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/constraints/tile/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/tile/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "sb_bank"
lef = "$bank_views/sb_bank.lef"
gds = "$bank_views/sb_bank.gds"
lib = { slow = "$bank_views/sb_bank_slow.lib", typical = "$bank_views/sb_bank_typical.lib", fast = "$bank_views/sb_bank_fast.lib" }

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
from = ["u_bist.u_ahb.x_req", "u_bist.u_regs.x_ack", "u_bist.u_regs.core_ready"]
reason = "AHB handshake: request into the clk domain, acknowledge and ready level back into hclk"

[[crossing]]
scheme = "qualified"
from = ["u_bist.u_ahb.x_addr", "u_bist.u_ahb.x_write", "u_bist.u_ahb.x_wdata", "u_bist.u_regs.x_rdata", "u_bist.u_regs.x_err"]
reason = "held stable by the handshake and taken only under the synchronised request or acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the physical flow"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave takes single transfers only, so a SEQ transfer is served as NONSEQ and BUSY as IDLE, and only bit 1 is read"
