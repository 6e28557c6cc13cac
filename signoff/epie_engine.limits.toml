# Top level of the engine.
kind = "block"
kit = "asap7"
cells = 70000                  # ceiling: twice the planned 35,000 of the top's own

[limits]
ir_drop_pct = 2.0              # the top's share of the 3% static drop

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407             # 1.35 GHz
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0                # 200 MHz, asynchronous to clk
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.022]

# North streams
[[timing.port]]
name = ["amp_*", "pos_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# South streams
[[timing.port]]
name = ["objin_*", "objout_*"]
modes = ["func"]
input_ns = [0.0, 0.330]
output_ns = [0.0, 0.330]

# Register port
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan ports in functional mode
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Throughput: one position per 16,384/LANES cycles without overlap
[[goal]]
figure = "position_lane_cycles"
value = "bench_cycles_per_position * bench_lanes"
max = 16384

# Last difference sample to the release of a waiting overlapping position
[[goal]]
figure = "bench_max_release_cycles"
max = 16
