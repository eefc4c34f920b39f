kind = "block"
kit = "asap7"
cells = 26000

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.port]]
name = "pix*"
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = "seq_ready"
modes = ["func"]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "seq_*"
modes = ["func"]
input_ns = [0.0, 0.500]

[[timing.port]]
name = "isp_ready"
modes = ["func"]
input_ns = [0.0, 0.450]

[[timing.port]]
name = "isp_*"
modes = ["func"]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[limits]
ir_drop_pct = 2.0

[power]
macro_mw.fakeram7_128x64 = 4.0
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeregfile_128x64 = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_row_cycles"
max = 5000

[[goal]]
figure = "bench_dropped_lines"
max = 0

[[goal]]
figure = "die_area_um2"
max = 92000
