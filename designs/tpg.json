{
  "top": "tpg",
  "files": [
    "rtl/tpg_pkg.sv",
    "rtl/tpg_clock_gate.sv",
    "rtl/tpg_sync.sv",
    "rtl/tpg_reset_sync.sv",
    "rtl/link_crc32.sv",
    "rtl/link_rx_decode.sv",
    "rtl/link_rx_crc.sv",
    "rtl/link_rx_write.sv",
    "rtl/link_desc.sv",
    "rtl/link_rx_read.sv",
    "rtl/link_rx_buffer.sv",
    "rtl/link_tx_write.sv",
    "rtl/link_tx_buffer.sv",
    "rtl/link_tx_frame.sv",
    "rtl/link_credit.sv",
    "rtl/link_beat_credit.sv",
    "rtl/tpg_link.sv",
    "rtl/tpg_apb.sv",
    "rtl/tpg_regs.sv",
    "rtl/tpg_timebase.sv",
    "rtl/tpg_skew.sv",
    "rtl/tpg_dist.sv",
    "rtl/tpg_merge.sv",
    "rtl/tpg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.503,
      "target_ns": 8.503
    },
    {
      "port": "apb_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tpg_tb",
    "files": [
      "model/tpg_model_pkg.sv",
      "tb/tpg_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=mixed,threshold,latency_move,ready_groups",
      "+test=rates,lost_counts,enable_race",
      "+test=backpressure,early_errors,empty_frames",
      "+test=errors,set_errors,standard_crc,empty_buffer,drained_status,offset_after_leave,slowest_leave,skew_max_leave",
      "+test=linkdrop,down_at_free",
      "+test=markers,held_enable,noisy_lines,held_through_disable,fastest_lost_twice",
      "+test=credit,code_errors,lost_credit_counts",
      "+test=period_both_loaded,holdoff,drift,cut_from_source,period_far_raise,period_near_first",
      "+test=resets,stopped,slow_link_rounds",
      "+test=workload",
      "+test=long_window,recovery_order,line_rate,far_restart,period_one_end,far_trunk_off",
      "+test=one_beat_frames,period_rise,line_rate_skew,frame_across_join"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tpg_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "tpg_link"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/tpg/setup.tcl",
    "sdc": [
      "constraints/tpg/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_merge_mbytes_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}