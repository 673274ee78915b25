{
  "top": "tce",
  "files": [
    "build/eco1/predecode/rtl/tce_aes_pkg.sv",
    "build/eco1/predecode/rtl/tce.sv",
    "build/eco1/predecode/rtl/tce_cache.sv",
    "build/eco1/predecode/rtl/tce_check.sv",
    "build/eco1/predecode/rtl/tce_clock_gate.sv",
    "build/eco1/predecode/rtl/tce_clock_mux.sv",
    "build/eco1/predecode/rtl/tce_ingress.sv",
    "build/eco1/predecode/rtl/tce_mem_port.sv",
    "build/eco1/predecode/rtl/tce_pending.sv",
    "build/eco1/predecode/rtl/tce_regs.sv",
    "build/eco1/predecode/rtl/tce_reset_sync.sv",
    "build/eco1/predecode/rtl/tce_return.sv",
    "build/eco1/predecode/rtl/tce_rf_64x64.sv",
    "build/eco1/predecode/rtl/tce_round_unit.sv",
    "build/eco1/predecode/rtl/tce_sram_256x64.sv",
    "build/eco1/predecode/rtl/tce_sram_64x256.sv",
    "build/eco1/predecode/rtl/tce_sram_64x28.sv",
    "build/eco1/predecode/rtl/tce_sync.sv",
    "build/eco1/predecode/rtl/tce_tag_fill.sv",
    "build/eco1/predecode/rtl/tce_tag_lookup.sv",
    "build/eco1/predecode/rtl/tce_tweak.sv"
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
      "build/eco1/tb/tce_tb_aes_pkg.sv",
      "build/eco1/tb/tce_tb.sv"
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
