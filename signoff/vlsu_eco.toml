# Top level after the kit update ECO
include = "signoff/vlsu.limits.toml"
design = "designs/vlsu.json"

# The top reads eight lanes and about 80,000 placed cells of its own, so each tool gets three times its time
patience = 3

[files]
synth = "build/vlsu/synth/synth.v"
def = "build/vlsu_eco/final.def"
gds = "build/vlsu_eco/final.gds"

# Frozen top
[frozen]
start = "build/vlsu/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
# Seven spare hold buffers into the range table and the store wakeup are taken out by the ECO's own timing
except = ["hold104591", "hold104592", "hold104593", "hold105464", "hold105465", "hold108261", "hold108262"]
reason = "the kit update ECO adds and resizes cells inside the top and the lanes, and keeps the block's abstract and every other placed cell, the lanes among them, where it was; it takes out seven hold buffers on the paths into u_range_table.entry_open[7] and u_store_wakeup.all_hold[2], which had under 25 ps of setup at SS on the updated kit and more hold at FF than the 8 ps that the ECO keeps"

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

# Hardened lane partition after its own ECO, judged by its own whole run
[[macro]]
name = "vlsu_lane"
lef = "build/vlsu_lane_eco/views/vlsu_lane.lef"
gds = "build/vlsu_lane_eco/final.gds"
lib = { slow = "build/vlsu_lane_eco/views/vlsu_lane_slow.lib", typical = "build/vlsu_lane_eco/views/vlsu_lane_typical.lib", fast = "build/vlsu_lane_eco/views/vlsu_lane_fast.lib" }
report = "build/signoff/vlsu_lane_eco/report.json"

# Memories inside the lanes
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

# Ports that the design leaves unread or constant by its interface
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "every AHB-Lite access is taken as a single transfer, so burst, protection and the NONSEQ/SEQ bit are not needed"

[[allow]]
what = "unread_input"
names = ["mem_rd_rsp_tag[0]", "mem_rd_rsp_tag[1]", "mem_rd_rsp_tag[2]", "mem_rd_rsp_tag[3]", "mem_rd_rsp_tag[4]", "mem_rd_rsp_tag[5]"]
reason = "a read tag's line index is not needed: one stream's responses return in request order, and the line descriptor queue gives each line's place"

[[allow]]
what = "constant_output"
names = ["mem_wr_req_tag[6]", "mem_wr_req_tag[7]", "mem_wr_req_tag[8]", "mem_wr_req_tag[9]", "mem_wr_req_tag[10]", "mem_wr_req_tag[11]"]
reason = "bits 11 to 6 of a write tag are zero: the write's own part of the tag is its 6-bit index in the pool of 64"

# Clock and reset crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_cmd_cdc.acknowledge", "u_cmd_cdc.request", "u_read_path.stale", "u_stream_table.busy", "u_stream_table.last_error"]
reason = "the command handshake's request and acknowledge, the stale flag and each stream's busy and last-error levels cross through two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_cmd_cdc.u_core_reset_hclk_sync.sync_stage1", "u_cmd_cdc.u_core_reset_hclk_sync.sync_stage2", "u_core_reset_sync.sync_stage1", "u_core_reset_sync.sync_stage2"]
reason = "the core reset is synchronized into clk, and into hclk for the command crossing's AHB side"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_cdc.payload_base", "u_cmd_cdc.payload_stride", "u_cmd_cdc.payload_width", "u_cmd_cdc.payload_count", "u_cmd_cdc.payload_stream", "u_cmd_cdc.payload_store", "u_cmd_cdc.payload_clear"]
reason = "the command's payload is held in hclk registers from before its request rises until the acknowledge returns, and the clk side loads it on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_cmd_cdc.acknowledge_code"]
reason = "the answer code is held in clk registers until the acknowledge has crossed, and the AHB side loads it on the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "the raw core reset only gates the port handshakes and the lanes' port handshakes while it is low; the interface requires clk to give at least three rising edges while rst_n is low, since with clk stopped through the reset, or a pulse without a rising clk edge, no register is cleared; with those edges the registers behind the handshakes are held by the synchronized reset from two cycles after it falls until two cycles after it rises, so they never see it rise"

[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "scan data is taken only while scan_en is high, which the functional mode holds low; the shift mode times the chains"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/vlsu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vlsu.shift.sdc"]

# Scan and reset ports in functional mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0
