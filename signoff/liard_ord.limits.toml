# Liard-ORD subsystem top level: the block implementation specification's limits.
kind = "block"
kit = "asap7"
cells = 60000                      # twice the specification's estimate of 30,000 top-level cells

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% static drop per rail; the partition has 1.0

[routing]
top_layer = "M7"                   # the top routes signals up to M7

# Clocks: the core clock at 900 ps, the AXI4-Lite clock divided by two from it, scan shift at 100 MHz.
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.9
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets in functional mode, counted from the mean clock arrival at the port registers.
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.45]             # the host PHY is half the die away
output_ns = [0.0, 0.45]

[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "dram_*"
modes = ["func"]
input_ns = [0.0, 0.315]            # the TSV field is adjacent
output_ns = [0.0, 0.315]

[[timing.port]]
name = "eng_*"
modes = ["func"]
input_ns = [0.0, 0.315]
output_ns = [0.0, 0.315]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.9]              # half the AXI4-Lite clock's period
output_ns = [0.0, 0.9]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]             # reset and scan ports, as the host side
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Scan shift at 100 MHz.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Subsystem-level targets measured by the testbench's sustained workload.
[[goal]]
figure = "bench_forward_latency_cycles"
max = 12                           # forwarded read, subsystem input to output, without contention

[[goal]]
figure = "bench_intake_rate_pct"
min = 100                          # one independent command per cycle on every pseudo-channel

# The die at RTL freeze: 484.65 x 635.85 um, the four partitions, the spine, the host strip
# and the side gaps and channel. It may shrink, and never grow.
[[goal]]
figure = "die_area_um2"
max = 308230
