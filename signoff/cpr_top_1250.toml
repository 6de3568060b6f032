# Sign-off of the tracker top, 1.25 GHz grade (release 1.4)
# The bump feed points are generated (make bump-sources), one file for each
# alignment of the chip's bump array; the run takes the worse one
include = ["signoff/cpr_top_1250.limits.toml", "signoff/cpr_top.bumps_0.toml"]
design = "designs/cpr_top_1250.json"

[vars]
part_views = "build/cpr_part/abstract"   # the partition's LEF and timing views

[files]
synth = "build/cpr_top/synth/cpr_top.v"
def = "build/cpr_top/final/cpr_top.def"
gds = "build/cpr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_top.shift.sdc"]

# Power over the sustained stretch of the power-virus run, past the preload
[power]
workload = "test=virus"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

[[macro]]
name = "cpr_part"
lef = "$part_views/cpr_part.lef"
gds = "build/cpr_part/final.gds"
lib = { SS = "$part_views/cpr_part_SS.lib", TT = "$part_views/cpr_part_TT.lib", FF = "$part_views/cpr_part_FF.lib" }

# The kit's memories take run-time views without its placeholder power
# (make macro-views), so that power.macro_mw, the specification's estimate,
# is their whole power
[[macro]]
name = "fakeregfile_32x46"
lib = "build/views/fakeregfile_32x46.lib"
model = ["rtl/models/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
lib = "build/views/fakeregfile_64x64.lib"
model = ["rtl/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
lib = "build/views/fakeram7_256x32.lib"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = "build/views/fakeram7_128x64.lib"
model = ["rtl/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own chains 32 to 35 are stitched after placement, and the RTL ties their outputs low"

# Resets. Once the chains are stitched, the shift mode is not searched for
# crossings, so the entry names the functional mode alone.
[[crossing]]
scheme = "reset"
from = ["rst_n", "rp_rst_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-flop synchronizer on every clock that it reaches: rst_n on clk, rp_rst_n on rp_clk for the port's front end and on clk for the port core's handshake registers"

# Scan inputs in functional mode. The constraints time their setup in shift
# mode alone, so the functional mode takes them as asynchronous.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_part*.scan_in"]
modes = ["func"]
reason = "scan_en is held low in functional mode, so every scan flop takes its functional input and no register takes scan_in; the testbench drives scan_in at random in every functional run"

# Register port, rp_clk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_port_front.request"]
reason = "the request level passes a two-flop synchronizer into the clk side of the port"

[[crossing]]
scheme = "qualified"
from = ["u_port_front.request_we", "u_port_front.request_addr", "u_port_front.request_wdata"]
reason = "the requester holds the command from the request until rp_ack rises, and the core takes it once for each request, at the synchronized request's rise, through a clock gate opened by that rise"

# Register port, clk to rp_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_port_core.core_ack"]
reason = "the acknowledge is a level, raised only while the synchronized request is high and held until it falls, and passes a two-flop synchronizer back to rp_clk"

[[crossing]]
scheme = "qualified"
from = ["u_port_core.core_rdata"]
reason = "the read data is loaded no later than the acknowledge rises and held until the next command is taken, and the front end takes it only while the synchronized acknowledge is high"
