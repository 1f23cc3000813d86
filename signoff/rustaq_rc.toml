# Rustaq-RC base revision

include = "signoff/rustaq_rc.limits.toml"
design = "design.json"

# Flat block, about 60,000 cells with the SRAM wrappers: tool time-outs scaled up
patience = 4

[files]
synth = "build/rustaq_rc/results/asap7/rustaq_rc/base/1_synth.v"
odb = "build/rustaq_rc/results/asap7/rustaq_rc/base/6_final.odb"
gds = "build/rustaq_rc/results/asap7/rustaq_rc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAMs, with the project's own behavioural models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]

# Scan ports stand in the RTL and are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; functional mode holds the test controls low"

[power]
workload = "test=workload"
to_ns = "idle_start_ns"
