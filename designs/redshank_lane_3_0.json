{
  "top": "redshank_lane",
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
    "build/grade/src/rtl/lane/redshank_lane.sv"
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
      "port": "rxclk_f",
      "period_ns": 0.8533,
      "target_ns": 0.8533
    },
    {
      "port": "rxclk_h",
      "period_ns": 1.7066,
      "target_ns": 1.7066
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
      "build/grade/src/model/pam4_pkg.sv",
      "build/grade/src/model/phy_source_pkg.sv",
      "build/grade/src/model/lane_model_pkg.sv",
      "build/grade/src/model/hist_model_pkg.sv",
      "build/grade/src/tb/csr_bus_if.sv",
      "build/grade/src/tb/axi_lite_if.sv",
      "build/grade/src/tb/redshank_tb_pkg.sv",
      "build/grade/src/tb/phy_lane.sv",
      "build/grade/src/tb/lane_tb.sv"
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
      "+test=random_start +verilator+rand+reset+2 +verilator+seed+11",
      "+test=trigger_lock",
      "+test=trigger_errors",
      "+test=trigger_loads"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/grade/src/model/lane_model_pkg.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/grade.mk",
    "sdc": [
      "constraints/lane/flow_3_0.sdc"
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
