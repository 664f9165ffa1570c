{
  "top": "d2d_top",
  "files": [
    "rtl/engine/d2d_engine_pkg.sv",
    "rtl/router/d2d_router_pkg.sv",
    "rtl/top/d2d_top_pkg.sv",
    "rtl/common/d2d_clock_buffer.sv",
    "rtl/common/d2d_clock_gate.sv",
    "rtl/common/d2d_clock_mux.sv",
    "rtl/common/d2d_test_mux.sv",
    "rtl/common/d2d_rf_1r1w_64x64.sv",
    "rtl/common/d2d_sram_sp_256x128.sv",
    "rtl/common/d2d_sync_2ff.sv",
    "rtl/engine/d2d_engine.sv",
    "rtl/engine/d2d_engine_ack_check.sv",
    "rtl/engine/d2d_engine_ack_gen.sv",
    "rtl/engine/d2d_engine_counter.sv",
    "rtl/engine/d2d_engine_crc32_partial.sv",
    "rtl/engine/d2d_engine_feedthrough.sv",
    "rtl/engine/d2d_engine_fifo.sv",
    "rtl/engine/d2d_engine_inject.sv",
    "rtl/engine/d2d_engine_replay.sv",
    "rtl/engine/d2d_engine_round_robin.sv",
    "rtl/engine/d2d_engine_rx_check.sv",
    "rtl/engine/d2d_engine_rx_crc.sv",
    "rtl/engine/d2d_engine_stamp.sv",
    "rtl/engine/d2d_engine_tx_window.sv",
    "rtl/router/d2d_router.sv",
    "rtl/router/d2d_router_ack_input.sv",
    "rtl/router/d2d_router_ack_switch.sv",
    "rtl/router/d2d_router_arbiter.sv",
    "rtl/router/d2d_router_credit_return.sv",
    "rtl/router/d2d_router_crossbar.sv",
    "rtl/router/d2d_router_drop_counter.sv",
    "rtl/router/d2d_router_drop_rule.sv",
    "rtl/router/d2d_router_egress_credit.sv",
    "rtl/router/d2d_router_engine_input.sv",
    "rtl/router/d2d_router_input_port.sv",
    "rtl/router/d2d_router_route_compute.sv",
    "rtl/router/d2d_router_switch_allocator.sv",
    "rtl/top/d2d_top.sv",
    "rtl/top/d2d_top_clock_root.sv",
    "rtl/top/d2d_top_config_relay.sv",
    "rtl/top/d2d_top_epoch.sv",
    "rtl/top/d2d_top_partition_feed.sv",
    "rtl/top/d2d_top_regs.sv",
    "rtl/top/d2d_top_reset.sv",
    "rtl/top/d2d_top_station.sv",
    "rtl/top/d2d_top_station_lane.sv",
    "rtl/top/d2d_top_status_relay.sv",
    "rtl/top/d2d_top_timebase.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.709,
      "target_ns": 0.709
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "d2d_tb",
    "files": [
      "model/d2d_ref_pkg.sv",
      "model/d2d_ref_stream_pkg.sv",
      "model/d2d_ref_peer_pkg.sv",
      "model/d2d_ref_mirror_pkg.sv",
      "tb/d2d_scoreboard_pkg.sv",
      "tb/d2d_adapter.sv",
      "tb/d2d_axil_master.sv",
      "tb/d2d_cluster_sink.sv",
      "tb/d2d_cluster_source.sv",
      "tb/d2d_sequencer.sv",
      "tb/d2d_tb.sv"
    ],
    "inc": [],
    "data": [],
    "plusargs": [
      "+test=workload",
      "+test=transit",
      "+test=ack_return",
      "+test=route_drop",
      "+test=lost_acks",
      "+test=timers",
      "+test=cluster_stall",
      "+test=window_stall",
      "+test=partner_delay",
      "+test=core_reset",
      "+test=control_reset",
      "+test=sync_faults"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/d2d_ref_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_64x64",
    "d2d_engine",
    "d2d_router"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/d2d_top.cfg.tcl",
    "sdc": [
      "constraints/d2d_top.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
