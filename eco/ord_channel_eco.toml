# The partition with the late change (poison on forwarded reads), laid out as an ECO on
# the signed-off database
include = "signoff/ord_channel.limits.toml"
design = "build/eco/src/designs/ord_channel.json"
patience = 2                       # about 100,000 placed cells with scan and hold buffers

[files]
synth = "build/eco/ord_channel/synth.v"
def = "build/eco/ord_channel/final.def"
gds = "build/eco/ord_channel/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ord_channel_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ord_channel_shift.sdc"]

# Port budgets of the partition, derived from the top's register positions
[[timing.port]]
name = "host_*"
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "dram_*"
modes = ["func"]
input_ns = [0.0, 0.415]
output_ns = [0.0, 0.415]

[[timing.port]]
name = "eng_*"
modes = ["func"]
input_ns = [0.0, 0.415]

[[timing.port]]
name = "dram_*"
modes = ["shift"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]

[[timing.port]]
name = "eng_*"
modes = ["shift"]
input_ns = [0.0, 4.1]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]

[[timing.port]]
name = "*"                         # dispatch, fence, status, configuration and reset, from the foot of the spine
input_ns = [0.0, 0.57]
output_ns = [0.0, 0.60]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[macro]]
name = "fakeram7_64x256"
model = ["model/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["model/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into chains by the layout flow"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"

# The ECO adds registers and gates, rewires spare gates, hooks the new registers onto
# leaves of the clock tree and stitches them into the scan chains, so netlist, logic and
# clock_tree change by design and are left out, as are base_layers, since new cells stand
# in rows that fill held before. Fill itself is not counted among the cells. Every start
# cell keeps its place and master, the spare gates and their tie cells included.
[frozen]
start = "build/eco/ord_channel/start.def"
keep = ["ports", "outline", "pins", "pin_order", "placement"]

# No start cell may move.
[[goal]]
figure = "cells_moved"
max = 0

# Cells added. Each pseudo-channel gets 24 failed flops, one in-flight poison flop and
# three beat poison flops, 56 in all, which is the least the change can add. They are
# scan flops, stitched into the existing chains, and add no cell beyond themselves. Built
# from the spare functions (AO21, AO22, AND2, OR2, NAND2, NOR2, INV, BUF), each entry's
# load takes about three gates (144 for both pseudo-channels), each 24-to-1 select about
# 130 (260) and each return merge about 15 (30), some 434 gates. A gate of the patched
# synthesis that finds no spare stays one cell of its own master, which is never more
# than its pieces. If none found a spare, and hold repair used its cap of 0.1% of the
# 100,000 cells (the routing stage stops beyond it), with some 50 setup buffers besides:
# 56 + 434 + 100 + 50 = 640, rounded up to 650. Spare gates that are used keep their
# masters and are not counted as added.
[[goal]]
figure = "cells_added"
min = 56
max = 650

# No start cell may be removed either. The tie cells that held the inputs of the spare
# gates now in use, and the two gates that drove spare bit 0 of the return register
# before the change, stay in place, most of them without loads.
[[goal]]
figure = "cells_removed"
max = 0

# Nets rerouted. Every new or reused gate has three signal pins on average, each on a net
# whose pins change: (650 + 240 spares) x 3 = 2,670. A new flop has five (D, CLK, SI, SE
# and QN), two more than that average, 112 for the 56, and stitching it in also changes
# the shift input of the flop behind it, 56 more. The tie cells stay, but the net of each
# one whose spares are used loses their inputs and counts too, 420 at most: 2,670 + 112
# + 56 + 420 = 3,258, rounded up to 3,300. Each new flop adds at least its own data net
# and its output net, which also carries the chain on, 112 in all.
[[goal]]
figure = "nets_rerouted"
min = 112
max = 3300
