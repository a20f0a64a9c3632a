{
  "top": "redshank",
  "files": [
    "build/power/src/rtl/common/reset_sync.sv",
    "build/power/src/rtl/common/reset_delay.sv",
    "build/power/src/rtl/common/sync_bit.sv",
    "build/power/src/rtl/common/clock_gate.sv",
    "build/power/src/rtl/common/clock_test_mux.sv",
    "build/power/src/rtl/common/clock_switch.sv",
    "build/power/src/rtl/lane/lane_clock.sv",
    "build/power/src/rtl/lane/capture.sv",
    "build/power/src/rtl/lane/prbs_ref.sv",
    "build/power/src/rtl/lane/symbol_check.sv",
    "build/power/src/rtl/lane/split_accumulator.sv",
    "build/power/src/rtl/lane/error_counters.sv",
    "build/power/src/rtl/lane/trigger.sv",
    "build/power/src/rtl/lane/level_stats.sv",
    "build/power/src/rtl/lane/sample_fifo.sv",
    "build/power/src/rtl/lane/rx_control.sv",
    "build/power/src/rtl/lane/lane_regs.sv",
    "build/power/src/rtl/lane/redshank_lane.sv",
    "build/power/src/rtl/top/hist_increment.sv",
    "build/power/src/rtl/top/sram_128x64.sv",
    "build/power/src/rtl/top/hist_slot.sv",
    "build/power/src/rtl/top/hist_readout.sv",
    "build/power/src/rtl/top/hist_ctrl.sv",
    "build/power/src/rtl/top/lane_select.sv",
    "build/power/src/rtl/top/lane_bus.sv",
    "build/power/src/rtl/top/top_regs.sv",
    "build/power/src/rtl/top/axi_slave.sv",
    "build/power/src/rtl/top/redshank.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.8889,
      "target_ns": 0.8889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.7778,
      "target_ns": 1.7778
    },
    {
      "port": "rxclk_f_0",
      "period_ns": 0.9035,
      "target_ns": 0.9035
    },
    {
      "port": "rxclk_f_1",
      "period_ns": 0.9035,
      "target_ns": 0.9035
    },
    {
      "port": "rxclk_f_2",
      "period_ns": 0.9035,
      "target_ns": 0.9035
    },
    {
      "port": "rxclk_f_3",
      "period_ns": 0.9035,
      "target_ns": 0.9035
    },
    {
      "port": "rxclk_f_4",
      "period_ns": 0.9035,
      "target_ns": 0.9035
    },
    {
      "port": "rxclk_f_5",
      "period_ns": 0.9035,
      "target_ns": 0.9035
    },
    {
      "port": "rxclk_f_6",
      "period_ns": 0.9035,
      "target_ns": 0.9035
    },
    {
      "port": "rxclk_f_7",
      "period_ns": 0.9035,
      "target_ns": 0.9035
    },
    {
      "port": "rxclk_h_0",
      "period_ns": 1.807,
      "target_ns": 1.807
    },
    {
      "port": "rxclk_h_1",
      "period_ns": 1.807,
      "target_ns": 1.807
    },
    {
      "port": "rxclk_h_2",
      "period_ns": 1.807,
      "target_ns": 1.807
    },
    {
      "port": "rxclk_h_3",
      "period_ns": 1.807,
      "target_ns": 1.807
    },
    {
      "port": "rxclk_h_4",
      "period_ns": 1.807,
      "target_ns": 1.807
    },
    {
      "port": "rxclk_h_5",
      "period_ns": 1.807,
      "target_ns": 1.807
    },
    {
      "port": "rxclk_h_6",
      "period_ns": 1.807,
      "target_ns": 1.807
    },
    {
      "port": "rxclk_h_7",
      "period_ns": 1.807,
      "target_ns": 1.807
    },
    {
      "port": "scan_clk",
      "period_ns": 1.7778,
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
      "build/power/src/model/pam4_pkg.sv",
      "build/power/src/model/phy_source_pkg.sv",
      "build/power/src/model/lane_model_pkg.sv",
      "build/power/src/model/hist_model_pkg.sv",
      "build/power/src/tb/csr_bus_if.sv",
      "build/power/src/tb/axi_lite_if.sv",
      "build/power/src/tb/redshank_tb_pkg.sv",
      "build/power/src/tb/phy_lane.sv",
      "build/power/src/tb/top_tb.sv"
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
  "model": "build/power/src/model/hist_model_pkg.sv",
  "macros": [
    "fakeregfile_128x64",
    "redshank_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/top/flow.sdc"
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
