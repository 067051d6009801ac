kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
corner = "SS"
macro_mw = { fakeram_256x64 = 2.0, fakeregfile_64x64 = 1.2, fakeregfile_128x64 = 1.2 }

# core clock and APB clock in functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.176

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0

# scan shift drives both clock ports from the tester
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.008, 0.035]

# front panel, both directions of the interface
[[timing.port]]
name = ["fp_in_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# recirculation ports, both directions of the interface
[[timing.port]]
name = ["rc_*"]
modes = ["func"]
input_ns = [0.0, 0.645]
output_ns = [0.0, 0.645]

# match stage
[[timing.port]]
name = ["ms_*"]
modes = ["func"]
output_ns = [0.0, 0.530]

# apb
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[goal]]
figure = "bench_grants_per_kcycle"
min = 1000

[[goal]]
figure = "bench_fp_latency_cycles"
max = 6

# outline frozen with the RTL: 53% starting utilization at 1.2 wide to 1 high
[[goal]]
figure = "die_area_um2"
max = 29320
