{
  "top": "etr",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/rst_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/sram_bank.sv",
    "rtl/cdc_fifo.sv",
    "rtl/smp_ingress.sv",
    "rtl/corr.sv",
    "rtl/front.sv",
    "rtl/bank.sv",
    "rtl/readout.sv",
    "rtl/rec_stream.sv",
    "rtl/regs.sv",
    "rtl/seq.sv",
    "rtl/etr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "clk_smp",
      "period_ns": 14.285,
      "target_ns": 14.285
    },
    {
      "port": "clk_rd",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_rd_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "etr_tb",
    "files": [
      "tb/sram_model.sv",
      "tb/etr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=pairs",
      "+test=tags",
      "+test=gaps",
      "+test=regs",
      "+test=search",
      "+test=banks",
      "+test=resets +verilator+rand+reset+2",
      "+test=testmode +test_mode"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/etr_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/etr_func.sdc",
      "constraints/etr_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_sets_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
