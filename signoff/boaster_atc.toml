include = "signoff/boaster_atc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/boaster_atc.v"
def = "build/flow/results/asap7/boaster_atc/base/6_final.def"
gds = "build/flow/results/asap7/boaster_atc/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/boaster_atc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/boaster_atc_shift.sdc"]

# the kit's macro models OR a write into the old word
[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the eight chains are stitched after global placement"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "asynchronous resets, each through its own two-flop reset synchronizer"
