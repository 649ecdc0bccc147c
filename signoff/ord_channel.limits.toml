# Liard-ORD channel partition, placed four times: the block implementation specification's limits.
kind = "block"
kit = "asap7"
cells = 136000                     # twice the specification's estimate of 68,000 cells a partition

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% static drop per rail; the top has 2.0

[routing]
top_layer = "M6"                   # partitions route on M1 to M6
top_supply_layer = "M6"

[power]
macro_mw = { fakeram7_64x256 = 3.0, fakeregfile_64x64 = 1.5 }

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

# The outline at RTL freeze: 133.92 x 267.84 um, the cells and memories of the first
# synthesis at 62% utilization in a 2:1 shape. It stays as it is through the late change.
[[goal]]
figure = "die_area_um2"
min = 35860
max = 35880
