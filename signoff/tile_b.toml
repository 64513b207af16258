include = ["signoff/tile.limits.toml", "signoff/tile.common.toml", "signoff/tile_b.farms.toml"]
design = "design.json"

[vars]
bank_views = "build/bank/views"        # the bank's routed views; -D bank_views=build/tile_b/abstract for the early abstract

[files]
synth = "build/tile_b/synth/1_2_yosys.v"
odb = "build/tile_b/6_final.odb"
gds = "build/tile_b/6_final.gds"

# FROZEN FROM REVISION A
# Revision B keeps revision A's ports, logic and pin order. The kinds that its change must alter
# are left out, each for this reason:
# - netlist and clock_tree: the top's logic is placed again, so its clock tree, repair buffers
#   and their nets are built afresh. logic still allows only sizes, buffers, inverter pairs,
#   cloned gates and swapped like pins to differ, with every register under its own name.
# - placement, base_layers and layers: the top's cells move, the top is routed again on M2 to
#   M7, and the M8 and M9 grid is cut back along the deeper notch.
# - pins: the request pins move 20.79 um south by design. make pin-compare holds them to that
#   move and every other pin to its shape and layer.
# - outline: the notch is 20.79 um deeper by design, within the same bounding box.
[frozen]
start = "build/tile/6_final.odb"
keep = ["ports", "logic", "pin_order"]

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
