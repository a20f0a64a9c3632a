{
  "top": "redshank_lane",
  "files": [
    "rtl/common/reset_sync.sv",
    "rtl/common/reset_delay.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/clock_gate.sv",
    "rtl/common/clock_test_mux.sv",
    "rtl/common/clock_switch.sv",
    "rtl/lane/lane_clock.sv",
    "rtl/lane/capture.sv",
    "rtl/lane/prbs_ref.sv",
    "rtl/lane/symbol_check.sv",
    "rtl/lane/split_accumulator.sv",
    "rtl/lane/error_counters.sv",
    "rtl/lane/trigger.sv",
    "rtl/lane/level_stats.sv",
    "rtl/lane/sample_fifo.sv",
    "rtl/lane/rx_control.sv",
    "rtl/lane/lane_regs.sv",
    "rtl/lane/redshank_lane.sv"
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
      "port": "rxclk_f",
      "period_ns": 0.9035,
      "target_ns": 0.9035
    },
    {
      "port": "rxclk_h",
      "period_ns": 1.807,
      "target_ns": 1.807
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rx_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "core_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lane_tb",
    "files": [
      "model/pam4_pkg.sv",
      "model/phy_source_pkg.sv",
      "model/lane_model_pkg.sv",
      "model/hist_model_pkg.sv",
      "tb/csr_bus_if.sv",
      "tb/axi_lite_if.sv",
      "tb/redshank_tb_pkg.sv",
      "tb/phy_lane.sv",
      "tb/lane_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=pattern",
      "+test=rate",
      "+test=rx_reset",
      "+test=core_reset",
      "+test=axi_reset",
      "+test=all_resets",
      "+test=commands",
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+11"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lane_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "constraints/lane/flow.sdc"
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
