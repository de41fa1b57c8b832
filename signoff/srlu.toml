# Sign-off configuration of srlu
include = "signoff/srlu.limits.toml"
design = "design.json"
patience = 2

[files]
synth = "build/synth/srlu.v"
def = "build/layout/results/asap7/srlu/base/6_final.def"
gds = "build/layout/results/asap7/srlu/base/6_final.gds"

# Tester timing in scan shift
# A quarter of the 10 ns shift period is given to the tester on each side.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan ports in functional mode
# Test-only paths, given half a core period on each side.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.46875]
output_ns = [0.0, 0.46875]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/srlu_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/srlu_shift.sdc"]

# Seven-layer technology, derived at build time
[platform]
lef = [
    "build/tech/asap7_tech_7m.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# Macros
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the 16 chains stitched after global placement"

# Resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "mmu_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and synchronized in each domain that uses them"
