# Sign-off of the tracker top of release 1.3: the routed top of release 1.2
# with the STATUS lock_lost change built from spare cells by metal alone
# The 1.125 GHz grade (release 1.3). Since release 1.4 the constraints carry
# the 800 ps period and the partition's RTL has the lane copies of the test
# phases, so on this checkout the file no longer judges the sources it
# names: it serves commit 3353ba0, which make release-1.3 rebuilds.
# The bump feed points are generated (make bump-sources), one file for each
# alignment of the chip's bump array; the run takes the worse one
include = ["signoff/cpr_top.limits.toml", "signoff/cpr_top.bumps_0.toml"]
design = "designs/cpr_top.json"

# Metal-only change: the start is release 1.2's routed DEF, rebuilt from its
# commit (make release-1.2), and the change may touch wires and vias alone
[frozen]
start = "build/releases/1.2/build/cpr_top/final/cpr_top.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline", "ports"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[vars]
part_views = "build/cpr_part/abstract"   # the partition's LEF and timing views

[files]
synth = "build/cpr_top/synth/cpr_top.v"   # the 1.3 RTL, synthesized
def = "build/cpr_top_eco/final/cpr_top.def"
gds = "build/cpr_top_eco/final.gds"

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
reason = "each reset asserts asynchronously and is released through its own two-flop synchronizer"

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
reason = "the command is held while the request is high and is taken through a clock gate opened by the synchronized request"

# Register port, clk to rp_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_port_core.core_ack"]
reason = "the acknowledge level passes a two-flop synchronizer back to rp_clk"

[[crossing]]
scheme = "qualified"
from = ["u_port_core.core_rdata"]
reason = "the read data is held until the next request and is taken only while the synchronized acknowledge is high"
