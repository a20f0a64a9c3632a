{
  "top": "redshank",
  "files": [
    "build/grade/src/rtl/common/reset_sync.sv",
    "build/grade/src/rtl/common/reset_delay.sv",
    "build/grade/src/rtl/common/sync_bit.sv",
    "build/grade/src/rtl/common/clock_gate.sv",
    "build/grade/src/rtl/common/clock_test_mux.sv",
    "build/grade/src/rtl/common/clock_switch.sv",
    "build/grade/src/rtl/lane/lane_clock.sv",
    "build/grade/src/rtl/lane/capture.sv",
    "build/grade/src/rtl/lane/prbs_ref.sv",
    "build/grade/src/rtl/lane/symbol_check.sv",
    "build/grade/src/rtl/lane/split_accumulator.sv",
    "build/grade/src/rtl/lane/error_counters.sv",
    "build/grade/src/rtl/lane/trigger.sv",
    "build/grade/src/rtl/lane/level_stats.sv",
    "build/grade/src/rtl/lane/sample_fifo.sv",
    "build/grade/src/rtl/lane/rx_control.sv",
    "build/grade/src/rtl/lane/lane_regs.sv",
    "build/grade/src/rtl/lane/redshank_lane.sv",
    "build/grade/src/rtl/top/hist_increment.sv",
    "build/grade/src/rtl/top/sram_128x64.sv",
    "build/grade/src/rtl/top/hist_slot.sv",
    "build/grade/src/rtl/top/hist_readout.sv",
    "build/grade/src/rtl/top/hist_ctrl.sv",
    "build/grade/src/rtl/top/lane_select.sv",
    "build/grade/src/rtl/top/lane_bus.sv",
    "build/grade/src/rtl/top/top_regs.sv",
    "build/grade/src/rtl/top/axi_slave.sv",
    "build/grade/src/rtl/top/redshank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8333,
      "target_ns": 0.8333
    },
    {
      "port": "axi_clk",
      "period_ns": 1.6666,
      "target_ns": 1.6666
    },
    {
      "port": "rxclk_f_0",
      "period_ns": 0.8533,
      "target_ns": 0.8533
    },
    {
      "port": "rxclk_f_1",
      "period_ns": 0.8533,
      "target_ns": 0.8533
    },
    {
      "port": "rxclk_f_2",
      "period_ns": 0.8533,
      "target_ns": 0.8533
    },
    {
      "port": "rxclk_f_3",
      "period_ns": 0.8533,
      "target_ns": 0.8533
    },
    {
      "port": "rxclk_f_4",
      "period_ns": 0.8533,
      "target_ns": 0.8533
    },
    {
      "port": "rxclk_f_5",
      "period_ns": 0.8533,
      "target_ns": 0.8533
    },
    {
      "port": "rxclk_f_6",
      "period_ns": 0.8533,
      "target_ns": 0.8533
    },
    {
      "port": "rxclk_f_7",
      "period_ns": 0.8533,
      "target_ns": 0.8533
    },
    {
      "port": "rxclk_h_0",
      "period_ns": 1.7066,
      "target_ns": 1.7066
    },
    {
      "port": "rxclk_h_1",
      "period_ns": 1.7066,
      "target_ns": 1.7066
    },
    {
      "port": "rxclk_h_2",
      "period_ns": 1.7066,
      "target_ns": 1.7066
    },
    {
      "port": "rxclk_h_3",
      "period_ns": 1.7066,
      "target_ns": 1.7066
    },
    {
      "port": "rxclk_h_4",
      "period_ns": 1.7066,
      "target_ns": 1.7066
    },
    {
      "port": "rxclk_h_5",
      "period_ns": 1.7066,
      "target_ns": 1.7066
    },
    {
      "port": "rxclk_h_6",
      "period_ns": 1.7066,
      "target_ns": 1.7066
    },
    {
      "port": "rxclk_h_7",
      "period_ns": 1.7066,
      "target_ns": 1.7066
    },
    {
      "port": "scan_clk",
      "period_ns": 1.6666,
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
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_2",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_3",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_4",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_5",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_6",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n_7",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "top_tb",
    "files": [
      "build/grade/src/model/pam4_pkg.sv",
      "build/grade/src/model/phy_source_pkg.sv",
      "build/grade/src/model/lane_model_pkg.sv",
      "build/grade/src/model/hist_model_pkg.sv",
      "build/grade/src/tb/csr_bus_if.sv",
      "build/grade/src/tb/axi_lite_if.sv",
      "build/grade/src/tb/redshank_tb_pkg.sv",
      "build/grade/src/tb/phy_lane.sv",
      "build/grade/src/tb/top_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=hazards",
      "+test=select",
      "+test=refusals",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=rx_reset",
      "+test=rate",
      "+test=run_limits",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+5",
      "+test=start_clear",
      "+test=start_clear_resets"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade/src/model/hist_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "redshank_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/grade.mk",
    "sdc": [
      "constraints/top/flow_3_0.sdc"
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
