include = "signoff/ord_channel.limits.toml"
design = "designs/ord_channel.json"
patience = 2                       # about 100,000 placed cells with scan and hold buffers

[files]
synth = "build/ord_channel/synth.v"
def = "build/ord_channel/final.def"
gds = "build/ord_channel/final.gds"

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
