# Lane partition after the kit update ECO
include = "signoff/vlsu_lane.limits.toml"
design = "designs/vlsu_lane.json"

[files]
synth = "build/vlsu_lane/synth/synth.v"
def = "build/vlsu_lane_eco/final.def"
gds = "build/vlsu_lane_eco/final.gds"

# Frozen lane
[frozen]
start = "build/vlsu_lane/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the kit update ECO changes cells inside the lane and keeps its abstract for the top"

# Updated kit, with the banned cells out of its Liberty and 10% more capacitance on M1 to M4
# The copy holds only the cell libraries that the flow reads, so one pattern takes each corner's.
[[corner]]
name = "SS"
role = "slow"
lib = ["build/kit-update/asap7/lib/NLDM/asap7sc7p5t_*_SS_nldm_*"]
rcx = "build/kit-update/asap7/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/kit-update/asap7/lib/NLDM/asap7sc7p5t_*_TT_nldm_*"]
rcx = "build/kit-update/asap7/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/kit-update/asap7/lib/NLDM/asap7sc7p5t_*_FF_nldm_*"]
rcx = "build/kit-update/asap7/rcx_patterns.rules"

# Size of the change, recorded
[[goal]]
figure = "cells_added"

[[goal]]
figure = "cells_removed"

[[goal]]
figure = "cells_resized"

[[goal]]
figure = "cells_moved"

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

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vlsu_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlsu_lane.shift.sdc"]

# Port budgets, derived from the floorplan in the design plan
[[timing.port]]
name = "chn_*"
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "wk_ld_rel*"
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Raw core reset
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "the raw core reset only gates the port handshakes while it is low; the interface requires clk to give at least three rising edges while rst_n is low, since with clk stopped through the reset, or a pulse without a rising clk edge, no register is cleared; with those edges the registers behind the handshakes are held by the synchronized reset from two cycles after it falls until two cycles after it rises, so they never see it rise"
