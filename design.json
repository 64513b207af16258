{
  "top": "sb_tile",
  "files": [
    "rtl/sb_pkg.sv",
    "rtl/sb_clock_gate.sv",
    "rtl/sb_sync.sv",
    "rtl/sb_reset_sync.sv",
    "rtl/sb_sram_256x64.sv",
    "rtl/sb_sram_256x32.sv",
    "rtl/sb_ecc_encode.sv",
    "rtl/sb_ecc_correct.sv",
    "rtl/sb_rmw_merge.sv",
    "rtl/sb_pattern_gen.sv",
    "rtl/sb_compare.sv",
    "rtl/sb_fail_log.sv",
    "rtl/sb_bank.sv",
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
    "rtl/sb_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "hclk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "sb_tile_tb",
    "files": [
      "tb/sb_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/*.hex"
    ],
    "seconds": 40,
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
  "model": "model/sb_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "sb_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "flow/constraints/tile/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_march_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Kume et al., Programmable At-Speed Array and Functional BIST for Embedded DRAM LSI, International Test Conference 2004, paper 35.1"
    ]
  }
}
