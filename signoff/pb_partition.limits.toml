# Edremit-PB partition, one database for four instances
kind = "block"
kit = "asap7"

# twice the estimate of 26,000 cells
cells = 52000

# partition share of the 3% static drop, from its own supply pins
[limits]
ir_drop_pct = 0.5

# signals and supplies up to M6
[routing]
top_layer = "M6"
top_supply_layer = "M6"

# functional clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.025]

# scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# outline fixed at RTL freeze: 84.078 x 237.6 um at 52% utilization
[[goal]]
figure = "die_area_um2"
max = 19977.0
