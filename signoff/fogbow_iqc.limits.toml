kind = "block"
kit = "asap7"

# Ceiling, at twice the planned 50,000 placed cells, because synthesis settings alone move the count by half.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro loads for static IR drop, added to each instance.
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram_256x64 = 1.0

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PORTS
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 0.40]

[[timing.port]]
name = ["tap_*"]
modes = ["func"]
output_ns = [0.0, 0.45]
load_ff = 2.0

[[timing.port]]
name = ["h*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# THROUGHPUT
[[goal]]
figure = "bench_window_cycles"
max = 43500

[[goal]]
figure = "bench_solve_cycles"
max = 2500

# OUTLINE
# Frozen at RTL freeze: die 231.66 x 117.99 um from 52% starting utilization at 2:1.
[[goal]]
figure = "die_area_um2"
max = 27334
