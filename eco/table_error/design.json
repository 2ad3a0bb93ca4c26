{
  "top": "srp",
  "files": [
    "build/eco/table_error/rtl/srp_pkg.sv",
    "build/eco/table_error/rtl/srp.sv",
    "build/eco/table_error/rtl/srp_axi_slave.sv",
    "build/eco/table_error/rtl/srp_behavior.sv",
    "build/eco/table_error/rtl/srp_clock_gate.sv",
    "build/eco/table_error/rtl/srp_context.sv",
    "build/eco/table_error/rtl/srp_core_regs.sv",
    "build/eco/table_error/rtl/srp_decision.sv",
    "build/eco/table_error/rtl/srp_hash.sv",
    "build/eco/table_error/rtl/srp_host.sv",
    "build/eco/table_error/rtl/srp_input.sv",
    "build/eco/table_error/rtl/srp_lookup.sv",
    "build/eco/table_error/rtl/srp_output_queue.sv",
    "build/eco/table_error/rtl/srp_pass_record.sv",
    "build/eco/table_error/rtl/srp_ram_256x128.sv",
    "build/eco/table_error/rtl/srp_ram_256x64.sv",
    "build/eco/table_error/rtl/srp_ram_64x256.sv",
    "build/eco/table_error/rtl/srp_ram_64x28.sv",
    "build/eco/table_error/rtl/srp_secded_decode.sv",
    "build/eco/table_error/rtl/srp_secded_encode.sv",
    "build/eco/table_error/rtl/srp_slot_scheduler.sv",
    "build/eco/table_error/rtl/srp_table_engine.sv",
    "build/eco/table_error/rtl/srp_way.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "axi_clk",
      "period_ns": 1.886,
      "target_ns": 1.886
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "srp_tb",
    "files": [
      "build/eco/table_error/tb/srp_tb_pkg.sv",
      "build/eco/table_error/tb/srp_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=backpressure",
      "+test=ecc",
      "+test=contexts",
      "+test=stale",
      "+test=tables",
      "+test=admission",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/eco/table_error/tb/srp_tb_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_64x256",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "eco/table_error/config.mk",
    "sdc": [
      "constraints/srp_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pass_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
