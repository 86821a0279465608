{
  "top": "edv_cluster",
  "files": [
    "rtl/edv_chain.sv",
    "rtl/edv_ckpt_store.sv",
    "rtl/edv_cluster.sv",
    "rtl/edv_dispatcher.sv",
    "rtl/edv_feeder.sv",
    "rtl/edv_job_parser.sv",
    "rtl/edv_mask_queue.sv",
    "rtl/edv_ref_buffer.sv",
    "rtl/edv_reset_pipe.sv",
    "rtl/edv_reset_sync.sv",
    "rtl/edv_result_fifo.sv",
    "rtl/edv_result_packer.sv",
    "rtl/edv_sram_256x128.sv",
    "rtl/edv_sram_64x256.sv",
    "rtl/edv_sync.sv",
    "rtl/edv_tile.sv",
    "rtl/edv_tile_candidate_queue.sv",
    "rtl/edv_tile_column_half.sv",
    "rtl/edv_tile_control.sv",
    "rtl/edv_tile_datapath.sv",
    "rtl/edv_tile_mask_select.sv",
    "rtl/edv_tile_mask_store.sv",
    "rtl/edv_tile_output_stage.sv",
    "rtl/edv_tile_prefix_adder.sv",
    "rtl/edv_tile_replica.sv",
    "rtl/edv_tile_request_arbiter.sv",
    "rtl/edv_tile_word_buffers.sv",
    "rtl/edv_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.938,
      "target_ns": 0.938
    },
    {
      "port": "fabric_clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    }
  ],
  "reset": {
    "port": "rst_n",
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
    "top": "edv_cluster_tb",
    "files": [
      "tb/edv_cluster_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_compute",
      "+test=reset_fabric",
      "+test=last_column",
      "+test=config",
      "+test=tiles",
      "+test=idle",
      "+test=drain",
      "+test=reuse",
      "+test=short",
      "+test=malformed",
      "+test=drained"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/edv_model.py",
  "macros": [
    "edv_tile",
    "fakeram_256x128",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/edv_cluster/config.mk",
    "sdc": [
      "constraints/edv_cluster_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cells_per_tile_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
