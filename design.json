{
  "top": "ttr",
  "files": [
    "rtl/ttr_pkg.sv",
    "rtl/ttr_sync.sv",
    "rtl/ttr_reset_sync.sv",
    "rtl/ttr_clock_gate.sv",
    "rtl/ttr_sram_256x32.sv",
    "rtl/ttr_sram_256x128.sv",
    "rtl/ttr_input.sv",
    "rtl/ttr_parser.sv",
    "rtl/ttr_shifter.sv",
    "rtl/ttr_walk_stage.sv",
    "rtl/ttr_walker.sv",
    "rtl/ttr_front.sv",
    "rtl/ttr_class_lookup.sv",
    "rtl/ttr_key_builder.sv",
    "rtl/ttr_tunnel_table.sv",
    "rtl/ttr_result.sv",
    "rtl/ttr_head_select.sv",
    "rtl/ttr_desc_fifo.sv",
    "rtl/ttr_back.sv",
    "rtl/ttr_ahb_slave.sv",
    "rtl/ttr_core_access.sv",
    "rtl/ttr_regfile.sv",
    "rtl/ttr_table_engine.sv",
    "rtl/ttr.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.941176,
      "target_ns": 0.941176
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ttr_tb",
    "files": [
      "tb/ttr_model.sv",
      "tb/ttr_packets.sv",
      "tb/ttr_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=2",
      "+test=malformed +seed=3",
      "+test=tables +seed=4",
      "+test=idle_start +seed=5",
      "+test=one_beat +seed=6",
      "+test=core_reset +seed=7",
      "+test=fabric_reset +seed=8",
      "+test=reset_min +seed=9",
      "+test=core_reset_access +seed=10",
      "+test=ahb +seed=11",
      "+test=tables +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/ttr_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "flow/constraints/ttr_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mpps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
