include = "signoff/steerage_me.limits.toml"
design = "design.json"

[files]
synth = "build/w4/synth/steerage_me.v"
def = "build/w4/final/steerage_me.def"
gds = "build/w4/final/steerage_me.gds"

[[mode]]
name = "func"
sdc = ["constraints/steerage_me_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/steerage_me_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after the first placement"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside pins, each into a plain two-flip-flop synchronizer in its own clock domain"

[[crossing]]
scheme = "other"
from = ["rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers, so in scan the reset ports act directly"
