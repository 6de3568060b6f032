# Sign-off of the carrier partition
# The 1.125 GHz grade (release 1.3). Since release 1.4 the constraints carry
# the 800 ps period and the partition's RTL has the lane copies of the test
# phases, so on this checkout the file no longer judges the sources it
# names: it serves commit 3353ba0, which make release-1.3 rebuilds.
include = "signoff/cpr_part.limits.toml"
design = "designs/cpr_part.json"

# Routed DEF and GDS of make final; CI's early run reads the placed DEF
[files]
synth = "build/cpr_part/synth/cpr_part.v"
def = "build/cpr_part/final/cpr_part.def"
gds = "build/cpr_part/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_part.shift.sdc"]

# Every port has 30% of the period outside the partition, in both modes
[[timing.port]]
name = ["*"]
input_pct = [0, 30]
output_pct = [0, 30]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# Power over the sustained stretch of the power-virus run, past the preload
[power]
workload = "test=virus"
from_ns = "sustained_start_ns"
to_ns = "sustained_end_ns"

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

# The top's memories, which the top-level bench builds around the partition
[[macro]]
name = "fakeram7_256x32"
lib = "build/views/fakeram7_256x32.lib"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
lib = "build/views/fakeram7_128x64.lib"
model = ["rtl/models/fakeram7_128x64.sv"]

# Test mode: the clock gates take their test enable from scan_en
[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "no logic of the partition depends on test mode; the port keeps the scan interface the same at both levels"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and the RTL ties scan_out low"
