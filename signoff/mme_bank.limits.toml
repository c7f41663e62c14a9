# Enfield-MME bank partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 44000                      # twice the planned 22,000

[limits]
ir_drop_pct = 0.5                  # the partition's share of the 2% static drop per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 3.0      # static IR budget per SRAM

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# Outline at RTL freeze: the die that 56% utilization gives for the partition at QUEUE_DEPTH 19
# (first depth-19 layout: 112.32 x 104.76 um at 57.1%)
[[goal]]
figure = "die_area_um2"
max = 12000
