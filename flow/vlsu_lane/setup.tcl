# Lane partition setup

set block vlsu_lane
set build build/vlsu_lane
set sdc constraints/vlsu_lane.func.sdc
set top_layer M6

source flow/lib/kit.tcl
source flow/lib/pins.tcl
source flow/lib/scan.tcl
source flow/lib/hold.tcl
