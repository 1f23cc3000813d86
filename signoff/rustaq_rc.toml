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

# Lockup latches join chain segments of the two clocks
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches where a chain passes between clk and ring_clk"

# Crossings between clk and ring_clk
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.main_stages"]
reason = "main reset, asserted asynchronously and released through two clk stages"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_reset.ring_stages"]
reason = "ring reset, asserted asynchronously and released through two ring_clk stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_rate.overshoot_level", "u_ring.u_config_receiver.config_acknowledge", "u_ring.u_config_receiver.image_request", "u_ring.u_config_sender.config_request", "u_ring.u_config_sender.image_acknowledge", "u_ring.u_registers.status_acknowledge", "u_ring.u_status_sender.status_request"]
reason = "four-phase request and acknowledge levels of the configuration image and status channels, and the overshoot level held 32 clk cycles"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_config_sender.snapshot"]
reason = "configuration image, held while the request is high and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring.u_status_sender.status_data"]
reason = "status snapshot, held while the request is high and taken on the synchronized request"

[power]
workload = "test=workload"
to_ns = "idle_start_ns"

# Bump sites on the M9 straps, 40 um apart for each rail (written by scripts/bump_sites.py)
sources.VDD = [["M9", 5.452, 34.588], ["M9", 5.452, 74.588], ["M9", 5.452, 114.588], ["M9", 45.452, 34.588], ["M9", 45.452, 74.588], ["M9", 45.452, 114.588], ["M9", 85.452, 34.588], ["M9", 85.452, 74.588], ["M9", 85.452, 114.588], ["M9", 125.452, 34.588], ["M9", 125.452, 74.588], ["M9", 125.452, 114.588], ["M9", 165.452, 34.588], ["M9", 165.452, 74.588], ["M9", 165.452, 114.588], ["M9", 205.452, 34.588], ["M9", 205.452, 74.588], ["M9", 205.452, 114.588]]
sources.VSS = [["M9", 23.052, 14.588], ["M9", 23.052, 54.588], ["M9", 23.052, 94.588], ["M9", 23.052, 134.588], ["M9", 63.052, 14.588], ["M9", 63.052, 54.588], ["M9", 63.052, 94.588], ["M9", 63.052, 134.588], ["M9", 103.052, 14.588], ["M9", 103.052, 54.588], ["M9", 103.052, 94.588], ["M9", 103.052, 134.588], ["M9", 143.052, 14.588], ["M9", 143.052, 54.588], ["M9", 143.052, 94.588], ["M9", 143.052, 134.588], ["M9", 183.052, 14.588], ["M9", 183.052, 54.588], ["M9", 183.052, 94.588], ["M9", 183.052, 134.588], ["M9", 223.052, 14.588], ["M9", 223.052, 54.588], ["M9", 223.052, 94.588], ["M9", 223.052, 134.588]]
