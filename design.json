{
  "top": "tce",
  "files": [
    "rtl/tce_aes_pkg.sv",
    "rtl/tce.sv",
    "rtl/tce_cache.sv",
    "rtl/tce_check.sv",
    "rtl/tce_clock_gate.sv",
    "rtl/tce_clock_mux.sv",
    "rtl/tce_ingress.sv",
    "rtl/tce_mem_port.sv",
    "rtl/tce_pending.sv",
    "rtl/tce_regs.sv",
    "rtl/tce_reset_sync.sv",
    "rtl/tce_return.sv",
    "rtl/tce_rf_64x64.sv",
    "rtl/tce_round_unit.sv",
    "rtl/tce_sram_256x64.sv",
    "rtl/tce_sram_64x256.sv",
    "rtl/tce_sram_64x28.sv",
    "rtl/tce_sync.sv",
    "rtl/tce_tag_fill.sv",
    "rtl/tce_tag_lookup.sv",
    "rtl/tce_tweak.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.69,
      "target_ns": 0.69
    },
    {
      "port": "reg_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "reg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tce_tb",
    "files": [
      "tb/tce_tb_aes_pkg.sv",
      "tb/tce_tb.sv"
    ],
    "inc": [],
    "defines": {
      "TCE_ID": "32'h54434502"
    },
    "data": [
      "tests/cases/tweak_vectors.txt"
    ],
    "timescale": "1ns/1ps",
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=fips",
      "+test=miss",
      "+test=tagstore",
      "+test=writes",
      "+test=reads",
      "+test=backpressure",
      "+test=regs",
      "+test=core_reset",
      "+test=reg_reset",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/tce_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x28",
    "fakeregfile_64x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tce_func.sdc",
      "constraints/tce_shift.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
