{
  "top": "gulbene_ctd",
  "files": [
    "rtl/ctd_pkg.sv",
    "rtl/ctd_sync.sv",
    "rtl/ctd_reset_sync.sv",
    "rtl/ctd_clock_gate.sv",
    "rtl/ctd_sram_64x28.sv",
    "rtl/ctd_sram_256x32.sv",
    "rtl/ctd_bitstream.sv",
    "rtl/ctd_arith_decoder.sv",
    "rtl/ctd_context_init.sv",
    "rtl/ctd_context_store.sv",
    "rtl/ctd_split_flags.sv",
    "rtl/ctd_split_legality.sv",
    "rtl/ctd_context_select.sv",
    "rtl/ctd_tree_walker.sv",
    "rtl/ctd_mpm_list.sv",
    "rtl/ctd_cu_parser.sv",
    "rtl/ctd_neighbor_store.sv",
    "rtl/ctd_descriptor.sv",
    "rtl/ctd_row_control.sv",
    "rtl/ctd_engine.sv",
    "rtl/ctd_snapshot.sv",
    "rtl/ctd_bank_arbiter.sv",
    "rtl/ctd_crossbar.sv",
    "rtl/ctd_line_buffer.sv",
    "rtl/ctd_wpp_control.sv",
    "rtl/ctd_core_control.sv",
    "rtl/ctd_config_crossing.sv",
    "rtl/ctd_status_crossing.sv",
    "rtl/ctd_ring_node.sv",
    "rtl/gulbene_ctd.sv"
  ],
  "inc": [],
  "defines": {
    "CTD_ENGINES": 4
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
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
    "top": "gulbene_ctd_tb",
    "files": [
      "tb/gulbene_ctd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=stalls +seed=3",
      "+test=limits +cases=wide8192,one_row,few_rows,odd_size,two_pictures,edges,picture_seam,snapshot,uneven,chroma422_corner",
      "+test=residual",
      "+test=core_reset",
      "+test=idle_reset",
      "+test=ring_reset",
      "+test=commit",
      "+test=stream_error",
      "+test=restart_reset"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model",
  "macros": [
    "fakeram7_64x28",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/gulbene_ctd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_engine_bins_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
