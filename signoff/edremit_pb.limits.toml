# Edremit-PB top level
kind = "block"
kit = "asap7"

# twice the top's own estimate of 16,000 cells
cells = 32000

# top share of the 3% static drop; each partition keeps 0.5%
[limits]
ir_drop_pct = 2.5

# signals up to M7, M8 and M9 for power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# crossings and asynchronous inputs
[timing]
max_delay_ns = 0.833

# functional clocks
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk", "pclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# port drivers and loads
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# write interface, adjacent ingress pipe
[[timing.port]]
name = ["wr_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# dequeue and read interfaces, traffic manager
[[timing.port]]
name = ["dq_*", "rd_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

# descriptor bus
[[timing.port]]
name = ["desc_*"]
modes = ["func"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]

# APB
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# sustained throughput with two failed banks in every partition
[[goal]]
figure = "bench_write_pct"
min = 100.0

[[goal]]
figure = "bench_read_pct"
min = 100.0

# dequeue accepted to cell out
[[goal]]
figure = "bench_max_read_latency_cycles"
max = 12.0

# outline fixed at RTL freeze: 367.902 x 324.270 um, four partitions above an 80 um strip
[[goal]]
figure = "die_area_um2"
max = 119300.0
