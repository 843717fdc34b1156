# Fibrolite-TSU 1.2 GHz grade, compact derivative, flat ASAP7 macro: the specification's limits and goals with clk at 0.833 ns
kind = "block"
kit = "asap7"

# Ceiling: twice the planned 52,000 cells
cells = 104000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets in functional mode
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "desc_*"
modes = ["func"]
output_ns = [0.0, 0.330]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "rd*"
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# SRAM power for the drop analysis: 5 mW for each macro accessed every cycle at 1.06 GHz, scaled to 1.2 GHz
[power]
macro_mw.fakeram7_64x256 = 5.66

# Throughput: 24 cycles a stereo triangle with 3 lanes, 6 a further eye-region
[[goal]]
figure = "tri_lane_cycles"
value = "bench_tri_cycles * bench_lanes"
max = 72

[[goal]]
figure = "region_lane_cycles"
value = "bench_region_cycles * bench_lanes"
max = 18

# Latency
[[goal]]
figure = "bench_plane_latency"
max = 46

[[goal]]
figure = "bench_read_latency"
max = 5

# Outline of the compact derivative: 5:1 at about 64% starting utilization of the release 2.0 netlist
[[goal]]
figure = "die_area_um2"
max = 40000
