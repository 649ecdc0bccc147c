include = "signoff/liard_ord.limits.toml"
design = "designs/liard_ord.json"
related_clocks = [["clk", "axi_clk"]]   # axi_clk is clk divided by two, rising with every second clk edge
patience = 3                            # four hardened partitions and the spine's 4,600 host bits

[files]
synth = "build/liard_ord/synth.v"
def = "build/liard_ord/final.def"
gds = "build/liard_ord/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/liard_ord_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/liard_ord_shift.sdc"]

[[macro]]
name = "ord_channel"
lef = "build/ord_channel/views/ord_channel.lef"
gds = "build/ord_channel/views/ord_channel.gds"
lib = { slow = "build/ord_channel/views/ord_channel_SS.lib", typical = "build/ord_channel/views/ord_channel_TT.lib", fast = "build/ord_channel/views/ord_channel_FF.lib" }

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
reason = "scan flops are swapped in and stitched into chains by the layout flow, at both levels"

[power]
workload = "test=workload"
from_ns = "load_start_ns"
to_ns = "load_end_ns"
# Feed points go on the M9 straps under the bump pads once the top's grid exists.
