{
  "top": "tropea_so",
  "files": [
    "rtl/common/so_pkg.sv",
    "rtl/common/so_clock_gate.sv",
    "rtl/common/so_reset_sync.sv",
    "rtl/cluster/so_cluster.sv",
    "rtl/cluster/so_decl_seq.sv",
    "rtl/cluster/so_decl_table.sv",
    "rtl/cluster/so_entry_walker.sv",
    "rtl/cluster/so_intake.sv",
    "rtl/cluster/so_out.sv",
    "rtl/cluster/so_packer.sv",
    "rtl/cluster/so_sram_256x128.sv",
    "rtl/cluster/so_word_plan.sv",
    "rtl/cluster/so_xbar.sv",
    "rtl/top/so_axi_wr.sv",
    "rtl/top/so_cmd_dec.sv",
    "rtl/top/so_combine.sv",
    "rtl/top/so_combine_buffer.sv",
    "rtl/top/so_commit.sv",
    "rtl/top/so_commit_counter.sv",
    "rtl/top/so_commit_bit.sv",
    "rtl/top/so_line_store.sv",
    "rtl/top/so_pos_pipe.sv",
    "rtl/top/so_reorder.sv",
    "rtl/top/so_reorder_queue.sv",
    "rtl/top/so_sram_64x256.sv",
    "rtl/top/tropea_so.sv"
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
    "top": "tropea_so_tb",
    "files": [
      "tb/tropea_so_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=single_buffer",
      "+test=single_cluster",
      "+test=overflow",
      "+test=draw_tags",
      "+test=long_draw",
      "+test=layout",
      "+test=one_attribute",
      "+test=barriers",
      "+test=reset",
      "+test=random +seed=1",
      "+test=idle_flush,idle_counter,idle_reset,reset_valid,draw_reuse,reuse_random1,reuse_random2,reuse_random3,reuse_random4,reuse_random5,reuse_random6,sequence_wrap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/stream_out.py",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "so_cluster"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tropea_so/config.mk",
    "sdc": [
      "flow/constraints/tropea_so.sdc"
    ]
  },
  "goal": {
    "figure": "bench_line_rate_pct",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
