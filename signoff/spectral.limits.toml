# Spectral partition: FFT, frame buffers and modulus replacement.
kind = "block"
kit = "asap7"
cells = 150000                 # ceiling: twice the planned 75,000

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% static drop

[routing]
top_layer = "M6"

[power]
macro_mw = { fakeram_256x128 = 3.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7407             # 1.35 GHz
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift, 100 MHz
uncertainty_ns = [0.008, 0.022]
