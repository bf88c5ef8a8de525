{
  "top": "pattie_ndc",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/sram_bank.sv",
    "rtl/sram_2p.sv",
    "rtl/sram_weight.sv",
    "rtl/tag_array.sv",
    "rtl/coord_tag.sv",
    "rtl/miss_unit.sv",
    "rtl/latent_cache.sv",
    "rtl/record_buf.sv",
    "rtl/interp.sv",
    "rtl/mac_array.sv",
    "rtl/rob.sv",
    "rtl/reg_port.sv",
    "rtl/reg_file.sv",
    "rtl/pattie_ndc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pattie_ndc_tb",
    "files": [
      "model/ndc_model_pkg.sv",
      "tb/pattie_ndc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=allhit",
      "+test=allmiss",
      "+test=latency",
      "+test=virus",
      "+test=mixed",
      "+test=regport",
      "+test=inflight",
      "+test=reset_core",
      "+test=reset_reg",
      "+test=reset_both",
      "+test=hazards"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ndc_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "decode_mac_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}