{
  "top": "so_cluster",
  "files": [
    "rtl/common/so_pkg.sv",
    "rtl/common/so_clock_gate.sv",
    "rtl/cluster/so_cluster.sv",
    "rtl/cluster/so_decl_seq.sv",
    "rtl/cluster/so_decl_table.sv",
    "rtl/cluster/so_entry_walker.sv",
    "rtl/cluster/so_intake.sv",
    "rtl/cluster/so_out.sv",
    "rtl/cluster/so_packer.sv",
    "rtl/cluster/so_sram_256x128.sv",
    "rtl/cluster/so_word_plan.sv",
    "rtl/cluster/so_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "so_cluster_tb",
    "files": [
      "tb/so_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/cluster"
    ],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=draw_tag",
      "+test=banks",
      "+test=layout",
      "+test=reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/words.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/so_cluster/config.mk",
    "sdc": [
      "flow/constraints/so_cluster.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pack_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
