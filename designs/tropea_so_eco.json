{
  "top": "tropea_so",
  "files": [
    "build/eco/src/rtl/common/so_pkg.sv",
    "build/eco/src/rtl/common/so_clock_gate.sv",
    "build/eco/src/rtl/common/so_reset_sync.sv",
    "build/eco/src/rtl/cluster/so_cluster.sv",
    "build/eco/src/rtl/cluster/so_decl_seq.sv",
    "build/eco/src/rtl/cluster/so_decl_table.sv",
    "build/eco/src/rtl/cluster/so_entry_walker.sv",
    "build/eco/src/rtl/cluster/so_intake.sv",
    "build/eco/src/rtl/cluster/so_out.sv",
    "build/eco/src/rtl/cluster/so_packer.sv",
    "build/eco/src/rtl/cluster/so_sram_256x128.sv",
    "build/eco/src/rtl/cluster/so_word_plan.sv",
    "build/eco/src/rtl/cluster/so_xbar.sv",
    "build/eco/src/rtl/top/so_axi_wr.sv",
    "build/eco/src/rtl/top/so_cmd_dec.sv",
    "build/eco/src/rtl/top/so_combine.sv",
    "build/eco/src/rtl/top/so_combine_buffer.sv",
    "build/eco/src/rtl/top/so_commit.sv",
    "build/eco/src/rtl/top/so_commit_counter.sv",
    "build/eco/src/rtl/top/so_commit_bit.sv",
    "build/eco/src/rtl/top/so_line_store.sv",
    "build/eco/src/rtl/top/so_pos_pipe.sv",
    "build/eco/src/rtl/top/so_reorder.sv",
    "build/eco/src/rtl/top/so_reorder_queue.sv",
    "build/eco/src/rtl/top/so_sram_64x256.sv",
    "build/eco/src/rtl/top/tropea_so.sv"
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
      "build/eco/src/tb/tropea_so_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/top",
      "tests/cases/top_eco"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=single_buffer",
      "+test=single_cluster",
      "+test=overflow +cases=top_eco",
      "+test=draw_tags",
      "+test=long_draw",
      "+test=layout",
      "+test=one_attribute",
      "+test=barriers,reset",
      "+test=random +seed=1 +cases=top_eco",
      "+test=independent +cases=top_eco",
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
