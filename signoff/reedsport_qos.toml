# Reedsport-QOS A0 sign-off configuration
include = "signoff/reedsport_qos.limits.toml"
design = "design.json"

[files]
synth = "build/synth/reedsport_qos.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

# Macro behavioural models
[[macro]]
name = "fakeram7_64x256"
model = ["rtl/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

# Modes
[[mode]]
name = "func"
sdc = ["constraints/reedsport_qos.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reedsport_qos.shift.sdc"]

# Scan inserted in layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the layout flow, after synthesis"

# Reserved B0 input
[[allow]]
what = "unread_input"
names = ["sch_pressure"]
reason = "reserved for the B0 queue-pressure change, unread in A0"
