# Enfield-MME top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 32000                      # twice the planned 16,000 of the top's own logic

[limits]
ir_drop_pct = 1.5                  # the top's share of the 2% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 1.25                # crossings and asynchronous inputs, one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

[[timing.port]]
name = ["req*_ready"]
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["req*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["ret*"]
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_*", "cfg_scan_*", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_requests_per_cycle"
min = 3.95

[[goal]]
figure = "bench_read_latency_cycles"
max = 12

# Outline at RTL freeze: eight partitions of at most 12,000 um2 with the frozen 35 um head,
# 21.6 um spine and 4.32 um channels
[[goal]]
figure = "die_area_um2"
max = 119500
