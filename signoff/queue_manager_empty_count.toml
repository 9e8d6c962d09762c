# release 2.2: release 2.1 with the empty-dequeue count mended on spare cells, a metal-only change
include = "signoff/queue_manager_1100mhz.limits.toml"
design = "$build/empty_count/src/design.json"
patience = 3

# the flow's output folder, BUILD in make
[vars]
build = "build"

# a metal-only change has no synthesis of its own, so the changed netlist stands in for it
[files]
synth = "$build/empty_count/final/queue_manager.v"
def = "$build/empty_count/final/queue_manager.def"
gds = "$build/empty_count/final/queue_manager.gds"

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/1100mhz/func.sdc", "constraints/spares/window.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/1100mhz/shift.sdc"]
vars = { SIGNOFF_MODE = "shift" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[[allow]]
what = "unread_input"
names = ["axi_wdata[15]", "axi_wdata[31]"]
reason = "bits 15 and 31 are reserved in every writable register of the register map"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through a synchronizer in their own domain"

[power]
workload = "test=workload,period_ns=0.909"

# the bumps of the integration notes (Power and bumps), in die coordinates: the core's corner
# lies at 2.16 um, and each bump sits on the centre of the nearest M9 strap of its rail, at
# 6.7 um (VDD) or 4.0 um (VSS) from that corner plus a multiple of 5.4 um
sources.VDD = [
  ["M9", 25.06, 34.66], ["M9", 79.06, 34.66], ["M9", 127.66, 34.66], ["M9", 176.26, 34.66], ["M9", 224.86, 34.66], ["M9", 278.86, 34.66],
  ["M9", 25.06, 84.66], ["M9", 79.06, 84.66], ["M9", 127.66, 84.66], ["M9", 176.26, 84.66], ["M9", 224.86, 84.66], ["M9", 278.86, 84.66],
  ["M9", 25.06, 134.66], ["M9", 79.06, 134.66], ["M9", 127.66, 134.66], ["M9", 176.26, 134.66], ["M9", 224.86, 134.66], ["M9", 278.86, 134.66],
  ["M9", 25.06, 184.66], ["M9", 79.06, 184.66], ["M9", 127.66, 184.66], ["M9", 176.26, 184.66], ["M9", 224.86, 184.66], ["M9", 278.86, 184.66],
]
sources.VSS = [
  ["M9", 54.76, 9.66], ["M9", 103.36, 9.66], ["M9", 151.96, 9.66], ["M9", 200.56, 9.66], ["M9", 254.56, 9.66],
  ["M9", 54.76, 59.66], ["M9", 103.36, 59.66], ["M9", 151.96, 59.66], ["M9", 200.56, 59.66], ["M9", 254.56, 59.66],
  ["M9", 54.76, 109.66], ["M9", 103.36, 109.66], ["M9", 151.96, 109.66], ["M9", 200.56, 109.66], ["M9", 254.56, 109.66],
  ["M9", 54.76, 159.66], ["M9", 103.36, 159.66], ["M9", 151.96, 159.66], ["M9", 200.56, 159.66], ["M9", 254.56, 159.66],
  ["M9", 54.76, 209.66], ["M9", 103.36, 209.66], ["M9", 151.96, 209.66], ["M9", 200.56, 209.66], ["M9", 254.56, 209.66],
]

# release 2.1's cells and fill stay, and only the change's nets are routed again
[frozen]
start = "$build/spares/final/queue_manager.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "the mend connects spare cells of release 2.1 on metal alone, so its base layers and its place at the top stay"

# eight spares of one group take the new logic, and the router moves only the nets whose pins changed
[[goal]]
figure = "cells_added"
max = 0.0

[[goal]]
figure = "cells_moved"
max = 0.0

[[goal]]
figure = "cells_removed"
max = 0.0

[[goal]]
figure = "cells_resized"
max = 0.0

[[goal]]
figure = "nets_rerouted"
max = 17.0
