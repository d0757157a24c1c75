{
  "top": "isonoe_pcs",
  "files": [
    "rtl/isonoe_pkg.sv",
    "rtl/common/async_fifo.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/reset_handshake.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_2p_128x64.sv",
    "rtl/common/sync_2ff.sv",
    "rtl/macros/fakeregfile_128x64.sv",
    "rtl/lane/lane_aligner.sv",
    "rtl/lane/lane_clocking.sv",
    "rtl/lane/lane_marker_hunt.sv",
    "rtl/lane/lane_pattern_distance.sv",
    "rtl/lane/lane_regs.sv",
    "rtl/lane/lane_rx_core.sv",
    "rtl/lane/lane_rx_front.sv",
    "rtl/lane/lane_tx_back.sv",
    "rtl/lane/lane_tx_sequencer.sv",
    "rtl/lane/pcs_lane.sv",
    "rtl/top/codeword_check.sv",
    "rtl/top/reset_copy.sv",
    "rtl/top/core_reset_tree.sv",
    "rtl/top/core_trunk.sv",
    "rtl/top/deskew_control.sv",
    "rtl/top/deskew_lane.sv",
    "rtl/top/gf_alpha_power.sv",
    "rtl/top/isonoe_pcs.sv",
    "rtl/top/lane_stage.sv",
    "rtl/top/north_rx.sv",
    "rtl/top/reg_bus.sv",
    "rtl/top/reg_port.sv",
    "rtl/top/regional_gate.sv",
    "rtl/top/syndrome_column.sv",
    "rtl/top/tx_distribution.sv",
    "rtl/top/wake_sequencer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "rx0_clk",
      "period_ns": 1.20471,
      "target_ns": 1.20471
    },
    {
      "port": "rx1_clk",
      "period_ns": 1.20471,
      "target_ns": 1.20471
    },
    {
      "port": "rx2_clk",
      "period_ns": 1.20471,
      "target_ns": 1.20471
    },
    {
      "port": "rx3_clk",
      "period_ns": 1.20471,
      "target_ns": 1.20471
    },
    {
      "port": "rx4_clk",
      "period_ns": 1.20471,
      "target_ns": 1.20471
    },
    {
      "port": "rx5_clk",
      "period_ns": 1.20471,
      "target_ns": 1.20471
    },
    {
      "port": "rx6_clk",
      "period_ns": 1.20471,
      "target_ns": 1.20471
    },
    {
      "port": "rx7_clk",
      "period_ns": 1.20471,
      "target_ns": 1.20471
    },
    {
      "port": "tx0_clk",
      "period_ns": 1.20471,
      "target_ns": 1.20471
    },
    {
      "port": "tx1_clk",
      "period_ns": 1.20471,
      "target_ns": 1.20471
    },
    {
      "port": "tx2_clk",
      "period_ns": 1.20471,
      "target_ns": 1.20471
    },
    {
      "port": "tx3_clk",
      "period_ns": 1.20471,
      "target_ns": 1.20471
    },
    {
      "port": "tx4_clk",
      "period_ns": 1.20471,
      "target_ns": 1.20471
    },
    {
      "port": "tx5_clk",
      "period_ns": 1.20471,
      "target_ns": 1.20471
    },
    {
      "port": "tx6_clk",
      "period_ns": 1.20471,
      "target_ns": 1.20471
    },
    {
      "port": "tx7_clk",
      "period_ns": 1.20471,
      "target_ns": 1.20471
    },
    {
      "port": "mgmt_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "mgmt_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx7_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx0_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx1_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx2_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx3_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx4_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx5_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx6_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "tx7_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "isonoe_pcs_tb",
    "files": [
      "model/isonoe_model_pkg.sv",
      "tb/isonoe_pcs_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=quiet",
      "+test=wake_group7",
      "+test=wake_groups",
      "+test=skew_bound",
      "+test=bit_errors",
      "+test=resets",
      "+test=registers",
      "+test=errors",
      "+test=lowpower",
      "+test=restart",
      "+test=tolerance"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/isonoe_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "pcs_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/isonoe_pcs/flow.sdc"
    ]
  },
  "goal": {
    "figure": "bench_max_wake_ns",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
