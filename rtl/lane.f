rtl/common/reset_sync.sv
rtl/common/reset_delay.sv
rtl/common/sync_bit.sv
rtl/common/clock_gate.sv
rtl/common/clock_test_mux.sv
rtl/common/clock_switch.sv
rtl/lane/lane_clock.sv
rtl/lane/capture.sv
rtl/lane/prbs_ref.sv
rtl/lane/symbol_check.sv
rtl/lane/split_accumulator.sv
rtl/lane/error_counters.sv
rtl/lane/trigger.sv
rtl/lane/level_stats.sv
rtl/lane/sample_fifo.sv
rtl/lane/rx_control.sv
rtl/lane/lane_regs.sv
rtl/lane/redshank_lane.sv
