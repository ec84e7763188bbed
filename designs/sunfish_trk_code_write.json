{
  "top": "sunfish_trk",
  "files": [
    "build/eco/code_write/rtl/trk_pkg.sv",
    "build/eco/code_write/rtl/tile/trk_tile_pkg.sv",
    "build/eco/code_write/rtl/cells/trk_clock_gate.sv",
    "build/eco/code_write/rtl/cells/trk_delay.sv",
    "build/eco/code_write/rtl/cells/trk_sram_1p_256x64.sv",
    "build/eco/code_write/rtl/cells/trk_sram_2p_256x32.sv",
    "build/eco/code_write/rtl/cells/trk_sync.sv",
    "build/eco/code_write/rtl/tile/trk_accumulator.sv",
    "build/eco/code_write/rtl/tile/trk_carrier_wipeoff.sv",
    "build/eco/code_write/rtl/tile/trk_channel_code_step.sv",
    "build/eco/code_write/rtl/tile/trk_channel_correlate.sv",
    "build/eco/code_write/rtl/tile/trk_channel_merge.sv",
    "build/eco/code_write/rtl/tile/trk_channel_take.sv",
    "build/eco/code_write/rtl/tile/trk_code_chips.sv",
    "build/eco/code_write/rtl/tile/trk_datapath.sv",
    "build/eco/code_write/rtl/tile/trk_dump_readout.sv",
    "build/eco/code_write/rtl/tile/trk_dump_register.sv",
    "build/eco/code_write/rtl/tile/trk_tile.sv",
    "build/eco/code_write/rtl/engine/trk_loop_engine.sv",
    "build/eco/code_write/rtl/engine/trk_loop_filter.sv",
    "build/eco/code_write/rtl/engine/trk_loop_multiplier.sv",
    "build/eco/code_write/rtl/top/sunfish_trk.sv",
    "build/eco/code_write/rtl/top/trk_code_feeder.sv",
    "build/eco/code_write/rtl/top/trk_down_arbiter.sv",
    "build/eco/code_write/rtl/top/trk_dump_capture.sv",
    "build/eco/code_write/rtl/top/trk_meas_buffer.sv",
    "build/eco/code_write/rtl/top/trk_register_file.sv",
    "build/eco/code_write/rtl/top/trk_request_queue.sv",
    "build/eco/code_write/rtl/top/trk_reset.sv",
    "build/eco/code_write/rtl/top/trk_ring_node.sv",
    "build/eco/code_write/rtl/top/trk_sample_input.sv"
  ],
  "inc": [
    "build/eco/code_write/rtl"
  ],
  "spec": "doc/specification.rst",
  "model": "build/eco/code_write/model/trk_model_pkg.sv",
  "platform": "ihp-sg13g2",
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.352,
      "target_ns": 7.352
    },
    {
      "port": "ring_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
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
    "top": "sunfish_trk_tb",
    "files": [
      "build/eco/code_write/model/trk_model_pkg.sv",
      "build/eco/code_write/tb/trk_ring_if.sv",
      "build/eco/code_write/tb/trk_bench_pkg.sv",
      "build/eco/code_write/tb/sunfish_trk_tb.sv"
    ],
    "inc": [
      "build/eco/code_write/tb"
    ],
    "data": null,
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=reset_phase",
      "+test=ring",
      "+test=start",
      "+test=strobes",
      "+test=resets",
      "+test=limits",
      "+test=restart",
      "+test=records",
      "+test=commands",
      "+test=code_reset"
    ]
  },
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "trk_tile"
  ],
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/sunfish_trk.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_loop_close_cycles",
    "claimed": null
  }
}
