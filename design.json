{
  "top": "tsu",
  "files": [
    "rtl/tsu_pkg.sv",
    "rtl/tsu_bank_offset_pkg.sv",
    "rtl/tsu_sync.sv",
    "rtl/tsu_reset_sync.sv",
    "rtl/tsu_clock_mux.sv",
    "rtl/tsu_clock_gate.sv",
    "rtl/tsu_sram_512x32.sv",
    "rtl/tsu_sram_256x32.sv",
    "rtl/tsu_lane_rx.sv",
    "rtl/tsu_deskew.sv",
    "rtl/tsu_write_swizzle.sv",
    "rtl/tsu_bank.sv",
    "rtl/tsu_replay_queue.sv",
    "rtl/tsu_arbiter.sv",
    "rtl/tsu_read_xbar.sv",
    "rtl/tsu_assembly.sv",
    "rtl/tsu_coef_table.sv",
    "rtl/tsu_delay_accum.sv",
    "rtl/tsu_addr_map.sv",
    "rtl/tsu_line_ctrl.sv",
    "rtl/tsu_cfg_port.sv",
    "rtl/tsu_regs.sv",
    "rtl/tsu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.523,
      "target_ns": 9.523
    },
    {
      "port": "rx_clk0",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "rx_clk3",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst0_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst1_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst2_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst3_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsu_tb",
    "files": [
      "model/tsu_ref_pkg.sv",
      "tb/tsu_tb_pkg.sv",
      "tb/tsu_tb.sv"
    ],
    "inc": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=lane_offset",
      "+test=same_profile",
      "+test=crowd",
      "+test=backpressure",
      "+test=late_wrap",
      "+test=resets",
      "+test=registers",
      "+test=align_errors",
      "+test=abort",
      "+test=seeding"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tsu_ref_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/tsu_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_focal_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
