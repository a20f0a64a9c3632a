# Redshank-ED lane partition, 56.25 GBd speed grade: limits from the specification
kind = "block"
kit = "asap7"
cells = 44000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[[timing.clock]]
name = ["rxclk_f*"]
modes = ["func_112", "func_56"]
period_ns = 0.8533
uncertainty_ns = [0.008, 0.0256]

[[timing.clock]]
name = ["rxclk_h*"]
modes = ["func_112", "func_56"]
period_ns = 1.7066
uncertainty_ns = [0.008, 0.0512]

[[timing.clock]]
name = ["core_clk"]
modes = ["func_112", "func_56"]
period_ns = 0.8333
uncertainty_ns = [0.008, 0.0250]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func_112", "func_56"]
period_ns = 1.6666
uncertainty_ns = [0.008, 0.0500]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.port]]
name = ["phy_*"]
modes = ["func_112", "func_56"]
input_pct = [0.0, 35.0]
against = "pin"

[[timing.port]]
name = ["err_trigger*"]
modes = ["func_112", "func_56"]
output_pct = [0.0, 35.0]
against = "pin"

[[timing.port]]
name = ["core_clk", "axi_clk", "rxclk_*", "scan_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_lane_symbols_per_word"
min = 48

[[goal]]
figure = "bench_lane_samples_per_word"
min = 8

# Release 1.0's lane outline at 58% starting utilization, kept by the speed grade as a drop-in
[[goal]]
figure = "die_area_um2"
max = 8520
