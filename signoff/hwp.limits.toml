kind = "block"
kit = "asap7"
cells = 150000

[limits]
ir_drop_pct = 2.5

[timing]
max_delay_ns = 0.709

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["reg_clk"]
modes = ["func", "bist"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["clk", "reg_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

[[timing.port]]
name = ["hit_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["l1_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["wave_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func", "bist", "shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["func", "bist", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 1.4, fakeram7_64x256 = 3.0 }

[[goal]]
figure = "sustained_hits_per_cycle_per_lane"
value = "bench_sustained_hits_per_cycle / bench_hit_lanes"
min = 0.75

[[goal]]
figure = "bench_resident_wave_latency_cycles"
max = 6

[[goal]]
figure = "die_area_um2"
max = 75836
