include = "signoff/steerage_me_w8_lp_eco.limits.toml"
name = "steerage_me_w8_lp_eco"
design = "build/w8_lp_eco/design.json"

# A trial layout of the ECO is judged with -D build=FOLDER
[vars]
build = "build/w8_lp_eco"

[files]
synth = "$build/synth/steerage_me.v"
def = "$build/final/steerage_me.def"
gds = "$build/final/steerage_me.gds"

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

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "every AXI response is OKAY, as the interface's register section states"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "accesses are to whole words, so the byte offset is ignored, and no register has a bit above 15, so the upper data half and its strobes are never stored"

# The grade's routed layout, of which the ECO changes only the wiring up to
# M5 and the vias below it: the cells, their places, the pins, the outline
# and every layer from V5 up stay as they are
[frozen]
start = "build/w8_lp/final/steerage_me.def"
keep = ["pins", "pin_order", "outline", "placement", "base_layers"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only ECO of the low-power grade: the base's masks from V5 up are reused"

# The ECO's own bounds: no cell added, removed, resized or moved, and no net
# rerouted beyond the ten that it reconnects
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 10

# Hand-off views, committed and built again by make views
[[rebuilt]]
committed = "views/steerage_me_w8_lp_eco.lef"
built = "$build/views/steerage_me_w8_lp_eco/steerage_me_w8_lp_eco.lef"

[[rebuilt]]
committed = "views/steerage_me_w8_lp_eco_??.lib"
built = "$build/views/steerage_me_w8_lp_eco/steerage_me_w8_lp_eco_??.lib"

[[rebuilt]]
committed = "views/steerage_me_w8_lp_eco_func.sdc"
built = "$build/views/steerage_me_w8_lp_eco/steerage_me_w8_lp_eco_func.sdc"

[[rebuilt]]
committed = "views/steerage_me_w8_lp_eco_shift.sdc"
built = "$build/views/steerage_me_w8_lp_eco/steerage_me_w8_lp_eco_shift.sdc"
