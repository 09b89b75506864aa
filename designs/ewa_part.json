{
  "top": "ewa_part",
  "files": [
    "rtl/ewa_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_1p_512x32.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/activity_monitor.sv",
    "rtl/link_buffer.sv",
    "rtl/remap.sv",
    "rtl/window_directory.sv",
    "rtl/window_sorter.sv",
    "rtl/merge_port.sv",
    "rtl/ewa_part.sv"
  ],
  "inc": [],
  "clocks": [{"port": "sys_clk", "period_ns": 8.5, "target_ns": 8.5}],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ewa_part_tb",
    "files": ["tb/ewa_part_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 5,
    "plusargs": ["+test=remap", "+test=sort", "+test=close_age", "+test=exact_age", "+test=crc", "+test=overflow",
                 "+test=reuse", "+test=mask", "+test=drop", "+test=gating", "+test=wrap", "+test=judging"]
  },
  "spec": "doc/specification.rst",
  "model": "model/ewa_ref.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/ewa_part/config.mk", "sdc": ["flow/ewa_part/ewa_part_func.sdc"]},
  "goal": {"figure": "logic_cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
