{
  "top": "ewa_top",
  "files": [
    "rtl/ewa_pkg.sv",
    "rtl/sync_cell.sv",
    "rtl/clock_gate.sv",
    "rtl/clock_mux.sv",
    "rtl/clock_inv.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/async_fifo.sv",
    "rtl/link_capture.sv",
    "rtl/link_crc.sv",
    "rtl/link_frame.sv",
    "rtl/link_rx_sys.sv",
    "rtl/link_rx.sv",
    "rtl/activity_monitor.sv",
    "rtl/link_buffer.sv",
    "rtl/remap.sv",
    "rtl/window_sorter.sv",
    "rtl/window_directory.sv",
    "rtl/merge_port.sv",
    "rtl/ewa_part.sv",
    "rtl/time_counter.sv",
    "rtl/phase_detector.sv",
    "rtl/loop_filter.sv",
    "rtl/nco.sv",
    "rtl/map_broadcast.sv",
    "rtl/merge_activity_monitor.sv",
    "rtl/merge_arbiter.sv",
    "rtl/boundary_fifo.sv",
    "rtl/bucket_buffer.sv",
    "rtl/framer.sv",
    "rtl/out_phy.sv",
    "rtl/spi_slave.sv",
    "rtl/metal_revision.sv",
    "rtl/regfile.sv",
    "rtl/reset_ctrl.sv",
    "rtl/ewa_top.sv"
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
      "tb/top_bench_pkg.sv",
      "tb/top_link_model.sv",
      "tb/top_out_checker.sv",
      "tb/top_out_clock.sv",
      "tb/top_rf_source.sv",
      "tb/top_spi_master.sv",
      "tb/ewa_top_tb.sv"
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
