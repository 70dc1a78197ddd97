{
  "top": "psaltery_tte",
  "files": [
    "rtl/tte_sync.v",
    "rtl/tte_clock_gate.v",
    "rtl/tte_sram_256x128.v",
    "rtl/tte_sram_256x64.v",
    "rtl/tte_sram_64x256.v",
    "rtl/tte_sram_64x21.v",
    "rtl/tte_capture.v",
    "rtl/tte_walker_level.v",
    "rtl/tte_walker.v",
    "rtl/tte_parse_tables.v",
    "rtl/tte_key.v",
    "rtl/tte_hash.v",
    "rtl/tte_lookup.v",
    "rtl/tte_delay_buffer.v",
    "rtl/tte_realign.v",
    "rtl/tte_regs.v",
    "rtl/tte_reg_cdc.v",
    "rtl/psaltery_tte.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941,
      "target_ns": 0.941
    },
    {
      "port": "reg_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "tte_tb",
    "files": [
      "model/tte_model.sv",
      "tb/tte_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=back-pressure",
      "+test=registers",
      "+test=core-reset",
      "+test=register-reset",
      "+test=parse-edges",
      "+test=random-program",
      "+test=register-map",
      "+test=near-miss",
      "+test=throughput",
      "+test=random-program +seed=2",
      "+test=reset-edges"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tte_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_accepted_beats_per_kcycle",
    "claimed": 1000
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Low-Latency Modular Packet Header Parser for FPGA",
      "100 Gbps Dynamic Extensible Protocol Parser Based on an FPGA"
    ]
  }
}
