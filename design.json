{
  "top": "rizhao_rx",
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
    "rtl/rx_section.sv",
    "rtl/write_arbiter.sv",
    "rtl/line_control.sv",
    "rtl/readout.sv",
    "rtl/lb_bank.sv",
    "rtl/crossbar.sv",
    "rtl/cfg_decoder.sv",
    "rtl/rizhao_rx.sv"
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
    },
    {
      "port": "lane_clk_4",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "lane_clk_5",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "lane_clk_6",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "lane_clk_7",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "lane_clk_8",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "lane_clk_9",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "lane_clk_10",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "lane_clk_11",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "lane_clk_12",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "lane_clk_13",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "lane_clk_14",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "lane_clk_15",
      "period_ns": 8.333,
      "target_ns": 8.333
    },
    {
      "port": "scan_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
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
    },
    {
      "port": "lane_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_7",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_8",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_9",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_10",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_11",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_12",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_13",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_14",
      "active": "low",
      "sync": false
    },
    {
      "port": "lane_rst_n_15",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rizhao_tb",
    "files": [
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
  "model": "model/receiver.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist",
    "rx_section"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rizhao_rx/settings.tcl",
    "sdc": [
      "constraints/rizhao_rx.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
