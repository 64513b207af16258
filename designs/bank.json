{
  "top": "sb_bank",
  "files": [
    "rtl/sb_pkg.sv",
    "rtl/sb_bank.sv",
    "rtl/sb_sram_256x64.sv",
    "rtl/sb_sram_256x32.sv",
    "rtl/sb_ecc_encode.sv",
    "rtl/sb_ecc_correct.sv",
    "rtl/sb_rmw_merge.sv",
    "rtl/sb_pattern_gen.sv",
    "rtl/sb_compare.sv",
    "rtl/sb_fail_log.sv",
    "rtl/sb_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "sb_tile_tb",
    "files": [
      "rtl/sb_sync.sv",
      "rtl/sb_reset_sync.sv",
      "rtl/sb_reset_ctrl.sv",
      "rtl/sb_req_in.sv",
      "rtl/sb_issue.sv",
      "rtl/sb_column.sv",
      "rtl/sb_return_merge.sv",
      "rtl/sb_sequencer.sv",
      "rtl/sb_pseudo_gen.sv",
      "rtl/sb_misr.sv",
      "rtl/sb_collector.sv",
      "rtl/sb_regs.sv",
      "rtl/sb_ahb_slave.sv",
      "rtl/sb_bist.sv",
      "rtl/sb_tile.sv",
      "tb/sb_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "instance": "dut.u_bank0",
    "plusargs": [
      "+test=march",
      "+test=stream",
      "+test=partial",
      "+test=ecc",
      "+test=func",
      "+test=faillog",
      "+test=reset_core",
      "+test=reset_ahb",
      "+test=ahb",
      "+test=random",
      "+test=sequencer",
      "+test=powerup"
    ]
  },
  "spec": "doc/spec.rst",
  "model": null,
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/bank/config.mk",
    "sdc": [
      "flow/constraints/bank/func.sdc"
    ]
  },
  "goal": {
    "figure": "cell_area_um2",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
