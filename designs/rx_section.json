{
  "top": "rx_section",
  "files": [
    "rtl/cdc_sync.sv",
    "rtl/rst_sync.sv",
    "rtl/clk_gate.sv",
    "rtl/clk_mux.sv",
    "rtl/dec_8b10b.sv",
    "rtl/comma_align.sv",
    "rtl/lane_rx.sv",
    "rtl/eb_read.sv",
    "rtl/sec_lock_ctrl.sv",
    "rtl/deskew.sv",
    "rtl/lane_map.sv",
    "rtl/packer.sv",
    "rtl/pair_fifo.sv",
    "rtl/rx_section.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "lane_clk_0",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "lane_clk_1",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "lane_clk_2",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "lane_clk_3",
      "period_ns": 8.333,
      "target_ns": 8.333
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "lane_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_3",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rizhao_tb",
    "files": [
      "rtl/write_arbiter.sv",
      "rtl/line_control.sv",
      "rtl/readout.sv",
      "rtl/lb_bank.sv",
      "rtl/crossbar.sv",
      "rtl/cfg_decoder.sv",
      "rtl/rizhao_rx.sv",
      "tb/cells/sg13g2_mux2_2.sv",
      "tb/cells/sg13g2_slgcp_1.sv",
      "tb/rizhao_tb_pkg.sv",
      "tb/cfg_master.sv",
      "tb/pix_scoreboard.sv",
      "tb/vbo_lane_tx.sv",
      "tb/rizhao_tb.sv"
    ],
    "inc": [],
    "data": [
      "tb/vectors"
    ],
    "instance": "dut.u_section0",
    "plusargs": [
      "+test=workload",
      "+test=rotation",
      "+test=ppm",
      "+test=three_byte",
      "+test=skew",
      "+test=all_lost",
      "+test=config_frame",
      "+test=config",
      "+test=rejoin",
      "+test=frame_end",
      "+test=resets +seed=3",
      "+test=lane_resets +seed=5"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/section.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rx_section/settings.tcl",
    "sdc": [
      "constraints/rx_section.func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
