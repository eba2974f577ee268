kind = "block"
kit = "asap7"
cells = 100000

[limits]
# the block's share, from its M9 pins to the cells, of the 3% per rail of the
# requirements; the chip grid and bumps above the block take the other 2%
ir_drop_pct = 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeregfile_128x64 = 2.0, fakeram7_256x32 = 1.5 }

# MAIN AND APB CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# SCAN SHIFT AT 100 MHZ
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORT BUDGETS
[[timing.port]]
name = ["px_*"]
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["pose_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["apb_psel", "apb_penable", "apb_pwrite", "apb_paddr*", "apb_pwdata*", "apb_prdata*", "apb_pready", "apb_pslverr"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["scan_*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_cycles_per_field"
max = 16384

# OUTLINE FIXED AT RTL FREEZE
# 209.25 x 133.92 um die, from 52% starting utilization at 1.58:1
[[goal]]
figure = "die_area_um2"
max = 28023
