kind = "block"
kit = "asap7"
cells = 94000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw = { fakeregfile_128x64 = 1.6, fakeram_256x64 = 2.13 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = "dep*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "cin*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = "cout*"
modes = ["func"]
output_ns = [0.0, 0.445]

[[timing.port]]
name = "reg*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[goal]]
figure = "bench_input_stall_cycles"
max = 0

[[goal]]
figure = "die_area_um2"
max = 20250
