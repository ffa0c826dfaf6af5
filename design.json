{
  "top": "tsu_top",
  "files": [
    "rtl/tsu_pkg.sv",
    "rtl/tsu_clock_gate.sv",
    "rtl/tsu_sync.sv",
    "rtl/tsu_reset_sync.sv",
    "rtl/tsu_ring_node.sv",
    "rtl/tsu_index.sv",
    "rtl/tsu_compare.sv",
    "rtl/tsu_merge.sv",
    "rtl/tsu_write_port.sv",
    "rtl/tsu_tile_regs.sv",
    "rtl/tsu_tile.sv",
    "rtl/tsu_update_seq.sv",
    "rtl/tsu_write_dist.sv",
    "rtl/tsu_resolver.sv",
    "rtl/tsu_top_regs.sv",
    "rtl/tsu_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "ring_clk",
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsu_tb",
    "files": [
      "model/tsu_ref_model.sv",
      "tb/tsu_table_manager.sv",
      "tb/tsu_stage_memory.sv",
      "tb/tsu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=review +seed=2",
      "+test=second_review +seed=3",
      "+test=counterexamples +seed=4",
      "+test=resets +seed=5",
      "+test=resets +seed=6",
      "+test=ring +seed=7",
      "+test=updates +seed=8",
      "+test=ring_resets +seed=10",
      "+test=neighbours +seed=11",
      "+test=count_rules +seed=12",
      "+test=reset_handshake +seed=13"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/tsu_ref_model.sv",
  "macros": [
    "tsu_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/tsu_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_lookups_per_cycle",
    "claimed": 1.0
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
