# Lane partition: implementation settings
include = "signoff/vlsu_lane.limits.toml"
design = "designs/vlsu_lane.json"

[files]
synth = "build/vlsu_lane/synth/synth.v"
def = "build/vlsu_lane/final.def"
gds = "build/vlsu_lane/final.gds"

# Memories
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
