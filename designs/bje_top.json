{
  "top": "bje_top",
  "files": [
    "rtl/bje_pkg.sv",
    "rtl/bje_broadcast.sv",
    "rtl/bje_build_fill.sv",
    "rtl/bje_clock_gate.sv",
    "rtl/bje_compact.sv",
    "rtl/bje_compare_array.sv",
    "rtl/bje_dispatch.sv",
    "rtl/bje_lane.sv",
    "rtl/bje_lane_input.sv",
    "rtl/bje_lane_output.sv",
    "rtl/bje_lane_registers.sv",
    "rtl/bje_mbist.sv",
    "rtl/bje_mbist_control.sv",
    "rtl/bje_merge.sv",
    "rtl/bje_merge_beat.sv",
    "rtl/bje_merge_fifo.sv",
    "rtl/bje_merge_select.sv",
    "rtl/bje_probe_path.sv",
    "rtl/bje_probe_queue.sv",
    "rtl/bje_reset_sync.sv",
    "rtl/bje_result_fifo.sv",
    "rtl/bje_ring_node.sv",
    "rtl/bje_route.sv",
    "rtl/bje_search_engine.sv",
    "rtl/bje_sequencer.sv",
    "rtl/bje_sram_bank.sv",
    "rtl/bje_sram_fence.sv",
    "rtl/bje_sram_fifo.sv",
    "rtl/bje_sram_queue.sv",
    "rtl/bje_streamer.sv",
    "rtl/bje_sync.sv",
    "rtl/bje_tap.sv",
    "rtl/bje_top.sv",
    "rtl/bje_top_registers.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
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
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "bje_tb",
    "files": [
      "tb/bje_macro_fault_pkg.sv",
      "model/bje_model_pkg.sv",
      "tb/bje_tb_pkg.sv",
      "tb/bje_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3",
      "+test=resets +seed=1",
      "+test=resets +seed=2",
      "+test=handshake_resets +seed=1",
      "+test=handshake_resets +seed=2",
      "+test=config",
      "+test=bist",
      "+test=review",
      "+test=second_review"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/bje_model_pkg.sv",
  "macros": [
    "bje_lane",
    "fakeram_256x128",
    "fakeram7_256x32",
    "fakeregfile_64x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "flow/sdc/bje_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_probes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
