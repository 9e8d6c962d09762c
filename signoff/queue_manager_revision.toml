# trial metal-only change on release 2.1: ID 0x514D0002 becomes 0x514D0003 on a spare XOR
include = "signoff/queue_manager_1100mhz.limits.toml"
design = "$revision_design"
patience = 3

# the patched copy with the new ID; the grade's own sources make the rtl check fail
[vars]
build = "build"
revision_design = "build/spares/revision/src/design.json"

# a metal change has no synthesis of its own, so the changed netlist stands in for it
[files]
synth = "$build/spares/revision/final/queue_manager.v"
def = "$build/spares/revision/final/queue_manager.def"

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

# a metal-only change: release 2.1's cells and fill stay, and only the change's nets are routed
[frozen]
start = "$build/spares/final/queue_manager.def"
keep = ["base_layers", "ports", "pins"]
reason = "a change after the base layers of release 2.1 are made connects spares on metal alone"

[[goal]]
figure = "nets_rerouted"
max = 4.0
