# Sign-off of the tracker top after the lock-loss ECO (release 1.1)
# The bump feed points are generated (make bump-sources), one file for each
# alignment of the chip's bump array; the run takes the worse one
include = ["signoff/cpr_top.limits.toml", "signoff/cpr_top.bumps_0.toml"]
design = "designs/cpr_top_eco.json"

# Functional ECO on the released routed top (release 1.1). The start is the
# release's routed DEF, which make rebuilds before the ECO stage.
[frozen]
start = "build/cpr_top/final/cpr_top.def"
keep = ["placement", "clock_tree", "pins", "pin_order", "outline", "ports"]
except = [
  "u_port_core.lock_losses*",
  "u_port_core._333_", "u_port_core._334_", "u_port_core._335_", "u_port_core._336_", "u_port_core._337_",
  "u_port_core._338_", "u_port_core._339_", "u_port_core._341_", "u_port_core._342_", "u_port_core._348_",
  "u_port_core._350_", "u_port_core._351_", "u_port_core._352_", "u_port_core._353_", "u_port_core._354_",
  "u_port_core._355_", "u_port_core._358_", "u_port_core._359_", "u_port_core._360_", "u_port_core._362_",
  "u_port_core._363_", "u_port_core._364_", "u_port_core._365_", "u_port_core._366_", "u_port_core._367_",
  "u_port_core._368_", "u_port_core._369_", "u_port_core._370_", "u_port_core._371_", "u_port_core._372_",
  "u_port_core._373_", "u_port_core._374_", "u_port_core._375_", "u_port_core._376_", "u_port_core._377_",
  "u_port_core._378_", "u_port_core._379_", "u_port_core._380_", "u_port_core._381_", "u_port_core._382_",
  "u_port_core._383_", "u_port_core._384_", "u_port_core._385_", "u_port_core._386_", "u_port_core._387_",
  "u_port_core._388_", "u_port_core._389_", "u_port_core._390_", "u_port_core._391_", "u_port_core._392_",
  "u_port_core._393_", "u_port_core._394_", "u_port_core._395_", "u_port_core._396_", "u_port_core._397_",
  "u_port_core._398_", "u_port_core._399_", "u_port_core._400_", "u_port_core._401_", "u_port_core._402_",
  "u_port_core._403_", "u_port_core._404_", "u_port_core._405_", "u_port_core._406_", "u_port_core._407_",
  "u_port_core._408_", "u_port_core._409_", "u_port_core._410_", "u_port_core._411_", "u_port_core._412_",
  "u_port_core._413_", "u_port_core._414_", "u_port_core._415_", "u_port_core._416_", "u_port_core._417_",
  "u_port_core._418_", "u_port_core._419_", "u_port_core._421_", "u_port_core._422_", "u_port_core._423_",
  "u_port_core._424_", "u_port_core._426_", "u_port_core._427_", "u_port_core._428_", "u_port_core._429_",
]
reason = "The 16 flops u_port_core.lock_losses[15:0] of the change request are new sinks of the clk tree, each on a leaf of the register tree. The 85 gates listed by name drove the old D inputs of u_port_core.core_rdata[15:0], whose cones the new synthesis replaces, and drive nothing after the ECO, so it removes them."

# The ECO moves no start cell
[[goal]]
figure = "cells_moved"
max = 0

[vars]
part_views = "build/cpr_part/abstract"   # the partition's LEF and timing views

[files]
synth = "build/cpr_top_eco/synth/cpr_top.v"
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
