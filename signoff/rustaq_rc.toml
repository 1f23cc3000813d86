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
sources.VDD = [["M9", 8.452, 34.507], ["M9", 8.452, 74.507], ["M9", 8.452, 114.507], ["M9", 48.452, 34.507], ["M9", 48.452, 74.507], ["M9", 48.452, 114.507], ["M9", 88.452, 34.507], ["M9", 88.452, 74.507], ["M9", 88.452, 114.507], ["M9", 128.452, 34.507], ["M9", 128.452, 74.507], ["M9", 128.452, 114.507], ["M9", 168.452, 34.507], ["M9", 168.452, 74.507], ["M9", 168.452, 114.507], ["M9", 208.452, 34.507], ["M9", 208.452, 74.507], ["M9", 208.452, 114.507]]
sources.VSS = [["M9", 26.052, 14.507], ["M9", 26.052, 54.507], ["M9", 26.052, 94.507], ["M9", 26.052, 134.507], ["M9", 66.052, 14.507], ["M9", 66.052, 54.507], ["M9", 66.052, 94.507], ["M9", 66.052, 134.507], ["M9", 106.052, 14.507], ["M9", 106.052, 54.507], ["M9", 106.052, 94.507], ["M9", 106.052, 134.507], ["M9", 146.052, 14.507], ["M9", 146.052, 54.507], ["M9", 146.052, 94.507], ["M9", 146.052, 134.507], ["M9", 186.052, 14.507], ["M9", 186.052, 54.507], ["M9", 186.052, 94.507], ["M9", 186.052, 134.507], ["M9", 226.052, 14.507], ["M9", 226.052, 54.507], ["M9", 226.052, 94.507], ["M9", 226.052, 134.507]]
