{
  "top": "ewa_top",
  "files": [
    "build/drill_top/rtl/ewa_pkg.sv",
    "build/drill_top/rtl/sync_cell.sv",
    "build/drill_top/rtl/clock_gate.sv",
    "build/drill_top/rtl/clock_mux.sv",
    "build/drill_top/rtl/clock_inv.sv",
    "build/drill_top/rtl/sram_1p_512x32.sv",
    "build/drill_top/rtl/sram_2p_512x32.sv",
    "build/drill_top/rtl/async_fifo.sv",
    "build/drill_top/rtl/link_capture.sv",
    "build/drill_top/rtl/link_crc.sv",
    "build/drill_top/rtl/link_frame.sv",
    "build/drill_top/rtl/link_rx_sys.sv",
    "build/drill_top/rtl/link_rx.sv",
    "build/drill_top/rtl/activity_monitor.sv",
    "build/drill_top/rtl/link_buffer.sv",
    "build/drill_top/rtl/remap.sv",
    "build/drill_top/rtl/window_sorter.sv",
    "build/drill_top/rtl/window_directory.sv",
    "build/drill_top/rtl/merge_port.sv",
    "build/drill_top/rtl/ewa_part.sv",
    "build/drill_top/rtl/time_counter.sv",
    "build/drill_top/rtl/phase_detector.sv",
    "build/drill_top/rtl/loop_filter.sv",
    "build/drill_top/rtl/nco.sv",
    "build/drill_top/rtl/map_broadcast.sv",
    "build/drill_top/rtl/merge_activity_monitor.sv",
    "build/drill_top/rtl/merge_arbiter.sv",
    "build/drill_top/rtl/boundary_fifo.sv",
    "build/drill_top/rtl/bucket_buffer.sv",
    "build/drill_top/rtl/framer.sv",
    "build/drill_top/rtl/out_phy.sv",
    "build/drill_top/rtl/spi_slave.sv",
    "build/drill_top/rtl/metal_revision.sv",
    "build/drill_top/rtl/regfile.sv",
    "build/drill_top/rtl/reset_ctrl.sv",
    "build/drill_top/rtl/ewa_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "sys_clk",
      "period_ns": 8.5,
      "target_ns": 8.5
    },
    {
      "port": "lnk_clk[0]",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "lnk_clk[1]",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "lnk_clk[2]",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "lnk_clk[3]",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "lnk_clk[4]",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "lnk_clk[5]",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "lnk_clk[6]",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "lnk_clk[7]",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "rf_ref",
      "period_ns": 25.0,
      "target_ns": 25.0
    },
    {
      "port": "out_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sck",
      "period_ns": 100.0,
      "target_ns": 100.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "ewa_top_tb",
    "files": [
      "build/drill_top/tb/top_bench_pkg.sv",
      "build/drill_top/tb/top_link_model.sv",
      "build/drill_top/tb/top_out_checker.sv",
      "build/drill_top/tb/top_out_clock.sv",
      "build/drill_top/tb/top_rf_source.sv",
      "build/drill_top/tb/top_spi_master.sv",
      "build/drill_top/tb/ewa_top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=reset_sys",
      "+test=reset_link_out",
      "+test=crc_backlog",
      "+test=lateness",
      "+test=partial_load",
      "+test=out_stall",
      "+test=loop",
      "+test=registers",
      "+test=time_sync",
      "+test=model_cases",
      "+test=burst"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ewa_ref.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "RM_IHPSG13_1P_512x32_c2_bm_bist",
    "ewa_part"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/ewa_top/config.mk",
    "sdc": [
      "flow/ewa_top/ewa_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_merge_mhits",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
